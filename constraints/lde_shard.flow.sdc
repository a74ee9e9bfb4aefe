# lde_shard implementation constraints (ps, fF)
# The functional mode with scan_en left free, so that shift paths through the scan muxes and the
# clock gates' test enables are timed and get hold repair. Sign-off holds scan_en in each mode.

# Clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port drivers and loads
# The timing views are written without drivers and input loads, because write_timing_model adds
# the driver's delay to every arc and the load to every input pin of the view.
if {![info exists ::lde_timing_views] || !$::lde_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_inputs]
}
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
# Shift runs at 10 ns with a 4 ns tester budget. Here they are timed at clk, for hold repair, with
# a quarter of the period outside, so that shift paths set no false setup target.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 236 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 236 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_en holds still in the functional mode and changes only between shift and capture, on the
# tester's 10 ns clock, which leaves it 6 ns after its 4 ns outside. Timed at clk it would grow a
# buffer tree of no use, so its setup is bounded by those 6 ns; hold stays as above.
set_max_delay 6000 -from [get_ports scan_en]
