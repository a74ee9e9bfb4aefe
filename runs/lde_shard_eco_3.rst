lde_shard: the ECO's detailed route over the whole shard, and an ECO that routes only its own nets
==================================================================================================

Runs: a copy of ``5_route_unpatched.odb``, ``5_2_route.odb`` and ``5_1_grt.odb`` of
``lde_shard_route_6`` in a build folder of its own, at 4 threads beside other layout runs. The
tests of the router were scratch sessions on that copy. The ECO itself was run as ``make shard-eco
SHARD_ECO_STEPS="ports hold" ECO_CORES=4`` with ``LDE_ECO_IN`` set to the copy, so that its hold
step made the change. The ports step finds nothing to buffer on ``lde_shard_route_6``.

What the router did with the routed database
--------------------------------------------

In ``lde_shard_eco_2`` one output buffer and two rerouted nets cost a whole first pass. That pass
kept the wiring of every other net. It ended at 357,842 um of wire and 577,622 vias, where the
route's own last pass had left 357,838 um and 577,611 vias, and its own first pass from scratch
had made 359,945 um and 597,208 vias. So the nets were left in place, but the router still worked
through every window of the shard, at the time and memory of a pass from scratch::

  ECO, pass 0:    [INFO DRT-0199]   Number of violations = 694.
                  Metal Spacing      262    429      0      (M1, M2, M4)
                  cpu time = 03:06:36, elapsed time = 00:48:30, memory = 20163.45 (MB), peak = 21027.77 (MB)
  route, pass 0:  cpu time = 03:49:25, elapsed time = 00:40:13, memory = 18156.10 (MB)  (6 threads)

The same happened on ``lde_shard_route_6``. One BUFx2 was put in front of ``scan_out[2]`` by a
scratch script that otherwise made the ECO's calls (``remove_fillers``, ``global_route
-start_incremental``, the cell legalized with every other cell locked, two wires removed,
``global_route -end_incremental``, ``detailed_route`` with the flow's arguments). The first pass
reached 10% after 5.0 minutes at 8.3 GB, the rate of a full pass, and was stopped there. Calling
``pin_access`` before the edit did not help, because ``detailed_route`` read the design again and
ran pin access a second time (17 and 15 minutes on the loaded machine).

The router's own check reads the database differently from the router that wrote it. In a fresh
session, ``drt::check_drc`` over a 40 x 40 um window (40 to 80 um in x and y) of ``5_2_route.odb``,
the router's output before fill, finds 73 violations on M2 and M3 (48 end-of-line keep-out, 12
metal spacing, 8 corner spacing, 5 end-of-line spacing), where the router's last pass had reported
none. ``5_route_unpatched.odb`` gives the same 73. Spread over the shard that is of the same
order as the 694 that the ECO's first pass left, though those were of another kind (metal spacing
on M1 and M2). It suggests that the first pass finds wiring that it reads as broken everywhere,
not only next to the change, and so has work in every window. Why the wiring read back differs
from the router's own was not found.

Hypotheses that did not hold
----------------------------

- New guides from the incremental global route. In a fresh session with the platform's
  ``fastroute.tcl``, ``global_route -start_incremental`` and ``-end_incremental`` with no netlist
  change left all 515,822 guides of the 52,864 nets exactly as they were (each guide's layer and
  box compared). Those guides are also exactly the ones in ``5_1_grt.odb`` that the route used.
  With the test buffer, the router read 515,829 guides, 7 more than before, but the guides were
  not compared one by one after that change. The level's ``grt.tcl`` sets only the repair
  margins, and the layer adjustment (0.25) and routing layers come from ``fastroute.tcl``, which
  the floorplan and the ECO both read, so there were no other settings to source.
- The ECO's ``detailed_route`` call. Its arguments come from the same variables as the flow's
  ``detail_route.tcl``. Only ``-output_maze`` and ``-drc_report_iter_step`` are left out, and
  neither changes the routing. The scratch test above ran without the ECO's parasitics, timing,
  fill re-insertion and supply connection, and saw the same rate.
- Legalization. In ``lde_shard_eco_2`` 52,738 cells were locked and the one new cell moved 0.5 um.

One more difference was seen and not tested. 32,847 of the 52,845 routed nets have a wire or via
outside their own guides, because the router does not write its guide updates back
(``[INFO DRT-0245] skipped writing guide updates to database``).

Fix
---

The ECO now routes only the changed nets, in a session of their own
(``flow/lde_shard/eco_route.tcl``). ``eco.tcl`` writes the edited design as DEF, and
``scripts/eco_def.py hold`` turns every other routed net into a special net whose wiring becomes
rectangles and vias. Path ends and the router's patches are kept to the database unit. The
session reads the LEFs and that DEF, routes the ordinary nets globally and in detail with the
flow's arguments, and writes a DEF. Pin access then covers only their pins (12 s). ``eco.tcl``
copies their wiring back into the database with ``dbWireEncoder``.

The router of that session checks its new wiring against the held nets, but the first ECO left
one violation that the router's check on the database finds::

  eco: violation at a rerouted net: Corner Spacing net:_08523_ net:_26281_
       (93.2680, 123.3180) - (93.2710, 123.3360) on Layer M2

It lies between a new via of ``_08523_`` (at hold buffer ``hold11917``) and a via of the held net
``_26281_``. So ``flow/lde_shard/eco_check.tcl`` now runs ``drt::check_drc`` on the written
database over each rerouted net's box, widened by 1 um. A violation that involves a rerouted net
sends its other nets to ``LDE_ECO_RETRY_NETS`` (FLW-947), and the make recipe starts the next
attempt with those nets rerouted as well. A violation of rerouted nets alone stops the ECO
(FLW-938). Violations in the boxes that involve only held nets were there before the ECO and are
left alone. In eight boxes of the first ECO the check gave the same report on its input and its
output, apart from the corner spacing above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Nets routed
     - Pin access
     - Pass 0
     - Violations
     - ECO in all
   * - ``lde_shard_eco_2`` (``lde_shard_route_5``, whole database)
     - ports: 1 buffer
     - whole shard reworked
     - 12.1 min
     - 48.5 min, 20.2 GB
     - 694 after pass 0, stopped in pass 1
     - over 75 min, stopped
   * - Scratch test (``lde_shard_route_6``, whole database)
     - 1 buffer at ``scan_out[2]``
     - whole shard reworked
     - 15 min
     - 10% after 5.0 min, 8.3 GB, stopped
     - not reached
     - stopped
   * - ECO without the check (``lde_shard_route_6``, held nets)
     - hold: 12 buffers
     - 24
     - 12 s
     - 84 s, 3.2 GB
     - 7 after pass 0, 0 after pass 1; 1 found later by the check
     - 9.5 min
   * - ECO with the check, attempt 1
     - the same
     - 24
     - not kept
     - not kept
     - 0 after routing; 1 from the check
     - 8 min, FLW-947 for ``_26281_``
   * - ECO with the check, attempt 2
     - the same
     - 25 (with ``_26281_``)
     - 12 s
     - 75 s, 3.1 GB
     - 7 after pass 0, 0 after pass 1; 0 from the check
     - 11 min, 19 min for both attempts

In attempt 1 the routing session took 190 s, and in attempt 2 210 s, of which the detailed route
took 2 min 51 s. The routing log of attempt 1 was overwritten by attempt 2, so the recipe now
keeps it with the attempt's log. The ECO's own timing, on the flow SDC and its own extraction of
the routed wire, moved as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - Worst setup slack
     - +23.88 ps
     - +23.88 ps
   * - Worst hold slack, slow corner
     - -3.07 ps (``u_dot_array.a0[45]`` SI)
     - +21.51 ps
   * - Worst hold slack, fast corner
     - +3.99 ps
     - +10.05 ps
   * - Slew violations
     - 0
     - 0

After a fix to the boxes of the check (a path's far end had been left out), the ECO was run
once more with ``ECO_RETRY_SEED`` naming ``_26281_``. It routed the same 25 nets in 170 s, found
no violation at them and finished in 10 minutes in one attempt, with the same timing. The ECO's
own session stayed at 2.3 GB and the routing session at 3.1 GB.

Written out as DEF, the ECO's database has for each of the 25 rerouted nets exactly the wiring
that the routing session wrote, and every other net's wiring is as in the input database.

With the default steps (``ports`` alone), which find nothing on ``lde_shard_route_6``, the ECO
routes nothing (``eco: no net to route``) and wrote its database in 5 minutes.

A scratch run of the routing session alone, with only ``net_stitch_scan_out_2_`` rerouted on the
unchanged database, took 45 s with no violation.

Not done
--------

- The final stage, the GDS and sign-off were not run on an ECO's database, so the stage still
  passes the router's database on by default (``SHARD_SKIP_ECO ?= 1``).
- The held nets go to the router without their non-default rules. The router of the routing
  session therefore keeps only the default spacing to a held clock net, and we did not test
  whether the check on the database applies the double spacing of those rules.
- The recipe's copy of each attempt's routing log was added after these runs and has not run.
- Only the ports and hold steps were run. The slew and rails steps and the retry on DRT-1231
  were not exercised with the new routing.
- Antennas are not checked by the ECO, before or after this change.
- Whether the flow's route with ``-save_guide_updates`` would let the whole-database router leave
  the untouched windows alone was not tried.
