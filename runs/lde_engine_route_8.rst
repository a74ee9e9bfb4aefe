lde_engine: eighth layout, with the test-hold crossings and the second design repair
=====================================================================================

Runs: ``make engine-final NUM_CORES=8`` at commit 6102be4 in the main build folder, from the clock
tree on (synthesis, floorplan and placement as for ``lde_engine_route_7``), on the views of
``lde_shard_route_7``. Partial sign-off on its unpatched final database:
``signoff run signoff/lde_engine.toml -j 6 --only slack,clocks,electrical,exceptions`` in a folder
of its own (``lde_engine_signoff_8_partial``), then the full run
``signoff run signoff/lde_engine.toml -j 14 --record`` at commit fcfc07e (``lde_engine_signoff_8``,
excerpt ``lde_engine_signoff_8.txt``), both from a second checkout whose build folder held the
engine's final database and the shard's views and GDS. The project's own checks:
``lde_engine_route_8_checks.txt``; flat timing: ``lde_engine_flat_8.txt``. Picture:
``lde_engine_6_final.png``; congestion of the global route: ``lde_engine_5_1_grt_congestion.png``.
The ECO on this layout is ``lde_engine_eco_4``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result read from the log
   * - Clock tree
     - 10 min
     - as in ``lde_engine_route_7`` (same database and scripts); the fill stream's first group at
       893 to 961 ps on the placement estimate against a mean of 886
   * - Test-mode hold
     - 2 min
     - 14 first stages (42 buffers) and 95 other crossing endpoints between the fabric and the
       core (190 buffers), every one at 25 ps or more in the shift mode
   * - Global route
     - 43 min
     - design repair 550 slew violations, 704 buffers; setup repair removed 75 buffers; design
       repair again: 81 slew violations, 81 buffers; hold repair 84 buffers
   * - Detailed route (8 threads)
     - 77 min, peak 13.7 GB
     - 9,366 violations after pass 0, then 936, 528, 2, 1, 1 and 0 at the end
   * - Final report and GDS
     - 11 min
     - ``6_final.odb``, ``6_final.gds``

Partial sign-off (``lde_engine_signoff_8_partial``)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Against ``lde_engine_route_7`` (full run)
   * - exceptions
     - pass (3 of 3)
     - failed (two scan-input exceptions matched no path)
   * - clocks
     - every item passes; port skew 43.9 ps at SS (47.15 allowed), ``u_fill_dist.main_data[255]``
       at 802.4 ps against a mean of 846.4. The check fails only on its pending row, which
       nothing under it fails any more
     - 49.2 ps
   * - slack, func setup
     - -28.3 ps at SS, ``s_axis_tdata[39]`` to ``u_fill_dist.main_data[39]`` (51 endpoints)
     - -32.7 ps (100)
   * - slack, hold (every mode)
     - -13.7 ps at FF, ``u_fill_dist.main_data[245]`` to ``west_data[245]`` (100 endpoints); the
       shift and capture modes now miss only on that same path: no crossing between the fabric
       and the core misses
     - -16.1 ps (func), -29.0 ps (shift and capture, ``u_cdc.fifo_words`` to
       ``u_seq.fill_last_head``)
   * - electrical
     - 9 pins at SS, none at a shard; worst ``wire19031/A`` 460.9 ps (320 allowed), as in
       ``lde_engine_route_7b``
     - 34 pins, worst at ``u_shard5/fill_data[44]``

The test-hold step's crossings and the second design repair did what they were for. The fill
stream's setup, the fill distributor's hold and the nine spine pins are left; the port skew
passes by 3.3 ps, not by design: the fill stream's group still spreads 69 ps on the routed wire.

Full sign-off (``lde_engine_signoff_8``)
----------------------------------------

SIGNOFF FAIL with 26 checks passed (lock, size, placement, structure, design, equiv, crossings,
grid, parasitics, corners, macros, bench, gatesim, exceptions, clocks, constrained, sdc,
coverage, power, mutants, rtl, routing, ir, lvs, drc, goals), slack and electrical open with the
figures of the partial run above, and levels failed: the build folder of that checkout held no
sign-off run of ``lde_shard``. Run again with the folder of ``lde_shard_signoff_7`` linked in
(``--only levels``, own output folder), levels passed. The power check of the full run counted no
shard power for the same reason (15.66 mW against 553.7 mW in ``lde_engine_signoff_7``, of which
538.1 mW were the shards'), and ir ran on that power, so neither figure stands for the engine with
its shards; the figures that ``--record`` wrote in that checkout were not copied into
``runs/signoff.csv``. The power check alone, run again with the shard's folder linked in, read
553.73 mW (each shard 67.26 mW from its own run); ir was not run again.

Where the delay of the worst setup path goes (flat timing, ``lde_engine_flat_8``, SS): the input
external delay of 420 ps from the mean arrival, then eight hold buffers and the input buffer, 363 ps
from the pin to ``u_fill_dist.main_data[39]/D``, against a capture clock of 800 ps (760.4 ps with
the early derate). The global route's parasitics put this group's far leaves up to 67 ps after the
mean (``lde_engine_clock_estimates_7b``), and the flow's hold repair runs on those estimates.

The nine spine pins over the slew limit, read from ``6_final.def`` (length of each 2-pin net by
layer, um): seven nets between the design repair's repeaters run 207 to 278 um, almost all on M6
and M7 (``net19197`` into ``wire19031/A``: 188.4 on M6 and 87.5 on M7); two (``net24548``,
``net24549``) run 194 um on M2. The repeater spacing is the design repair's own, set on the global
route's estimate.
