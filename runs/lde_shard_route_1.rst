lde_shard: clock tree, routing, GDS and the first full sign-off run
=====================================================================

Run: ``make shard-final NUM_CORES=8`` on the RTL frozen at 70aa9f9, with the flow of commit 28b73ff
(clock tree and global route again, because their scripts had changed since ``lde_shard_grt_1``;
synthesis, floorplan and placement were current). Then ``make shard-views`` and
``signoff run signoff/lde_shard.toml -j 4`` on that database (40 minutes). The short excerpt of the
sign-off report is ``lde_shard_signoff_1.txt``, written by ``scripts/signoff_excerpt.py``.

Picture: ``lde_shard_6_final.png`` (standard cells by kind, SRAMs, M6 straps); congestion of the
global route: ``lde_shard_5_1_grt_congestion.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Clock tree and repair (``4_1_cts.log``)
     - 5 min 27 s
     - SRAM pairs tapped 60 ps ahead of their registers at the fast corner; both fill-buffer clock
       gates delayed by 3 and 4 buffers for their enable's setup
   * - Global route (``5_1_grt.log``)
     - 5 min 48 s
     - no overflow; 467 hold buffers in the repair; slack +2.9 ps at the slow corner; 51,290 cells
   * - Detailed route (``5_2_route.log``)
     - 62 min 48 s
     - 4 optimization passes to 0 violations; 348,720 um of wire, 564,035 vias
   * - Final report and GDS (``6_report.log``, ``6_1_merge.log``)
     - 2 min 17 s and 7 s
     - the flow's own grid analysis, with its stock sources, reads 1.77%; sign-off's, fed at the
       shard's M6 straps as the engine feeds them, reads 0.435%

Sign-off (``signoff run signoff/lde_shard.toml``)
--------------------------------------------------

SIGNOFF FAIL: 22 checks passed, 6 failed. Passed: lock, design, bench (14 runs), coverage (98.8%
lines, 98.2% branches), mutants (90% and 95%), gatesim (22 items), size (45,993 cells), equiv,
crossings, placement, macros, grid, routing (0 violations), power (65.9 mW in the peak window, 41.9
mW of it the six SRAMs at 4 mW plus their Liberty's), drc (258 rules of the kit's deck; the check passed
with 24,711 markers of the kind a stock block has), lvs, corners, parasitics, slack (every mode at SS, TT and FF), sdc, constrained and
exceptions.

Slack, worst of each mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup (ps)
     - Hold (ps)
   * - func
     - +13.6 (SS, ``rst_n`` to an SRAM's access register)
     - +4.0 (FF, a value-array accumulator)
   * - shift
     - +4,856 (SS)
     - +4.0 (FF)
   * - capture
     - +5,620 (SS)
     - +4.0 (FF)

Failed checks and their causes, as read from the reports:

- ``ir``: VDD drops 0.435% (3.04 mV) against the shard's share of 0.4%, at the clock root, where
  the tree's delay buffers, the SRAM tap buffers and the first clock buffers stand within 20 um of
  each other (132.6, 91.0); VSS drops 0.389% and passes.
- ``clocks``: the fill buffer's registers (``u_page_buf.beat_data``) are clocked 63 ps after the
  mean at SS (limit 47 ps; 192 of 840 port registers over) and 49 ps at TT, and 9 clock pins of
  ``u_page_buf.write_row`` see a 107 ps clock slew at TT (limit 60). Both come from the delay
  buffers that ``cts_repair.tcl`` puts ahead of the two fill-buffer clock gates, whose enable is
  ``fill_valid`` straight from the port. The fix is to register ``fill_valid`` ahead of those
  gates, an RTL change with this report as its reason, and so a new synthesis and layout.
- ``electrical``: 32 pins over the 320 ps slew limit at SS (36 at FF), all on one net (84 loads
  driven by one BUFx10 over about 40 um); the flow's repair, on estimated parasitics, left it.
- ``rtl``: 2,910 of 7,499 registers and 60 SRAM inputs compare unequal with the RTL, while equiv
  (final against synthesized netlist) and gatesim pass. The names differ: synthesis named the bits
  of an unpacked array as one vector (the netlist's ``u_dot_array.exponent1[0][5]`` is the RTL's
  ``exponent1[1][0]``), so the check pairs the wrong registers. The fix is in synthesis (keep each
  register's RTL name), which needs a new layout.
- ``structure``: the upper byte of ``cmd_arg``, which the shard does not read, was not listed;
  it is listed now.
- ``record``: no row in ``runs/signoff.csv`` yet.

Targets of the specification that the project's own scripts measure (``make report-targets`` on
this database with its SPEF): SLVT 15.0% of logical cells (at most 32%), hold buffers 3.3% of cell
area (under 8%), 97.8% of the shard's flops behind its own clock gates, register insertion 288,
334 and 400 ps (minimum, mean, maximum) at SS. Scan chains of 1,243 and 1,244 flops
(``make check-floorplan``).
