lde_engine: ECO on lde_engine_route_8 (stopped; no database signed off)
=======================================================================

Runs: ``make engine-final ENGINE_SKIP_ECO=0 NUM_CORES=8`` at commit a7bee62 in the main build
folder, on the router's database of ``lde_engine_route_8`` (``5_route_unpatched.odb``), steps
``portclocks slew hold`` at a hold margin of 4 ps, beside that layout's partial sign-off, its flat
timing and a CI run on a clean clone.

The ECO's own extraction, flow SDC, at SS:

::

    eco: 9 slew violations before repair (worst wire19031/A 460.9 ps, 320 allowed)
    eco: gate _35320_, 261 port registers from 802.4..871.2 (mean 846.4) to 811.9..880.7 ps (mean 846.9, slow), 1 edits
    eco: gate _35320_, 20 leaves, 38 edits: 843.7..870.0 ps (mean 848.5, slow)
    eco: gate _35321_, 25 leaves, 25 edits: 833.7..840.2 ps (mean 849.0, slow)
    eco: gate u_clock_ctrl.g_unit\[0\].u_gate.u_icg, 3 port registers from 878.2..889.1 (mean 849.0) to 853.0..863.9 ps (mean 842.4, slow), 1 edits
    [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
    [INFO RSZ-0032] Inserted 269 hold buffers.
    eco: 686 cells new, moved or resized, 0 of them swapped in place

The held route needed three attempts: 1,308 nets and 25 violations after 11 minutes, then 1 after
the second, then none. The rule check on the database, now read against the same check on the
input database, counted no violation at a rerouted net and listed 366 of types that it also finds
before the ECO. It found one entry of a new type, a minimum area on M1 of the held net
``clkbuf_gate_delay_0_net``, and the ECO wrote ``5_route.odb``. Its check after the extraction then
stopped it (FLW-946): 6 of the 9 slew violations were still over the limit on the routed wire
(wire19031/A and five more), so the slew step's buffers did not shorten the long wires enough.
Timing after the ECO on its extraction, flow SDC: setup -170.8 ps at SS at
``u_fill_dist.skid_data[254]/SI``, hold -18.9 ps at FF at ``u_shard1/fill_data[58]``.

The minimum area pointed at an open, found in the database written for the rule check: the
portclocks step took the flow's pad ``clkbuf_gate_delay_1`` off the unit 0 gate (1,214
registers), so ``clkbuf_gate_delay_0_net`` swapped the pad's input for the gate's clock input.
The ECO marked a net for rerouting when its number of pins changed, and this net kept two, so its
old wiring to the removed pad stayed and the gate's clock input had no wire. The timing after the
ECO is read on that open and is no judgement of the edits. eco.tcl now compares each net's pins by
name.

The run was ended there. Not done: the ECO with the fix, its final stage and its sign-off.

Found afterwards, in the held session's input of this run (``objects/eco_route/eco_in.def``, read
with a short script during ``lde_engine_eco_5``): 15 nets with pins and no wiring that were not on
the ECO's list of nets to route, 14 of them shard fill inputs (``fill_data[56]`` among them). The
resizer had given their names to new nets with the same pins, so the comparison by pin name kept
them off the list; the held session routed them as unwired nets, and their wiring was not copied
back. The database of this run therefore had these opens as well, and its timing after the ECO is
no judgement of the edits for that reason too. eco.tcl now routes every net of two pins or more
that has no wiring, and stops with FLW-936 if one is left at the end.
