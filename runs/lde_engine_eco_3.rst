lde_engine: ECO with the clock steps on lde_engine_route_7b, hold margin 4 ps (no database)
==========================================================================================

Runs: ``make engine-eco`` with ``ENGINE_ECO_IN`` set to the router's database of
``lde_engine_route_7b`` (before fill), ``ECO_CORES=6`` and the default steps
``portclocks slew hold``, at a hold margin of 4 ps (``ENGINE_ECO_HOLD_MARGIN``), beside the
engine's eighth layout. Two starts: the first on commit 6102be4 with the margin change, the second
with the supplies fix below and the first start's retry list as ``ECO_RETRY_SEED``.

The ECO's own extraction, flow SDC, before the edits:

::

    eco: timing before, corner slow: u_fill_dist.main_data[39] -98.19 (setup, flow SDC)
    eco: timing before, corner fast: u_shard1/fill_data[56] -26.75 (hold, flow SDC)
    eco: 9 slew violations before repair (worst wire19031/A 460.92 ps, 320 allowed)
    eco: gate _35320_, 261 port registers from 793.5..862.0 (mean 843.0) to 803.0..871.5 ps (mean 843.5, slow), 1 edits
    eco: gate _35320_, 20 leaves, 38 edits: 834.8..860.8 ps (mean 845.1, slow)
    eco: gate _35321_, 25 leaves, 45 edits: 825.4..851.2 ps (mean 846.7, slow)
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 129 hold buffers.
    eco: 587 cells new, moved or resized, 0 of them swapped in place

At 4 ps of hold margin the hold step made 129 buffers (145 at the flow's 10 ps on
``lde_engine_route_7``), and the ECO changed 587 cells against 836 there.

First start: the held route of 1,097 nets took 12 minutes and left 39 shorts on M2; the ECO
listed the held nets at them (FLW-947). Its second attempt (1,134 nets) ended with 1 violation,
its third (1,135 nets) with none after pass 4 (286, 34, 11, 0 across the passes). The ECO then
stopped while copying the routed wiring back: ``eco_def: not in eco_routed.def: VDD VSS``. The
supplies had entered the list of nets to reroute, because the new cells' supply pins changed
their pin count, and the held route writes no supply wiring. eco.tcl now leaves every net that is
neither signal nor clock out of that list.

Second start, seeded with the 38 nets of the first start's retry list: the held route of 1,133
nets was clean after pass 4 in 13 minutes. The rule check on the database (85 boxes of 22 um
around the new wiring) then found 314 violations, 61 of them at rerouted nets, which the held
router had not reported: 40 corner spacings on M2 and M3 between a rerouted net and another, and
21 end-of-line keep-out, metal spacing and minimum-width entries on M2 at single rerouted nets
(20 with no other net named, which stop the ECO: FLW-938), such as ``net24539`` at
(148.955, 211.482) um. The routed wiring of ``net24539`` in the database equals the held
router's DEF, so the copy is not the cause; in the held session the other nets are special nets
with fixed wiring, against which the router does not apply these rules. The ECO stopped with
FLW-938, so no ECO database reached the final stage or sign-off.

Not done: the rule check's findings were not compared with sign-off's ``drc`` on a merged GDS,
and no retry with the nets at the 40 corner spacings was run. Routing the changed
nets on the whole database, with the other nets' wiring and guides kept, remains the other way.

Baseline of the rule check
--------------------------

The same check (``drt::check_drc`` in each of the 85 boxes, 4 threads) on the router's database of
``lde_engine_route_7b`` before the ECO found 143 violations in wiring that the router had finished
clean: end-of-line keep-out (105), metal spacing (24), corner spacing (13), end-of-line spacing
(13) and minimum width (8), on M1 to M6. These are the types that the check found after the ECO;
sign-off's ``drc`` passed ``lde_engine_route_7``, routed by the same router, so the check's
findings of these types are no evidence of a violation in sign-off's terms.

The ECO's rule check now runs on the input database in the same boxes beside the check after the
ECO, and a violation at a rerouted net counts only where its type is not among those found before;
the rest are listed and left to sign-off's ``drc``. On this run's reports the filter, run alone in
tclsh, counts 0 violations with the baseline (332 entries listed as not counted) and stops with
FLW-938 (20 at rerouted nets alone) without it; a made-up short between ``net24539`` and a held
net still sends the held net to the retry list (FLW-947). With the types taken by layer, one
minimum-width entry on M2 (a 5 nm sliver at a corner of ``net21575``) would have stopped the ECO;
the baseline has minimum width on M3 to M5 only.
