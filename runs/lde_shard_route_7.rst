lde_shard: seventh layout, on the fixed outline, chains starting at their scan_in pins
======================================================================================

Runs: ``make shard-final NUM_CORES=8 && make shard-views`` from the floorplan at commit eecf113
(synthesis of ``lde_shard_route_6`` reused by its key), then ``make signoff-shard
SIGNOFF_CORES=8``, the full sign-off with ``--record`` (excerpt ``lde_shard_signoff_7.txt``). Changes
against ``lde_shard_route_6``:

- The outline is a fixed input: 184.896 x 170.640 um, the die-area goal of the locked limits. The
  size step still estimates the area and stops if the netlist would fill more than 56% of the core
  at the start (53.1% here, and 184.2 x 171.7 um for the netlist alone at 53%).
- Every chain starts on the port register nearest its ``scan_in`` pin (commit a5dfa6d): chain 7
  starts on ``u_page_buf.g_beat[0].data[23]`` in place of ``u_page_buf.read_data[5][67]``, whose
  clock sat 64.9 ps off the mean in ``lde_shard_signoff_6_partial``.
- Registers hung on an inner tree net get a leaf buffer of their own (``cts_repair.tcl``). This
  tree hung none (``cts: 0 inner tree nets given a leaf buffer for their registers``); on the tree
  of ``lde_shard_route_6`` the same loop finds ``u_dot_array.complete`` and one query-buffer
  register (read in a session on that database).

Picture: ``lde_shard_6_final.png``; congestion of the global route:
``lde_shard_5_1_grt_congestion.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Floorplan, placement
     - 0.9 + 17.5 min
     - ``lde_shard size: fixed die 184.896 x 170.640 um ... 53.1% of the core at start``;
       ``scan_stitch: 10171 flops in 8 chains of 1271 1272, by placement in 102 clock groups``
   * - Clock tree
     - 16.2 min
     - 17 leaf buffers moved to their registers, the farthest now 17.6 um away; setup +0.63 ps,
       hold +9.77 ps; 1,617 hold buffers
   * - Global route
     - 46.0 min
     - no overflow; 2,731 hold buffers at the 16 ps margin (2,921 endpoints)
   * - Detailed route
     - 134 min, peak 22.2 GB
     - 18,338 violations after pass 0, then 2,784, 2,048, 52, 5, 5 and 0
   * - Final report, GDS, views
     - 5 min, 4 min
     - mean register clock insertion 295.2 ps at SS (``report-targets``)

Own checks
----------

- ``make report-targets-shard``: SLVT 9.76% of cells (limit 32%), hold buffers 3.73% of the cell
  area (4,348 buffers, limit 8%), flops behind clock gates 96.93%, clock insertion 229.5 to 366.6
  ps (mean 295.2) at SS. ``RESULT lde_shard PASS``.
- ``make check-floorplan-shard`` on ``6_final.odb``: all targets met, utilization 55.4%, 6
  macros, 53,005 nets held to M2 to M6, chains of 1,271 and 1,272 flops.
- ``make check-shift-clocks-shard``: ``SHIFT_CLOCKS PASS 6_final.odb lde_shard.shift.sdc: 0 of 10171
  scan cells unclocked``.

Sign-off (lde_shard_signoff_7)
------------------------------

Run: ``make signoff-shard SIGNOFF_CORES=8`` at commit 89bd9ca, after the views were written again
(``signoff run signoff/lde_shard.toml -j 8 --record``, patience 6). A first full run, started
before the pending row ``lde_shard:clocks`` was removed, was stopped after its timing checks: its
only failure was that row (``nothing fails under the pending row lde_shard:clocks: remove the
row``). The second run took 99 minutes, most of it in the gate-level simulation (5,430 s) and the
activity build for power. It wrote its figures to ``runs/signoff.csv``.

::

    SIGNOFF PASS lde_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lde_shard_signoff_6_partial`` (route_6)
     - ``lde_shard_signoff_7`` (route_7)
   * - Setup, worst (SS)
     - +20.4 ps
     - +1.0 ps (``u_value_array.value_0[7][23]`` to ``sticky_q2[7]``)
   * - Hold, worst
     - +0.8 ps (SS, a chain start)
     - +4.8 ps (FF, ``u_page_buf.read_data[5][67]`` into a scan input)
   * - Port skew (SS)
     - 64.9 ps, 2 of 853 over 47.2
     - 29.0 ps
   * - Clock-pin slew (TT)
     - 65.4 ps at one register
     - 35.2 ps
   * - Static drop, VDD and VSS
     - not run
     - 0.188% and 0.171% (0.4% allowed)
   * - drc, lvs, gatesim, power
     - not run
     - pass (drc on 69 of 342 windows, as the deck runs by default)

The setup margin is thin, +1.0 ps against +20.4 ps on ``lde_shard_route_6`` with the same outline;
the worst path is inside the value array, and why it moved was not traced. The full excerpt is
``lde_shard_signoff_7.txt``. This shard's views are the ones the engine's next layout is built on.
