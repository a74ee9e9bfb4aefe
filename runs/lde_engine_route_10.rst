lde_engine: tenth layout, on the error-count RTL
================================================

Runs: ``make engine-place`` and ``make engine-route NUM_CORES=8`` at commit 0f229e4 (the error
count of the order-error recovery) from synthesis, on the views of ``lde_shard_route_8``, then
``make engine-final ENGINE_SKIP_ECO=1`` (the router's database routed clean, so the ECO stage
passes it on; commit ebfd024 makes that the default). Full sign-off of the final database:
``signoff run signoff/lde_engine.toml -j 8 --record`` (``lde_engine_signoff_11``, excerpt
``lde_engine_signoff_11.txt``). Own checks: ``lde_engine_route_10_checks.txt``. Picture:
``lde_engine_6_final.png``.

Stages
------

==========================  ========  ==========================================================
Stage                       Time      Result read from the log
==========================  ========  ==========================================================
Synthesis to placement      8 min     as in ``lde_engine_route_9``
Clock tree, test-mode hold  9 min     shard pins padded to 618 to 638 ps at SS; spine target
                                      raised from 833 to 913 ps by the latest tenth of the leaf
                                      groups; spine registers' mean 929 ps (SS), 554 ps (FF);
                                      16 first stages (30 buffers) in the shift mode, no other
                                      crossing endpoint
Global route                21 min    no overflow; design repair 559 slew violations (736
                                      buffers); setup repair from -50.2 ps to +0.3 ps; design
                                      repair again 35 nets; hold repair 42 buffers, +10.1 ps
Detailed route (8 threads)  56 min    9,607 violations after pass 0, then 986, 506, 5, 0; peak
                                      13.7 GB
Final report and GDS        7 min
==========================  ========  ==========================================================

The clock tree builder copied unit 0's and unit 2's clock gates and one clock gate of the fill
distributor next to groups of their loads (``clone_1_*``), but not phase 0's clock mux, whose copy
on ``lde_engine_route_9`` took its select over an unbuffered net (869.7 ps of slew). The clock
insertion came out lower than on ``lde_engine_route_9``: a mean of 858.0 ps at the spine's
registers (1,042.2 ps before), shard pins at 555.6 to 601.7 ps (``make report-targets``).

A trial on ``lde_engine_route_9``'s placement folded the builder's copies back into their
originals in the tree's repair step (the copies' loads moved to the original's output, the copy
removed), in a build folder of its own. With every copy's subtree hung on the original's output,
the latest tenth of the leaf groups rose from 1,069 to 1,292 ps, the spine's registers' mean came
out at 1,276 ps, and the hold repair after the tree added 6,696 buffers. It was stopped at the
global route and not kept.

Full sign-off (``lde_engine_signoff_11``)
-----------------------------------------

``SIGNOFF FAIL lde_engine (not signed off): 25 passed; failed: levels; open: slack, clocks,
electrical``. routing, drc (609 of 3,042 windows, no judged marker), lvs, gatesim (24 of 24),
equiv, rtl, crossings, power (553.7 mW, of which the shards' 538.1 mW), ir (VDD 1.70%, VSS 1.51% at
the bump pads, with the shards' power), the function checks (bench 16 of 16, coverage, mutants)
and goals pass. levels failed because the shard's own sign-off run in the build folder predates
the RTL change: the shard's configuration reads the engine's RTL for its bench, so its recorded
inputs changed although the shard's netlist did not. The shard's full run is made again on the
same layout (``lde_shard_signoff_9``, ``signoff run signoff/lde_shard.toml -j 8 --record``:
SIGNOFF PASS, 28 passed, the figures of ``lde_shard_signoff_8``), and ``signoff run
signoff/lde_engine.toml --only levels`` in a folder of its own then passes levels.

==============  ============================================================================
Check           Result
==============  ============================================================================
slack           setup -58.3 ps at SS in the functional mode from ``scan_in[4]`` into
                ``u_fill_dist.skid_last``'s scan input (3 endpoints); output setup -15.2 ps at
                ``scan_out[0]`` from ``u_shard7/scan_out[0]``. Hold passes in every mode and
                corner (the worst +0.8 ps at FF, ``u_fill_dist.main_data[124]`` to
                ``west_data[124]``)
electrical      8 pins over the slew limit at SS, worst ``wire18747/A`` at 454.7 ps (320
                allowed); two shard ring inputs at 101.4 and 100.8 ps (100 allowed)
clocks          port skew 75.0 ps at SS and 52.2 ps at TT (47.15 allowed), the fill
                distributor's port registers early (``u_fill_dist.main_data[102]`` at 815.1 ps
                against a mean of 890.2 ps); clock-pin slew passes
==============  ============================================================================

The scan misses and six of the eight slew pins have one cause. The scan ports stand on the north
edge over the middle channel, as the floorplan plans, and their chains begin at the fill
distributor's port registers at the west end of the spine (``u_fill_dist.skid_last`` at x = 36
um for ``scan_in[4]``) and end on ``u_shard7``'s pins. The flow's repair buffered these nets along
their Steiner trees, which run along the north edge over the top row of shards, where no
repeater can stand. The router kept those pieces on M6 and M7 (``net24254``: 188 um on M6 at y =
387 um and 71 um on M7), and a BUFx16f at one end gives 423 ps of slew at the other
(``wire18755/A``), which takes 240 ps more through the next repeater. ``scan_out[0]``'s net runs
from ``u_shard7``'s pin up the channel east of it and back west over ``u_shard7``. The tree builder
and the port registers' balance put the fill distributor's port groups at 915 to 972 ps against
a mean of 931 ps on the placement's estimate, and the routed wire took them 60 ps earlier than
the mean moved.

ECO trial: port groups on the extracted wire
--------------------------------------------

``make engine-eco ENGINE_ECO_STEPS=portclocks ECO_CORES=4`` with the ECO's folder and output in a
folder of their own, on the router's database of this layout. On the extracted wire the step
moved the two fill-distributor gates' port registers from 815.1..876.0 and 839.7..849.6 ps to
876.7..915.2 and 877.1..904.2 ps against a mean of about 895 ps (slow), within the limit, with 88
new pads and 95 nets to reroute. The held session's five attempts each left one to eleven
violations at the rerouted nets: M2 shorts between held nets and the fill distributor's clock
leaves in the first two, then corner spacings on M2 and M3 between the new pad nets and held
signal nets, which moved to the next spot as each box was kept out. No database was written, so
the step stays off (``lde_shard_eco_4`` gives the router's cause).

Trial: the scan ports' nets down the middle channel
---------------------------------------------------

``flow/lde_engine/scan_wires.tcl`` (``ENGINE_SCAN_WIRES=1``, commit d016470) strips the buffers of
the 16 scan port nets before the tree and places repeaters every 80 um along the path that the
floorplan gives them: from the port down the middle channel to the spine and along it to the
chain's register or the shard pin (524 to 572 um for ``scan_in``, about 402 um for ``scan_out``,
96 repeaters). Runs in a build folder of their own from this layout's synthesis, 6 threads.

==========================================  ====================================================
Try                                         Result
==========================================  ====================================================
BUFx4 repeaters, repeaters and nets held    clock tree: ``scan_out[4]`` -215 ps on the
                                            placement's estimate; global route: -142.3 ps after
                                            repair (15 endpoints). Stopped there
BUFx8 repeaters held, nets left to the      clock tree: -114.3 ps; global route: setup repair
repairs                                     ended at -41.5 ps at ``scan_out[4]`` (3 endpoints),
                                            hold +10.0 ps, no overflow; detailed route 80 min,
                                            9,685 violations after pass 0, then 929, 461, 9, 1,
                                            1, 0. Partial sign-off (``--only
                                            slack,clocks,electrical``): electrical passes, no pin
                                            over the slew limit; setup -65.3 ps at ``scan_in[4]``
                                            into ``u_fill_dist.skid_last``'s scan input (9
                                            endpoints) and output setup -79.7 ps at
                                            ``scan_out[4]`` (2 endpoints); port skew 74.0 ps at SS, as on
                                            this layout
==========================================  ====================================================

So the channel path mends the slew but not the scan ports' setup. The paths are long by their
ends' places, not by their buffering: ``u_shard7``'s view gives 649.8 ps from its clock pin to
``scan_out[4]`` at SS, which leaves about 280 ps for some 400 um to the port, and the chains begin
at the fill distributor's port registers at the west end of the spine, 520 to 570 um from
``scan_in``. Ending the chains on a shard nearer the port, or starting them at a register near
the middle channel, would shorten both; neither is tried. The option stays off by default.

Own checks (``lde_engine_route_10_checks.txt``): SLVT 9.85% of the engine's own cells (9.77% as
built), hold buffers 5.70% (3.86%), flops behind clock gates 99.27%, floorplan targets met, 4,729
of 4,729 scan cells clocked in shift.

Not run on this layout: the flat timing, the shift simulation and the power reports.
