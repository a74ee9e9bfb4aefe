# lde_engine functional mode (ps, fF)

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Mode
# Functional mode: the clock muxes select clk and hclk, the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]
# Scan muxes select D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Fill and query stream (clk)
set core [at_mean_arrival clk]
set fill_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core -max 420 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output stream (clk)
set_input_delay {*}$core -max 380 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set output_stream [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core -max 380 $output_stream
set_output_delay {*}$core -min 0 $output_stream

# AHB-Lite (hclk)
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
  ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Crossings between clk and hclk
# The clocks are asynchronous. Commands cross in a FIFO with Gray pointers, status and resets
# through two-flop synchronizers. Each crossing is bounded to one clk period, so that the bits of
# a pointer or a FIFO word never arrive a destination cycle apart.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: status, performance counters and the core reset, bounded as above
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Resets
# rst_n and hresetn are asynchronous at the ports. In this mode they reach the first stages of
# their synchronizers, and hresetn also clears the AHB-Lite data-phase flag (u_ahb_regs.data_phase)
# directly, so that an access started right after the release is held rather than lost. Each
# arrives at its own domain's clock edge, without the tree's latency, and the wire is bounded to
# one clk period whatever the clock phase. An asynchronous input has no hold relation to the clock
# that samples it. A synchronizer absorbs any arrival. The data-phase flag needs no hold check
# either. The master is idle when hresetn rises, so on the edge that may or may not see the
# release the flag takes 0 both ways, and the first access after it waits with HREADYOUT low until
# the synchronized reset ends. At the assertion an early or late arrival only moves the clear by
# one edge while the bus is in reset.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Asynchronous reset inputs: no hold relation, as above
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Scan ports
# scan_en is held at 0, so scan_in reaches only scan inputs and scan_out copies the last flop of
# each chain. They keep a quarter of the period outside, as in the implementation constraints.
set_input_delay {*}$core -max 236 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 236 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# Lockup latches
# In this mode every scan flop's scan-enable is 0, so no scan input is ever captured. A lockup
# latch drives only the next shard's scan_in, which reaches only its chains' first scan inputs,
# and it opens on the falling edge, which leaves it half a period here. Its setup is timed in the
# shift mode, on the tester's clock; its hold stays timed here.
set_false_path -setup -through [get_pins {g_chain*.u_lockup*.u_latch/Q}]
# Scan hops into the shards
# A shard's scan_in reaches only the scan inputs of its chains' first flops, which scan_en = 0
# deselects in this mode. The shards of one phase are joined directly (u_shard0 to 3 drive
# u_shard4 to 7), so u_shard1's scan_out to u_shard5's scan_in would set a setup target across
# the whole engine at 943 ps. The shift mode times every such hop at 10 ns; hold stays timed.
set_false_path -setup -to [get_pins {u_shard*/scan_in[*]}]
# scan_in reaches the fabric domain's registers only at their scan inputs, which scan_en = 0
# deselects in this mode; in the test modes that domain runs on scan_clk0 and the hop is timed
# there. So it is bounded at the tester's period rather than at one clk period, as a port that is
# asynchronous to hclk. The hop exists only where the stitcher starts a chain on a fabric register
# (lde_engine_route_5 had one, lde_engine_route_7 none).
set fabric_registers {}
foreach cell [all_registers -clock hclk -cells] {
  dict set fabric_registers [get_full_name $cell] 1
}
set fabric_hop 0
foreach pin [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell] && [dict exists $fabric_registers [get_full_name $cell]]} {
    set fabric_hop 1
  }
}
if {$fabric_hop} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks hclk]
  # scan_in to the fabric domain: no hold relation to a clock it is not timed against
  set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks hclk]
}
