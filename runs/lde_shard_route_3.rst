lde_shard: rebuild with the synthesis and clock-rail fixes
==========================================================

Run: ``make shard-final NUM_CORES=6``, then ``make shard-views`` and ``signoff run
signoff/lde_shard.toml -j 7 --record`` (``lde_shard_signoff_3``), in a second checkout of the
sources of commit fd1067f (synthesis without ``opt_mem`` and with ``-keepdc``, the rail-end rule
of the clock-rail step), from synthesis on, beside other runs. The build folder was then taken
into this checkout, whose stage keys it matches. Picture: ``lde_shard_6_final.png``; congestion of
the global route: ``lde_shard_5_1_grt_congestion.png``. Excerpt: ``lde_shard_signoff_3.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Result read from the log
   * - Synthesis
     - 2 min
     - 47,006 cells (46,025 in ``lde_shard_route_2``), 10,171 flops
   * - Clock tree
     - 8 min
     - two BUFx12 moved onto via stacks; setup +1.3 ps, hold +9.9 ps (estimate), 2,101 hold
       buffers
   * - Global route
     - 11 min
     - no overflow (M2 29.2%, M3 27.9%, M4 17.9%); 498 hold buffers; clock slack +15 ps
   * - Detailed route
     - 140 min (beside the engine's trials)
     - 17,403 violations after pass 0, then 2,044, 1,309, 47, 5 and 0
   * - Final report and GDS
     - 4 min
     - die 31,950 um2 (31,256 before, the floorplan sized by the larger netlist)

Sign-off: SIGNOFF FAIL, 24 checks pass.

- ``rtl`` passes every item (1,872 registers differed in ``lde_shard_signoff_2``); it only
  reports that its pending row has nothing left to hold, so the row goes.
- ``ir``: VSS passes; VDD 0.464% (3.24 mV) at ``delaybuf_12_clk`` (69.2, 86.1), a BUFx12 that
  shares a rail segment between two via stacks with ``clkbuf_1_1_0_clk`` and ``clkbuf_sram_tap_0``
  (both at 68.1). This is the third layout with a different spreading rule to miss the shard's
  0.4% share at a strong clock buffer (0.435% in ``lde_shard_route_1``, 0.457% in
  ``lde_shard_signoff_2``). The drop is in the M1 and M2 rails between stacks 5.4 um apart, so the
  next attempt is at the grid, not at the buffers.
- ``slack``: hold -4.8 ps at FF in every mode, 6 of 21,191 endpoints (20.6 ps in all), from the
  fill buffer's ``u_page_buf.g_beat[1].addr[1]`` to ``u_page_buf.write_select[1]``; setup +21.3 ps
  at SS.
- ``electrical``: 5 pins over the 320 ps slew limit at SS (``_60523_/B`` and ``_60526_/B``, 342 ps).
- ``clocks``: port registers 53.7 ps off the mean clock arrival at SS (47.2 ps allowed), 15 of 859,
  the worst ``u_ctrl.command_arg[5]``.
- drc, lvs, routing, equiv, gatesim (22 items), bench, coverage, power (67.1 mW) and the rest pass.

The hold, slew and port-skew misses are small and local; they are left for a scripted ECO on this
routed database (``flow/lde_shard/eco.tcl`` repairs slew today and would need hold repair), which
was not run in this session.

Own checks on this database: ``make report-targets-shard`` passes (SLVT 11.4% of logic cells,
hold buffers 2.3% of cell area, 97.7% of flops gated, register insertion 261 to 384 ps at SS), and
``make scan-sim-shard`` passes in Icarus and in Verilator (8 chains of 1,271 and 1,272 flops,
10,171 in all, no mismatch and no unknown). Flat timing was not run on it.
