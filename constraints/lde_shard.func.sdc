# lde_shard functional mode (ps, fF)

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Functional mode: scan muxes select D, clock gates follow their enables and the SRAMs are enabled
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeram_256x128 has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x128]
# A check is pessimistic when it grows, so the hold check grows too
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# Port budgets
# Every shard port is registered on both sides, in the spine or in the neighbouring shard.
# The outside gets 60% of the period (566 ps): the far register's clock-to-output, the engine's
# wire and its repeaters. The inside keeps 377 ps for the port buffer, the wire to the port
# register and its setup.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Reset and ring start
set_input_delay {*}$core -max 566 [get_ports {rst_n ring_first}]
set_input_delay {*}$core -min 0 [get_ports {rst_n ring_first}]

# Fill bus
set fill_ports [get_ports {fill_valid fill_target[*] fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -max 566 $fill_ports
set_input_delay {*}$core -min 0 $fill_ports

# Command and probability broadcasts
set broadcast_ports [get_ports {cmd_valid cmd_op[*] cmd_arg[*] prob_valid prob_p[*] prob_r[*]}]
set_input_delay {*}$core -max 566 $broadcast_ports
set_input_delay {*}$core -min 0 $broadcast_ports

# Ring
set_input_delay {*}$core -max 566 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$core -max 566 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Status
set_output_delay {*}$core -max 566 [get_ports busy]
set_output_delay {*}$core -min 0 [get_ports busy]

# Scan ports
# scan_en is held at 0, so scan_in reaches only scan inputs and scan_out copies the last flop of
# each chain. They keep a quarter of the period outside, as in the implementation constraints.
set_input_delay {*}$core -max 236 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 236 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
