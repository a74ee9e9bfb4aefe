# lde_engine scan shift mode (ps, fF)

# Test clocks
# Four phases of the tester's 10 ns clock, a quarter period apart. Phase p clocks shards p and
# p+4, and phase 0 also clocks the spine logic, its hclk domain included.
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 10000 -waveform {2500 7500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 10000 -waveform {5000 10000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 10000 -waveform {7500 12500} [get_ports scan_clk3]
set_clock_uncertainty -setup 28 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Mode
# Test mode: the clock muxes select the test clocks and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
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

# Port budgets
# The tester's 4 ns outside on every timed port. Scan outputs leave from shards 3 and 7 on
# phase 3, every other port meets phase 0 logic.
source /opt/signoff/sdc.tcl
set first [at_mean_arrival scan_clk0]
set last [at_mean_arrival scan_clk3]

set inputs [get_ports {rst_n hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]
  s_axis_tlast m_axis_tready scan_in[*] scan_en}]
set_input_delay {*}$first -max 4000 $inputs
set_input_delay {*}$first -min 0 $inputs

set outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq s_axis_tready m_axis_tvalid
  m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$first -max 4000 $outputs
set_output_delay {*}$first -min 0 $outputs

set_output_delay {*}$last -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$last -min 0 [get_ports {scan_out[*]}]

# scan_en in the later phases
# scan_en reaches the clock gates and SRAM controls of the shards on phases 1 to 3 too. The tester
# changes it only between shift and capture, a full test cycle ahead of the next pulse on any
# phase, so a change launched against scan_clk0 is first sampled by phase p at the edge after the
# nearest one (2.5, 5 or 7.5 ns plus 10 ns), not within the same quarter-period.
# (Before scan insertion the port is held, and these paths do not exist.)
if {[llength $scan_enable_pins]} {
  set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
  # With the setup edge moved, the hold check stays at the edge before it: scan_en still holds
  # against the same phase edge that it held against without the multicycle
  set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
}
