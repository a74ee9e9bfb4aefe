Runs
====

One row per run that decided something, newest last at each level. Slack is at the slow corner
unless marked, hold is the worst of both corners, and area is standard cells without taps. Each
record holds the tool's lines and the reasons.

lde_shard
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 16 lanes, stock place (``lde_shard_place_1.rst``)
     - placement
     - -318.6
     - -25,332
     - -5.3, ideal clocks
     - not run
     - not run
     - 10,736 before repair
   * - 16 lanes, setup repair (``lde_shard_place_1.rst``)
     - placement
     - -245.0
     - -7,498
     - -5.2, ideal clocks
     - not run
     - not run
     - not read
   * - 8 lanes, ``ring_first`` registered (``lde_shard_place_1.rst``)
     - placement
     - +8.3
     - 0
     - -5.3, ideal clocks
     - not run
     - not run
     - not read
   * - Tap one level above the leaf (``lde_shard_cts_1.rst``)
     - clock tree, DPL-0036
     - not read
     - not read
     - -400
     - not run
     - not run
     - not read
   * - Tap on the leaf (``lde_shard_cts_1.rst``)
     - clock tree, ended in hold repair
     - not read
     - not read
     - -133
     - not run
     - not run
     - not read
   * - Own SRAM buffers and fill gate delays (``lde_shard_cts_2.rst``)
     - clock tree
     - -7.3
     - -120.5
     - +10.0
     - not run
     - not run
     - 8,705
   * - Global route on that tree (``lde_shard_grt_1.rst``)
     - global route
     - +1.3
     - 0
     - +10.0
     - 0
     - not run
     - 8,761
   * - Chains stitched within clock groups, tree (``lde_shard_cts_2.rst``)
     - clock tree
     - +7.5
     - 0
     - +9.0
     - not run
     - not run
     - 8,197
   * - Chains stitched within clock groups, global route (``lde_shard_grt_1.rst``)
     - global route
     - +2.9
     - 0
     - +10.0
     - 0
     - not run
     - 8,275
   * - Same tree again, detailed route and GDS (``lde_shard_route_1.rst``)
     - GDS, first full sign-off (FAIL: ir, clocks, electrical, rtl, structure, record)
     - +13.6 (sign-off, extracted)
     - 0
     - +4.0 (sign-off, FF)
     - 0
     - 0 router violations; deck passed
     - 8,275
   * - Rebuild on the changed RTL and synthesis (``lde_shard_route_2.rst``)
     - GDS; partial sign-off (slack, clocks and electrical pass)
     - +10.8 (sign-off, extracted)
     - not read
     - +5.1 (sign-off)
     - 0
     - 0 router violations
     - not read
   * - Full sign-off of the rebuild, ``lde_shard_signoff_2`` (``lde_shard_route_2.rst``)
     - sign-off: FAIL (ir 0.466%), rtl open, 25 checks pass
     - +10.8 (sign-off, extracted)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 8,110
   * - Rebuild with the synthesis and rail fixes, ``lde_shard_signoff_3`` (``lde_shard_route_3.rst``)
     - sign-off: FAIL (ir VDD 0.464%, hold, slew, port skew), rtl passes, 24 checks pass
     - +21.3 (sign-off, extracted)
     - 0
     - -4.8 (FF, 6 endpoints)
     - 0
     - 0 (sign-off drc)
     - 8,395
   * - M5 straps at 2.7 um, ECO stage with hold repair (``lde_shard_route_4.rst``)
     - routed; ECO route unfinished; sign-off of slack, electrical, clocks before the ECO
     - passes (sign-off, extracted)
     - 0
     - -0.65 (FF, 3 endpoints, before the ECO)
     - 0
     - 0 (router)
     - not read
   * - ECO with legalized buffers and restarts on DRT-1231 (``lde_shard_eco_1.rst``)
     - ECO route stopped (DRT-1231 in pass 2), set aside
     - not read
     - not read
     - not read
     - 0
     - 817 after pass 1
     - not read
   * - Final stage on the router's database, ``lde_shard_signoff_4`` (``lde_shard_eco_1.rst``)
     - sign-off: FAIL (only for the ir pending row, now removed; ir VDD 0.223%, VSS 0.217%);
       open: hold, slew, port skew; 23 checks pass
     - +23.6 (sign-off, extracted)
     - 0
     - -0.65 (FF, 3 endpoints)
     - 0
     - 0 (sign-off drc)
     - 8,402
   * - Port registers without enables, chain ends on port registers, ungated tree shortened
       (``lde_shard_route_5.rst``)
     - clock tree
     - +0.2
     - not read
     - +10.0 (1,409 hold buffers)
     - not run
     - not run
     - not read
   * - Same, global route with 20 ps of hold margin (``lde_shard_route_5.rst``)
     - global route, stopped in hold repair (2,257 buffers for 7,942 endpoints)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - Same, global route with 16 ps of hold margin and 25% slew margin (``lde_shard_route_5.rst``)
     - GDS; full sign-off ``lde_shard_signoff_5``: FAIL (power and ir timed out, record); open:
       clock-pin slew at TT (130.5 ps, 21 pins), port buffer at scan_out[2]; 23 checks pass
     - +14.5 (sign-off, extracted)
     - 0
     - +10.5 (FF)
     - 0
     - 0 (sign-off drc)
     - 8,489
   * - Ports ECO on the routed database (``lde_shard_eco_2.rst``)
     - detailed route, stopped 10 minutes into pass 1
     - not read
     - not read
     - not read
     - not run
     - 694 after pass 0
     - not read
   * - Stitcher's port buffer, leaf clock buffers at their registers (``lde_shard_route_6.rst``)
     - GDS and views; partial sign-off ``lde_shard_signoff_6_partial``: slack and electrical pass;
       open: port skew 64.9 ps (a chain start), clock-pin slew 65.4 ps at TT (1 pin)
     - +20.4 (sign-off, extracted)
     - 0
     - +0.8 (SS)
     - 0
     - 0 (router)
     - 8,478
   * - Hold ECO on ``lde_shard_route_6``, changed nets routed alone against the held wiring
       (``lde_shard_eco_3.rst``)
     - ECO database written in 19 min (2 attempts); not taken to the final stage
     - +23.9 (ECO's extraction)
     - 0
     - +10.05 (FF; -3.07 at SS before the ECO)
     - not run
     - 0 (router), 0 at the rerouted nets (router's check on the database)
     - not read
   * - Fixed outline, chains from their ``scan_in`` pins, leaf buffers for inner-tree registers
       (``lde_shard_route_7.rst``)
     - GDS and views; full sign-off ``lde_shard_signoff_7``: SIGNOFF PASS
     - +1.0 (sign-off, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (router); drc passes
     - 8,492
   * - RTL whose checks stay quiet in scan shift, same netlist (``lde_shard_route_8.rst``)
     - GDS and views; full sign-off ``lde_shard_signoff_8``: SIGNOFF PASS
     - +1.0 (sign-off, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (router); drc passes
     - 8,492
   * - The same layout, full sign-off again on the error-count RTL, which the shard's bench reads
       (``lde_shard_signoff_9``)
     - SIGNOFF PASS (28 passed)
     - +1.0 (sign-off, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0; drc passes
     - 8,492

lde_engine
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Own cell area (um2)
   * - 16-lane shards, ``scan_en`` at clk (``lde_engine_place_1.rst``)
     - placement
     - -455.7
     - -614,270
     - +13.3, ideal clocks
     - not run
     - not run
     - not read
   * - 8-lane shard views, ``scan_en`` bounded (``lde_engine_place_1.rst``)
     - placement
     - +1.3
     - 0
     - +12.5, ideal clocks
     - not run
     - not run
     - not read
   * - Views with ``ring_first`` registered (``lde_engine_place_1.rst``)
     - placement
     - -1.3
     - -2.9
     - +12.5, ideal clocks
     - not run
     - not run
     - not read
   * - Clock tree on the routed shard's views (``lde_engine_cts_1.rst``)
     - clock tree
     - -325
     - not read
     - +10.0
     - not run
     - not run
     - not read
   * - Detailed route and GDS (``lde_engine_route_1.rst``)
     - GDS
     - -262 (sign-off, extracted)
     - -7,809 (305 endpoints)
     - -40 (FF); -787 in shift
     - 0
     - 0 router violations
     - not read
   * - First full sign-off run (``lde_engine_signoff_1.rst``)
     - sign-off: FAIL
     - -262
     - -7,809
     - -787 (shift, SS)
     - 0
     - drc not finished when recorded
     - not read
   * - Leaf groups balanced, trial shard views (``lde_engine_cts_2.rst``)
     - clock tree, trial
     - -442 (scan_mode unset, not a judgment)
     - not read
     - +9.9
     - not run
     - not run
     - not read
   * - Leaf groups balanced in two passes, routed shard's views (``lde_engine_cts_3.rst``)
     - clock tree; stopped in global route
     - -365
     - -26,014
     - +9.7 (6,612 hold buffers)
     - not run
     - not run
     - not read
   * - Delay ahead of the gates, root gates ICGx4 (``lde_engine_cts_4.rst``)
     - clock tree
     - -313.5
     - -944 (slow)
     - +9.8 (3,937 hold buffers)
     - not run
     - not run
     - not read
   * - Scan constraints, lockup trees, shard's tree views, stock layers (``lde_engine_grt_1.rst``)
     - global route
     - -198.9
     - -21,470
     - +7.6
     - 0
     - not run
     - not read
   * - G1: critical nets on upper layers, resistance-aware (``lde_engine_grt_1.rst``)
     - global route
     - +0.2
     - 0
     - +10.0
     - 0
     - not run
     - not read
   * - Rebuild on the routed shard's views (``lde_engine_route_2.rst``)
     - GDS
     - -3.1 (global route's estimate)
     - not read
     - +9.96 (clock tree)
     - 0
     - 0 (router)
     - 4,122 own cells
   * - Sign-off of the rebuild, ``lde_engine_signoff_2`` (``lde_engine_signoff_2.txt``)
     - sign-off in two parts; FAIL (pending rows for ir, gatesim, equiv and rtl, which now pass;
       crossings, constrained, exceptions); open: slack, clocks, electrical; drc and mutants
       unfinished at the record
     - func setup passes at every register; ``scan_out[4]`` -45.7
     - not read
     - -19.9 (FF, func), -121.5 (SS, shift)
     - 0
     - not finished
     - 4,122 own cells
   * - Flat timing of the rebuild (``lde_engine_flat_2.rst``)
     - flat STA, every mode at SS and FF
     - -264 (fill bus, flat only)
     - -4,151
     - -116 (SS, shift)
     - 0
     - not run
     - not read
   * - Bounded shard input edges, hold margin 25 ps (``lde_engine_route_3.rst``)
     - clock tree, dropped
     - -59.9
     - not read
     - +24.7 (clock tree), 8,202 hold buffers, 12.0% of the area
     - not run
     - not run
     - 5,027 um2
   * - Bounded shard input edges, test clock tapped from the tree (``lde_engine_route_3.rst``)
     - global route; detailed route stopped for memory
     - 0.0 (global route's estimate; -96.3 after the tree)
     - 0
     - +9.0 (global route)
     - 0
     - not run
     - 4,773 um2
   * - Trial on views of the new shard's global route (``lde_engine_route_3.rst``)
     - global route
     - +0.1 (global route's estimate; -57.9 after the tree)
     - 0
     - +10.1 (global route)
     - 0
     - not run
     - not read
   * - Flow of ``lde_engine_route_3`` on the routed shard of ``lde_shard_route_5``
       (``lde_engine_route_4.rst``)
     - GDS; full sign-off ``lde_engine_signoff_3`` (ended before drc) and ``lde_engine_signoff_4``
       (in full: FAIL on rtl's stale pending row, levels and record; open: slack, clocks,
       electrical, constrained; drc passes); flat timing ``lde_engine_flat_3`` and
       ``lde_engine_flat_4``; shift simulation and shift IR ``lde_engine_scan_sim_2``
     - -43.3 (sign-off, SS, stream inputs); -121 flat
     - -403 (sign-off, SS)
     - -4.8 (FF, func), -100.7 (SS, shift and capture, rst_n)
     - 0
     - 0 (router)
     - 4,709 um2
   * - Flat timing of ``lde_engine_route_4`` again, the script's constraint reading corrected
       (``lde_engine_flat_4.rst``)
     - flat STA, every mode at SS and FF; the functional false path into the shards' ``scan_in``
       applied
     - -87 (``s_axis_tdata``; the -121 of ``lde_engine_flat_3`` was a declared-false hop)
     - -8,856
     - -13 (FF, func), -74 (SS, shift and capture)
     - 0
     - not run
     - 4,709 um2
   * - Fixes from ``lde_engine_signoff_3`` on the same shard views (``lde_engine_route_5.rst``)
     - GDS; partial sign-off ``lde_engine_signoff_5_partial``
     - -59.5 (sign-off, SS, ``scan_in`` into a scan input); stream inputs pass
     - -192 (sign-off, SS)
     - -3.7 (FF, func), -42.9 (SS, shift and capture)
     - 0
     - 0 (router)
     - 4,685 um2
   * - Flow of d7af9f9 on the views of ``lde_shard_route_6`` (``lde_engine_grt_2.rst``)
     - clock tree; global route running at the record
     - -91.9 (clock tree, fill stream against 480 ps outside)
     - -177 (clock tree)
     - +10.0 (clock tree)
     - not read
     - not run
     - not read
   * - Test-mode hold step and global-route balance on the views of ``lde_shard_route_6``
       (``lde_engine_route_6.rst``); where flat timing and sign-off part
       (``lde_engine_flat_4_trace.rst``)
     - global route, four attempts stopped (DPL-0036, three minutes an edit, ODB-0370, EST-0104)
     - not read
     - not read
     - +25.9 or more at the 14 first stages in the shift mode (clock tree)
     - 0 (global route)
     - not run
     - not read
   * - Clock latency by segment on ``lde_engine_route_4`` and ``lde_shard_route_5``
       (``lde_engine_clock_segments_4.rst``)
     - measurement of the routed layouts (``make clock-segments``); registers at 894.5 ps (spine)
       and 931.5 ps (shards, estimate) at SS against a budget of 655 ps
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ECO on a copy of ``lde_engine_route_5``: slew and hold repair, changed nets routed alone
       against the held wiring (``lde_engine_eco_1.rst``)
     - ECO route clean on the third try (876 nets, 20 min); rule check ended by a memory guard at 40 of 64 tiles, no database
     - -62.0 before (ECO's extraction, flow SDC)
     - -2,740 before
     - -7.5 (FF) before; +10.0 on the repair's estimate
     - not run
     - 0 (router, third try); rule check unfinished
     - not read
   * - Flow of de34ba2 on the views of ``lde_shard_route_7`` (``lde_engine_route_7.rst``,
       ``lde_engine_signoff_7``)
     - routed, full sign-off
     - -32.7 (sign-off, SS, ``s_axis_tdata[39]``)
     - -794 (sign-off)
     - -16.1 (FF, func), -29.0 (FF, shift and capture)
     - 0 (global route)
     - 0 (router)
     - not read
   * - The same tree, design repair again after the setup repair (``lde_engine_route_7.rst``,
       ``lde_engine_route_7b``)
     - routed, partial sign-off (electrical, slack, clocks)
     - -34.3 (sign-off, SS)
     - -655 (sign-off)
     - -12.5 (FF, func), -29.1 (FF, shift and capture)
     - 0 (global route)
     - 0 (router)
     - not read
   * - ECO with the clock steps on a copy of ``lde_engine_route_7`` (``lde_engine_eco_2.rst``)
     - ECO route, second try stopped after pass 0 (634 violations); no database
     - not read
     - not read
     - not read
     - not run
     - 50 (router, first try)
     - not read
   * - ECO with the clock steps on a copy of ``lde_engine_route_7b``, hold margin 4 ps
       (``lde_engine_eco_3.rst``)
     - held route clean (1,133 nets, 13 min); rule check on the database 61 violations at
       rerouted nets (FLW-938); no database
     - -98.2 before (ECO's extraction, flow SDC)
     - not read
     - -26.8 (FF) before (flow SDC)
     - not run
     - 0 (router); 61 (rule check)
     - not read
   * - Flow of 6102be4 from the clock tree (``lde_engine_route_8.rst``,
       ``lde_engine_signoff_8``, ``lde_engine_flat_8.txt``)
     - routed, full sign-off (26 checks pass; slack and electrical open; levels passes with the
       shard's run present); flat timing
     - -28.3 (sign-off, SS, ``s_axis_tdata[39]``); -97 flat
     - not read
     - -13.7 (FF, every mode, inside ``u_fill_dist``)
     - 0 (global route)
     - 0 (router)
     - not read
   * - ECO on ``lde_engine_route_8`` (``lde_engine_eco_4.rst``)
     - held route clean on the third attempt; stopped by FLW-946 (6 slew violations left); an
       open at the unit 0 gate's clock input found and fixed in eco.tcl
     - -170.8 after (ECO's extraction, flow SDC, with the open)
     - not read
     - -18.9 (FF) after (flow SDC)
     - not run
     - 0 (router); 0 counted (rule check)
     - not read
   * - ECO with a slew step on ``lde_engine_route_8``, seven starts (``lde_engine_eco_5.rst``)
     - last start: held route clean on the second attempt, database written, stopped by FLW-946
       (8 slew violations, worst 793 ps at the new buffers' pieces on M2 and M3)
     - -120.95 after (ECO's extraction, flow SDC, a scan input)
     - not read
     - -0.91 (FF) after (flow SDC)
     - not run
     - 0 (router); 0 counted (rule check)
     - not read
   * - ECO ``portclocks hold`` on ``lde_engine_route_8`` (``lde_engine_eco_5.rst``), then final;
       sign-off's partial run and full run ``lde_engine_signoff_9``
     - database written (350 cells changed, 248 hold buffers); sign-off: hold met, clocks pass,
       routing and drc fail (22 corner spacings between rerouted and held nets)
     - -12.0 (sign-off, SS, 6 endpoints into ``u_shard6``)
     - -36.7 (sign-off)
     - met (sign-off, every mode and corner)
     - not run
     - 0 (router); 22 corner spacings in sign-off's routing and drc checks
     - not read
   * - ECO at 18 ps hold uncertainty at the shard pins (``lde_engine_eco_5.rst``), then final;
       sign-off's partial run (slack, clocks)
     - database written (85 cells changed, 22 hold buffers, 142 nets rerouted); its rule check's
       reports, replayed with the filter by identity, count 16 violations
     - -9.2 (sign-off, SS, 3 endpoints into ``u_shard6``)
     - -23.6 (sign-off)
     - met (sign-off)
     - not run
     - 0 (router); 16 counted on replay, not run
     - not read
   * - Repaired RTL on the views of ``lde_shard_route_8`` (``lde_engine_route_9.rst``), router's
       database; sign-off's partial run
     - GDS; partial sign-off: slack and electrical open, clocks fail (103.5 ps of clock slew behind
       the tree builder's copy of phase 0's mux)
     - -19.2 (sign-off, SS, 7 endpoints into ``u_shard5``)
     - -67.4 (sign-off)
     - -12.8 (FF, ``s_axis_tuser[3]`` into ``u_fill_dist``)
     - 0 (global route)
     - 1 (router: VDD to ``delaynet_113_clk`` on M2)
     - 4,843
   * - The same with the ECO's moves step (``lde_engine_route_9.rst``); full sign-off
       ``lde_engine_signoff_10``
     - SIGNOFF FAIL: 25 pass (routing, drc, lvs, rtl, crossings, ir among them), gatesim and
       clocks fail, slack and electrical open; gatesim again with the bench's sink mended: 24 of
       24
     - -19.2 (sign-off, SS)
     - -67.4 (sign-off)
     - -12.8 (FF)
     - 0
     - 0 (router, ECO); drc passes
     - 4,843
   * - Error-count RTL on the views of ``lde_shard_route_8`` (``lde_engine_route_10.rst``),
       router's database unchanged; full sign-off ``lde_engine_signoff_11``
     - SIGNOFF FAIL: 25 pass (routing, drc, lvs, gatesim, rtl, crossings, ir among them), levels
       fails (the shard's run predates the RTL change), slack, clocks (port skew 75.0 ps) and
       electrical (8 pins) open
     - -58.3 (sign-off, SS, ``scan_in[4]`` into a scan input)
     - -108.5 (sign-off)
     - +0.8 (FF)
     - 0
     - 0 (router); drc passes
     - 4,748
   * - ECO portclocks on it (``lde_engine_route_10.rst``)
     - port groups within 20 ps of the mean on the extracted wire; no database: 1 to 11
       violations at the rerouted nets in each of five attempts
     - not timed
     - not timed
     - not timed
     - 0
     - 5, 1, 11, 1, 6 (held session)
     - not written
   * - Scan ports' nets down the middle channel (``ENGINE_SCAN_WIRES=1``, BUFx8 repeaters held;
       ``lde_engine_route_10.rst``); partial sign-off
     - GDS; electrical passes; slack and clocks (port skew 74.0 ps) open
     - -79.7 (sign-off, SS, output ``scan_out[4]``); -65.3 at ``scan_in[4]``
     - -436.6 (sign-off)
     - not read
     - 0
     - 0 (router)
     - not read

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - Result
   * - ``lde_release_1.rst``: ``make signoff`` from a clean clone, empty build folder
     - 4d2eaea
     - the shard to GDS, and 16 checks of its sign-off; ended for memory
     - the shard's databases byte for byte those of ``lde_shard_route_7``; no verdict

RTL changes after the freeze
----------------------------

Each change after the freeze at commit 70aa9f9, with the report that gave its reason. The bench
(16 runs) and coverage (``signoff run signoff/lde_engine.toml --only lock,design,bench,coverage``)
passed on the changed RTL before any layout was built from it, except for the last four rows:
their bench, coverage and mutants (``--only lock,design,bench,coverage,mutants``, all pass) ran
while the layouts ``lde_shard_route_8`` and ``lde_engine_route_9`` were being built from them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - ``lde_page_buf``
     - The fill beat buffer's two entries each get an explicit clock gate whose enable is the
       unit's own registers (entry free and at the write pointer); a free entry takes the fill
       port on every cycle of its gated clock. What is read from the buffer is unchanged.
     - sign-off ``clocks`` of ``lde_shard_route_1``: the inferred gates took ``fill_valid`` from
       the port as enable, whose setup the flow met only by delaying the gates' clocks, which put
       the buffer's registers 63 ps off the mean clock arrival (47 ps allowed) with 107 ps of
       clock slew.
   * - ``lde_shard``, ``lde_shard_ctrl``, ``lde_page_buf``
     - The simulation-only assertions start after the first reset (a ``checks_on`` flag outside
       synthesis).
     - sign-off ``gatesim`` of ``lde_engine_signoff_1``: from random starts, the engine's reset
       synchronizer reaches the shards a few cycles after the run begins, and the assertion
       ``value update without a pair`` fired on the random state before that first reset.
   * - ``lde_shard``, ``lde_shard_ctrl``, ``lde_ring_stop``
     - The probability pair (``pair_p``, ``pair_r``), the command (``command_op``,
       ``command_arg``) and the ring input (``arrive_data``) registers load on every cycle, without
       an enable. Each is read only in the cycle that its valid register marks, so what leaves the
       shard is unchanged in every cycle. 76 flops are no longer behind a clock gate.
     - sign-off ``clocks`` of ``lde_shard_signoff_4``: synthesis had given each of these register
       groups a clock gate whose enable came straight from a port (``prob_valid``, ``cmd_valid``,
       ``ring_in_valid``), and such a gate is clocked ahead of its registers in the tree.
   * - ``lde_seq``, ``lde_engine``
     - The top bit of the shard command's op code (``cmd_op[3]``) and argument (``cmd_arg[15]``) is
       a constant 0 and no longer a register, in the sequencer and in the broadcast stage. Every op
       code is below 8 and every argument below 2^15, so the values driven after the first command
       are unchanged; 4 flops fewer (4,684 scan flops in the spine, was 4,688).
     - sign-off ``rtl`` of ``lde_engine_signoff_3``: the random comparison with the netlist found
       16 differences, all in cycle 0, at every shard's ``cmd_arg[15]`` and ``cmd_op[3]``:
       registers without reset, only ever written with 0, which synthesis tied to 0 while the RTL
       started them at a random value. Bench, coverage and mutants passed on the changed RTL
       (``signoff run signoff/lde_engine.toml --only lock,design,bench,coverage,mutants``); that
       run ended while the first placement of it (``lde_engine_cts_5``) was being built.
   * - ``lde_out``
     - An abort's flush leaves a beat already offered on ``m_axis`` until its handshake, and that
       beat's ``tlast`` counts for no later step (``aborted_beat``).
     - simulation at the engine's ports (``lde_engine_rtl_repairs_1``): an order error withdrew the
       beat that waited for ``m_axis_tready``, which AXI4-Stream does not allow.
   * - ``lde_seq``, ``lde_cdc``, ``lde_ahb_regs``, ``lde_engine``
     - STATUS[6] ERROR_STATE shows the core's error state through a synchronizer. Each command word
       carries ERROR_STATE as the fabric side saw it at the write, and in the error state only a
       CLEAR written while it read 1 ends that state.
     - the same simulation: a CLEAR queued behind a step let the rest of the aborted stream into
       the next step, and after a fabric reset STATUS showed nothing of the error state.
   * - ``lde_shard``, ``lde_shard_ctrl``, ``lde_page_buf``, ``lde_seq``
     - The simulation checks turn off at a scan shift edge until the next reset; the control unit
       gets ``scan_en`` for its check. The shard's netlist is unchanged.
     - the same simulation: the shard's protocol check stopped a run in scan shift.
   * - ``lde_seq``, ``lde_fill_dist``
     - The value pass finishes the page before in value-only slots while the logit pass waits for
       a page, and the page buffers are taken in turn across a streamed step's heads.
     - the same simulation: a streamed head waited 150 cycles at each page from the third on
       (16N + 1,040 + 150(P - 2) cycles), and up to 134 at a head boundary.
   * - ``lde_seq``, ``lde_cdc``, ``lde_engine``
     - The command tag is a two-bit Gray count of the core's error states, which steps at each
       abort and at each CLEAR that ends one. Its bits cross to hclk one by one, ERROR_STATE is its
       parity, each FIFO word stores the count as the fabric side saw it, and a CLEAR ends the error
       state only when its tag equals the core's count (commit 0f229e4).
     - simulation at the engine's ports, bench pass ``abort_stale_clear`` (``test=abort``): a
       second CLEAR written before ERROR_STATE read 0 was tagged 1 and, queued behind a STEP that
       was then aborted, ended that abort's error state at once, so the next queued STEP took the
       rest of the aborted stream as its own and sent 8 output beats. The pass fails on the RTL
       before the change (17 errors, hclk phases of seeds 1 to 24) and passes after it.
