# lde_shard scan shift mode (ps, fF)

# Clock
# In both test modes the shard's clk port carries its phase of the test clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Shift: every scan flop takes scan_in. The case value sits on the scan flops' scan-enable pins and
# not on the scan_en port, so that the clock gates' test enables stay free: a gate whose test enable
# is held at 1 passes no clock edge in timing, and its registers would go untimed. scan_en is then
# timed from its port to the gates' test enables and the SRAM controls. Clock gates are open and the
# SRAMs disabled, as scan_en makes them in silicon.
set scan_enable_pins {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  lappend scan_enable_pins [get_pins -of_objects $flop -filter "direction == input && name == SE"]
}
if {[llength $scan_enable_pins]} {
  set_case_analysis 1 $scan_enable_pins
} else {
  # Before scan insertion (the synthesized netlist) no flop has a scan-enable: the port is held
  set_case_analysis 1 [get_ports scan_en]
}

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
# The tester's 4 ns outside, as at the engine's ports
source /opt/signoff/sdc.tcl
set test [at_mean_arrival clk]

set inputs [get_ports {rst_n ring_first fill_* cmd_* prob_* ring_in_* scan_in[*] scan_en}]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs

set outputs [get_ports {ring_out_* busy scan_out[*]}]
set_output_delay {*}$test -max 4000 $outputs
set_output_delay {*}$test -min 0 $outputs
