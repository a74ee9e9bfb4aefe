# lde_engine implementation constraints (ps, fF)
# The functional mode with scan_en left free, so that shift paths through the scan muxes and the
# clock gates' test enables are timed and get hold repair. Sign-off holds scan_en in each mode.

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Mode
# Functional mode: the clock muxes select clk and hclk, the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

# Port drivers and loads
# The timing views are written without drivers and input loads, as the shard's are
if {![info exists ::lde_timing_views] || !$::lde_timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold into the shards
# The fill bus into u_shard1 missed hold by 20 ps at FF on the routed wire after repair with the
# flow's 10 ps margin (lde_engine_signoff_2), and flat timing reads hold across a shard's edge a
# few ps worse again. Hold at the shards' clock pins is repaired with 15 ps more. A margin of
# 25 ps everywhere instead took 8,202 hold buffers, 12% of the engine's cell area, almost all on
# scan inputs (lde_engine_route_3, clock tree).
# The same bus still missed by 4.8 ps at FF with it (lde_engine_signoff_3), and by 13 ps in flat
# timing (lde_engine_flat_3): 10 ps more.
set_clock_uncertainty -hold 33 [get_pins u_shard*/clk]

source /opt/signoff/sdc.tcl

# Fill and query stream (clk)
set core [at_mean_arrival clk]
set fill_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
# The specification's budget is 420 ps outside. The flow repairs against 480: on the routed wire
# these inputs came 43 ps short of what the global route had met (+0.1 ps there, -43.3 ps in
# lde_engine_signoff_3, -87 ps in flat timing, lde_engine_flat_3), where the spine's 900 ps of clock
# latency under on-chip variation takes most of the window.
set_input_delay {*}$core -max 480 $fill_inputs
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
# In the test modes these inputs are held against a register near the mean of every register on
# scan_clk0, over 800 ps of clock path that shares nothing with the fabric registers' own. The early
# and late derates alone then put a fabric register up to 85 ps after that reference, and the
# balance of the two trees leaves 10 ps more (the inputs missed hold by 121 ps in
# lde_engine_signoff_2). Their hold is repaired here as if they came 120 ps early, which the
# functional mode's 1 ns of slack absorbs.
set_input_delay {*}$fabric -min -120 $ahb_inputs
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
# In the test modes the tester drives both resets against scan_clk0, and the paths into the
# synchronizers' first stages then have a hold check: rst_n missed it by 100.7 ps at SS with
# 125 ps of wire and port buffer, while this file set its hold false (lde_engine_signoff_3). Here
# each path gets a minimum delay of its own, 200 ps at either corner (about 330 ps at SS), which
# the flow's hold repair meets and the one-period bound above leaves room for. (A hold check
# against the mean register, as for the AHB inputs, also moved the setup bound to that register's
# clock arrival: setup -176 ps at the tree, lde_engine_cts_5.) The functional mode's constraints
# keep both inputs asynchronous.
set_min_delay 200 -ignore_clock_latency -from [get_ports {rst_n hresetn}]

# Scan ports
# Shift runs at 10 ns with a 4 ns tester budget. Here they are timed at clk for hold repair; their
# setup is bounded below by the shift budget.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 236 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 236 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# Lockup latches
# In this mode every scan flop's scan-enable is 0, so no scan input is ever captured. A lockup
# latch drives only the next shard's scan_in, which reaches only its chains' first scan inputs,
# and it opens on the falling edge, which leaves it half a period here. Its setup is timed in the
# shift mode, on the tester's clock; its hold stays timed here.
set_false_path -setup -through [get_pins {g_chain*.u_lockup*.u_latch/Q}]
# scan_in reaches the fabric domain's registers only at their scan inputs, which scan_en = 0
# deselects in this mode; in the test modes that domain runs on scan_clk0 and the hop is timed
# there. So the clk-to-hclk bound does not apply to it.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks hclk]
# Its hold into them is taken against hclk with the AHB inputs' margin, for the test modes, where
# the chains that start in the fabric domain shift on scan_clk0
set_input_delay {*}$fabric -min -120 -add_delay [get_ports {scan_in[*]}]
# scan_en holds still in the functional mode and changes only between shift and capture, on the
# tester's 10 ns clock, which leaves it 6 ns after its 4 ns outside. Timed at clk it would grow a
# buffer tree of no use, so its setup is bounded by those 6 ns; hold stays as above.
# scan_in keeps the functional mode's quarter period outside, as scan_out does: sign-off times
# scan_in into the chains' first scan inputs at that budget in the functional mode, and missed it
# by 59.5 ps at scan_in[0] (lde_engine_signoff_5_partial) while this file bounded it at 6 ns. Timed
# so once before, scan_in[0] to a first chain flop placed far from the port missed by 313 ps at
# the clock tree (lde_engine_cts_4); the stitcher now starts each chain on the port register
# nearest its scan_in pin.
set_max_delay 6000 -from [get_ports scan_en]
# Scan hops into the shards
# A shard's scan_in reaches only the scan inputs of its chains' first flops, which shift alone
# uses. The shards of one phase are joined directly (u_shard0 to 3 drive u_shard4 to 7), and
# u_shard1's scan_out to u_shard5's scan_in missed setup by 270 ps at 943 ps in the global
# route's repair. The shift mode times every such hop at 10 ns; hold stays timed here.
set_false_path -setup -to [get_pins {u_shard*/scan_in[*]}]
