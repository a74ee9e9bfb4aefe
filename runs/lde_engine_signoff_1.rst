lde_engine: first full sign-off run
===================================

Run: ``signoff run signoff/lde_engine.toml -j 6`` at commit 45420d2 on the routed engine of
``lde_engine_route_1``, with the routed shard's views and GDS (``lde_shard_route_1``). The verdicts
below were read from the run's log as each check ended.

Passed: lock, size, placement, design, grid, parasitics, corners, macros, coverage, bench (16
runs), power, exceptions, lvs, sdc, routing and mutants.

Failed, with what the reports name and the cause read from them:

- slack: func setup -262 ps at SS (305 of 7,480 endpoints), from ``u_seq`` into the unit enables
  ``u_seq.unit_clk_en``; output setup -198 ps at ``scan_out[6]``; hold -26, -37 and -40 ps at SS,
  TT and FF from the fill distributor's data registers into shard 2; shift and capture hold -787
  ps at SS from ``u_cdc.write_gray`` into its synchronizer (261 endpoints), and -417 ps at
  ``ahb_hresp``. The spine's registers spread from 575 to 1,051 ps across gated subtrees, and in
  the test modes the fabric domain, on scan_clk0 through the hclk mux's tree (about 250 ps), meets
  the core's registers (about 900 ps) with no balancing, since the functional flow times them as
  asynchronous.
- clocks: the fill distributor's port registers 134 ps off the mean clock arrival at SS (47 ps
  allowed; 423 of 656 over) and 231 ps of clock slew at the lockup latches (18 pins).
- electrical: 96 pins over the 320 ps slew limit, the worst 1.27 ns at a clock gate's SE on
  ``scan_en``, and 2 pins over capacitance; the global route's repair, which also holds
  ``repair_design``, was skipped in this run.
- ir: VSS 22.7% (159 mV) at ``wire11110`` (286.3, 214.9), VDD within 2.0%. The spine's M5 VSS
  straps end 0.5 um short of the last row's rail under the upper shards, so that row's VSS has no
  way up across the shards' span.
- gatesim: all 24 items; from random starts (seed2, seed3, all ones) the shard RTL's assertion
  ``value update without a pair`` fires in ``u_shard0`` in every run; not yet explained.
- rtl: 185 of 4,586 registers compared with the wrong partners (the bits of unpacked arrays in
  ``u_softmax``, named as one vector by synthesis), and u_shard0's 8 scan inputs.
- equiv: u_shard0's 8 scan inputs, which the top segment stitched at placement now drives.
- structure: 24 lockup latches and 14 unread inputs not listed; crossings: 4,130 unlisted in func
  and 2,191 in capture. Both are listed now and pass in ``signoff run --only structure,crossings``
  (7 of 7, 11 of 11 items), commit 8227a72.
- constrained: three paths between clk and hclk had lost their bound to the SDC's false paths into
  scan inputs; the functional SDC was changed at commit 6765119 and not yet rerun here.
- drc had not finished when this record was written, 55 minutes into the run.
