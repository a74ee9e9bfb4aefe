lde_shard: corner spacing between the ECO's new wiring and the held nets
=========================================================================

Runs: the shard's ECO (``make shard-eco SHARD_ECO_STEPS=hold``, 3 or 4 threads, in a build folder
of its own) on the router's database of ``lde_shard_route_8``, at the flow's hold margin (2
buffers, 4 nets rerouted) and at 13 ps (34 buffers, 68 to 76 nets), and standalone routing
sessions on its held DEFs. Nothing here reached sign-off or the engine.

The engine's ECO of ``lde_engine_eco_5`` left 22 corner spacings (M2 and M3, 20 nm) between
rerouted and held nets, which sign-off's routing and drc checks failed. The same miss shows on the
shard. At the flow's margin the router reported no violation, and the ECO's rule check found::

    eco: violation at a rerouted net: Corner Spacing net:net7171 net:net12057 (91.2060, 88.1570) - (91.2240, 88.1590) on Layer M3

a new via's enclosure 18 nm by 2 nm from that of a via of the held net ``net7171``.

Cause
-----

The held nets reach the routing session as special nets with fixed shapes (``scripts/eco_def.py``).
The router's own rule check (``drt::check_drc``) on that session's output finds nothing in that
box. With ``net7171`` alone moved back among the ordinary nets, its wiring marked FIXED, the same
check reports the corner spacing. So this router does not apply the LEF58 corner spacing rule
between a special net's shape and its own wiring, and it routes to the other rules there.

What was tried
--------------

==============================================  ========  ======================================
Try                                             Nets      Corner spacings at rerouted nets, by
                                                          attempt
==============================================  ========  ======================================
Scripts as they were                            4         1
Retry loop: held nets at a violation rerouted   70 to 76  2 router shorts, 6, 4; stopped, since
in full                                                   each attempt met the rule at the next
                                                          held nets
Held nets near the change as ordinary nets      4         DRT-1231 at a held scan enable, 13 GB;
with FIXED wiring (2,927 nets)                            the router routes such nets again
All held nets as ordinary FIXED nets            4         pin access still running after 10 min;
                                                          stopped
Keep-outs at every held corner                  none      not run: the corner spacing (20 nm)
                                                          exceeds the parallel spacing (18 nm),
                                                          so a keep-out there also closes the
                                                          next track beside each line end
Keep-outs at the rule check's violations        4         0 (standalone session)
(committed)                                     70        6, 1, 1, then 3 router violations
                                                          against the keep-outs (FLW-938)
==============================================  ========  ======================================

The committed change turns each violation that the rule check finds at the new wiring into a
routing blockage on its layer, 1 nm wider than the violation's box, in the next attempt's held
DEF; held nets at the router's own violations are still rerouted in full. On the 70 nets one spot
moved up a track at each attempt (``_00659_``, a new hold buffer's net, against held ``_00551_``)
until the router could not pass the three boxes there.

Open
----

The ECO does not yet route a change of 70 nets clean, and the root cause lies in the router, which
the scripts cannot change. Keep-outs the size of the corner spacing, or a full reroute of the held
net where a box was kept out once, are the next tries; neither was run. The held session's global
route still does not count the held wiring (0.01% use). The engine's default ECO takes only the
moves step, whose two nets routed clean (``lde_engine_route_9``).
