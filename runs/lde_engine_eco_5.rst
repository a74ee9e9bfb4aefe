lde_engine: ECO runs with a slew step on lde_engine_route_8 (no database signed off)
===================================================================================

Runs: ``make engine-final NUM_CORES=8`` with the ECO in the stage chain, on the router's database
of ``lde_engine_route_8`` (``5_route_unpatched.odb``), steps ``portclocks slew hold`` at a hold
margin of 4 ps, from commit 1b84b4c to commit f09a243 (seven starts, each on the fix of the one
before; the sixth, 1257587, was stopped before its routing in favour of the seventh), with the retry list of ``lde_engine_eco_4`` as the first attempt's seed
(``flow/lde_engine/eco_retry_nets.txt``). A standalone routing trial ran beside them on the
held DEF of the third start.

Common to every start (the ECO's extraction, flow SDC, SS):

::

    eco: 9 slew violations before repair (worst wire19031/A 460.9 ps, 320 allowed)
    eco: gate _35320_, 261 port registers from 802.4..871.2 (mean 846.4) to 802.4..871.2 ps (mean 846.4, slow), 0 edits
    eco: gate _35320_, 20 leaves, 38 edits: 834.2..860.5 ps (mean 847.9, slow)
    eco: gate _35321_, 25 leaves, 25 edits: 833.7..840.2 ps (mean 848.4, slow)
    eco: gate u_clock_ctrl.g_unit\[0\].u_gate.u_icg, 3 port registers from 878.2..889.1 (mean 848.4) to 878.2..889.1 ps (mean 848.4, slow), 0 edits

With the gate step's tolerance at 44 ps (was 40), unit 0's gate keeps its pad: the 3 port
registers there stand 40.7 ps after the mean, inside the 47.2 ps that sign-off allows, and its
1,214 registers no longer move (``lde_engine_eco_4`` moved them 25 ps earlier).

The slew step, and what each start found:

1. Long rerouted nets (pin box of 50 um or more) first, in a routing session of their own on the
   clock layers (M4 to M7), then held while the others were routed. The first start's session
   also routed the 667 short nets, which had no wiring yet and so were ordinary nets in its DEF
   (DRT-0255 at the new clock pads). eco_def.py then left them out of that session.
2. Every long net in that session: DRT-0255 for shard fill inputs with new hold buffers and the
   clock net to the new leaf pads at the fill stream's west edge (from M4 the router found no way
   down to their pins among the held wiring). Only the slew step's nets were then sent there.
3. Three nets, ``fill_data[26]``, ``fill_data[4]`` and ``fill_data[56]``, reached the routing
   session without wiring and without being on the ECO's list: they keep their pins by name and
   lose their wiring at ``global_route -end_incremental``. The session routed them as unwired
   nets, and their wiring would not have been copied back (opens; 15 such nets in
   ``lde_engine_eco_4``). eco.tcl now adds every net of two pins or more without wiring to the
   list after the incremental global route, and stops with FLW-936 if one is left at the end
   (tried on the routed database with the wiring of ``fill_data[56]`` removed: it names that net;
   with nothing removed: none).
4. The slew step's own nets on M4 to M7: DRT-0255 at the new buffers near the top edge.
5. ``repair_design -slew_margin 20 -max_wire_length 100`` (starts 1 to 5) inserted 18 buffers in
   the 9 nets, two a net, 188 um apart (``RSZ-0065: max wire length less than 151u increases wire delays``).
6. An explicit cut of each 2-pin net into pieces of at most 80 um, buffers (BUFx12f) on the line
   from driver to load: 21 buffers, planned 3 or 4 pieces a net. The legalization moved them up
   to 62 um, into the channels between the shards, next to the repeaters already there. The nine
   nets each cross the top row of shards (about 188 um over a shard, where no cell can stand, and
   a leg in the channel), so the long piece stayed, and the held session routed it on M2 and M3
   (``eco_split_11_net``: 188.5 um on M2 and 81.4 on M3). Two attempts (5 held nets at router
   violations after the first), then a clean route and a clean rule check (0 counted, types found
   before the ECO: corner spacing, end-of-line, metal spacing, minimum width); the ECO wrote its
   database and stopped with FLW-946:

   ::

       eco: 8 slew violations after the ECO (flow SDC, SPEF .../results/5_route.spef)
       eco: slew eco_split_10/A    320.00  793.27 -473.27 (VIOLATED)
       eco: slew eco_split_6/A     320.00  554.94 -234.94 (VIOLATED)
       eco: slew eco_split_19/A    320.00  519.44 -199.44 (VIOLATED)
       eco: timing after, corner slow: setup -120.95 at u_fill_dist.skid_data[254]/SI (flow SDC)
       eco: timing after, corner fast: hold -0.91 at u_shard2/fill_data[26] (flow SDC)

   The hold step found 287 endpoints under its margin and inserted 248 buffers; 371 cells were
   new, moved or resized and 702 nets rerouted. The setup figure is a scan-input path, which the
   flow's SDC times at the functional clock and sign-off's modes do not.

The routing trial (standalone, the held DEF of start 3 with its 12 slew-step nets, OpenROAD at
4 threads): the held session's global route does not see the held wiring (M2 use 0.21%, no
overflow anywhere), so it takes the layers with the fewest vias, M2 and M3, for 188 um runs that
the router had put on M6 and M7. ``global_route -resistance_aware`` changed nothing there; a
layer adjustment of 0.9 on M2 and M3 put 5 of the 12 nets on M4 (186 to 189 um each) and the
detailed route ended with 0 violations, but two 188 um nets stayed on M2.

Decision: the slew step is left out of the engine's default ECO steps (``portclocks hold``), and
the nine shard-crossing nets stay a listed miss. What would fix them is wiring on M6 and M7 across
each shard with a buffer at the turn into the channel, which the held session cannot yet place or
route; a bound on the global route's design repair for such crossings is the other way. The cut
and the length bound stay in eco.tcl for 2-pin nets over the limit when the step is asked for.

The run with the default steps (``portclocks hold``)
----------------------------------------------------

Run: ``make engine-final NUM_CORES=8`` at commit 4ff1a90, same database and seed (now with the 5
held nets of the slew run's first attempt). The clock steps as above, then:

::

    [INFO RSZ-0046] Found 287 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 248 hold buffers.
    eco: 350 cells new, moved or resized, 0 of them swapped in place
    eco: routing of 675 nets took 498 s
    eco: 0 routing violations after detailed routing
    eco: 0 violations at the rerouted nets, 0 in all (rule check, 42 boxes)
    eco: wrote .../results/5_route.odb
    eco: 9 slew violations after the ECO (the nine of the router's database, unchanged)
    eco: timing after, corner slow: setup -46.53 at u_fill_dist.main_user[3]/D (flow SDC)
    eco: timing after, corner fast: hold -0.91 at u_shard2/fill_data[26] (flow SDC)

The held route was clean on the first attempt, and the fill-input nets without wiring were on the
list this time (eco.tcl of 8dbf88b). The run then stopped with FLW-946 on the nine slew
violations that it had not been asked to repair. Commit 3c67ebb made that check apply only when
the slew step runs; it comes after the database is written, so the database was kept: the ECO's
done mark was set to the new key directly (``make .../keys/eco.key``, then a copy to ``eco.done``)
instead of a second run of 30 minutes that would write the same database, and the final stage ran
on it (``lde_engine_route_8_eco``). The flow SDC's input budget keeps about 60 ps more margin than
sign-off's at the fill stream (-89.7 against -28.3 ps before the ECO), so its setup figure is no
sign-off result.

Sign-off's reading of that database, and a second run at 18 ps
---------------------------------------------------------------

``signoff run signoff/lde_engine.toml --only slack,clocks,electrical`` on it (the final stage's
database, ``/var/cache/lde-scratch/so5h``): clocks pass (port skew 39.1 ps, 47.15 allowed); hold passes in every mode and corner, and
the fill stream's inputs meet setup (they missed by 28.3 ps, and hold inside the fill distributor
by 13.7 ps, on the router's database in ``lde_engine_signoff_8``); func setup misses by 12.0 ps at
SS on 6 endpoints, ``u_fill_dist.fill_data[105]`` into ``u_shard6/fill_data[105]``, whose path
carries ``hold24785`` (31.6 ps at SS), a buffer of this ECO's hold step; electrical unchanged (the
nine pins). The flow's SDC keeps 33 ps of hold uncertainty at the shards' clock pins against
sign-off's 8, sized for the global route's estimates; ``flow/lde_engine/eco.sdc`` sets 18 ps for
the ECO session (10 ps kept for flat timing across a shard's edge). The full sign-off of this
database is ``lde_engine_signoff_9``: its routing and drc checks fail on 22 corner spacings (M2, M3)
between rerouted and held nets.

Second run, commit 0846975 (``make engine-final NUM_CORES=8``):

::

    eco: constraints added from flow/lde_engine/eco.sdc
    [INFO RSZ-0046] Found 22 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 22 hold buffers.
    eco: 85 cells new, moved or resized, 0 of them swapped in place
    eco: routing of 142 nets took 358 s
    eco: 0 routing violations after detailed routing
    eco: 0 violations at the rerouted nets, 0 in all (rule check, 21 boxes)
    eco: timing after, corner slow: setup -46.61 at u_fill_dist.main_user[3]/D (flow SDC)
    eco: timing after, corner fast: no hold violation (flow SDC with the 18 ps)

``signoff run ... --only slack,clocks`` on its final database (``/var/cache/lde-scratch/so5i``):
clocks pass (port skew 38.8 ps at SS), hold passes everywhere (worst +3.3 ps), func setup misses
by 9.2 ps at SS on 3 endpoints,
``u_fill_dist.fill_data[114]`` into ``u_shard6/fill_data[114]``; that path carries no buffer of
the ECO (two hold buffers of the flow, then the repeaters of the fill bus, 99.6 ps in the last
repeater's wire to the pin). The cause of its loss against the router's database was not traced.

The rule check's filter. Its 37 uncounted corner spacings in the first run of this section
included the 22 that sign-off found, because the filter left out every violation of a type that the
check had also found before the ECO. eco.tcl now leaves out only a violation found before with the
same type, nets and box. Replayed in tclsh on the reports of the second run (its 21 boxes after and
before the ECO), it counts 16 violations at rerouted nets: 11 with a held net, which the next
attempt would reroute, and 5 among rerouted nets alone (end-of-line keep-out and spacing on M3 at
``eco_clkpad_leaf_37_net``, corner spacings such as ``clknet_leaf_9__18920_`` against
``clknet_1_0_0__18920_``), which stop the ECO with FLW-938; the reports compared with themselves
count none. The ECO was not run again with the new filter. The held router reports 0 violations
where the check on the database finds these, so the held session's wiring still misses rules that
only the whole database shows; that is the ECO's open problem, and the engine's ECO is off by
default until it is solved.

One of the counted violations read in the DEFs of the second run: the corner spacing on M3 between
``_02097_`` (rerouted) and ``fill_data[201]`` (held) at (152.622, 212.045) um. The held net's wire
there is an M3 path ending at y = 212.031 um, width 18 nm, in ``eco_in.def``; ``eco_held.def`` holds
it as the rectangle (152.604, 208.656) to (152.622, 212.040) um, the same shape with the half-width
extension. So the shape was in the held session, and the router there placed ``_02097_``'s corner
18 nm by 8 nm from it: it keeps the spacing rules that it applies between its own nets, not corner
spacing, against special nets' shapes (as ``lde_engine_eco_3`` found on M2). Widening the held
shapes by the corner spacing, or holding the other nets in another form, is the next thing to try;
neither was run.
