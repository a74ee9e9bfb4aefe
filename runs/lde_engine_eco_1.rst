lde_engine: an ECO on the routed database of lde_engine_route_5
===============================================================

Runs: copies of ``5_route.odb``, ``5_route.sdc``, ``6_final.odb`` and ``6_final.sdc`` of
``lde_engine_route_5``, with the shard views and GDS of ``lde_shard_route_5`` that it was built
with, in a build folder of our own. The route's database was placed there as
``5_route_unpatched.odb``, as the route stage now leaves it. The stage keys from synthesis to the
route were stamped from this checkout and marked done by hand, because the database was built at
71227ad and not from it. Attempts A and B ran ``make engine-eco NUM_CORES=4``, attempts C to E
``make engine-eco-stage ENGINE_SKIP_ECO=0 NUM_CORES=4``, every one at 4 threads beside other
layout runs. The ECO is the shard's (``flow/common/eco.tcl``, ``eco_route.tcl``, ``eco_check.tcl``
and ``scripts/eco_def.py``), now shared by both levels with the level as a parameter.

What the ECO found
------------------

On its own extraction of the routed wire and the flow's constraints, the ECO read 24 pins over
their slew limit at the slow corner, on 10 nets. Ten are the shards' fill inputs in ``u_shard5``
and ``u_shard6``, against the 100 ps of their Liberty views. The rest are spine pins against
320 ps::

  eco: slew scan_mode_phase_buffer/A              320.00  447.85 -127.85 (VIOLATED)
  eco: slew u_shard6/fill_data[177]               100.00  166.51  -66.51 (VIOLATED)
  eco: slew u_shard5/fill_data[177]               100.00  164.01  -64.01 (VIOLATED)
  eco: slew _34402_/A                             320.00  366.55  -46.55 (VIOLATED)
  ...
  eco: slew wire12061/A                           320.00  325.36   -5.36 (VIOLATED)

Setup missed by 62.0 ps at the slow corner at ``u_fill_dist.s_axis_tready`` (TNS -2,740 ps), and
hold by 7.5 ps at the fast corner at ``u_shard1/fill_data[117]``, where the flow's constraints add
hold uncertainty at the shard clock pins. The worst hold at the slow corner was +13.3 ps.

The repairs, before any routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slew (``repair_design`` with every other net held)
     - 9 of the 10 nets repaired, 14 buffers (``RSZ-0038``)
   * - setup (3 passes, attempts A and B only)
     - 122 endpoints, 1,114 cells resized (297 up, 817 to another threshold voltage), 1 buffer,
       and ``RSZ-0062 Unable to repair all setup violations``. Worst hold unchanged (+13.27 ps slow,
       -7.52 ps fast).
   * - hold (margin 10 ps)
     - 355 endpoints, 419 new hold buffers in the database (the resizer's own line reads 158)
   * - cells changed
     - B: 1,251 cells, 1,909 nets rerouted. C to E: 433 new cells (none moved or resized), 854 nets
   * - clock buffers
     - 613 ``clkbuf_*`` cells held; none changed (the ECO stops with FLW-937 otherwise)

Routing of the changed nets
---------------------------

The routing session held every other net as fixed wiring and did not rework the engine: the new
wiring was 11,756 um for 1,909 nets (attempt B) and 7,256 um for 854 nets (attempt C), against
the whole design's route of 129 minutes. Its passes 0 and 1 still took 11 to 13 minutes each,
because the router works through every window of the engine in them, whatever the number of nets.
The shard's held session took 75 s a pass for an area a tenth of the engine's.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets
     - Pin access
     - Violations after passes 0 to 5
     - Time and memory
   * - B (slew, setup, hold)
     - 1,909
     - 2.0 min
     - 521, 65, 76, 21, 20, 20 (19 shorts on M2, one on M3)
     - 11.4 and 12.6 min for passes 0 and 1, 8.1 GB peak to pass 5; pass 6 stopped at 19 GB
   * - C (slew, hold)
     - 854
     - 1.5 min
     - 252, 40, 34, 21, 21 (21 shorts on M2)
     - pass 5 reached 26 GB and was ended by hand to keep memory for the layout runs beside it, 31 min in all
   * - D (the same, ``-droute_end_iter 5``)
     - 854
     - 1.5 min
     - 252, 40, 34, 21, 21
     - pass 5 stopped at 11.9 GB by our own watch, 24 min in all
   * - E, first try (``-droute_end_iter 4``)
     - 854
     - 1.3 min
     - 252, 40, 34, 21, 21
     - 9.2 and 10.1 min for passes 0 and 1, 22 min in all, 6.9 GB peak
   * - E, second try (with the 21 held nets)
     - 875
     - 1.6 min
     - 278, 27, 21, 1, 1 (one short on M2)
     - 8.1 and 9.3 min for passes 0 and 1, 20 min in all, 7.0 GB peak

The router's kind of pass changes once violations stop falling (``3rd guides tiles iteration``,
then ``stubborn tiles``), and the stubborn pass widens its windows until memory runs away. It came
as pass 6 in attempt B and pass 5 in C. ``-droute_end_iter 5`` still started pass 5, so the route
now stops after pass 4 (``ECO_ROUTE_ITERATIONS``). The router's report of what is left is then read
like the rule check's: held nets at a violation are added to the nets to reroute (FLW-947) and the
next attempt starts over, and a violation of rerouted nets alone stops the ECO (FLW-938).

The rule check on the database (``eco_check.tcl``) cannot take each rerouted net's box on the
engine. In a scratch session on the route's database, ``drt::check_drc`` took 5 to 7 s for a
10 x 10 um box, 6 to 15 s for 22 x 22 um, and 6 minutes and 20 GB for 200 x 50 um, and the fill
bus nets span up to 118 um. The check now takes the 20 um tiles that the new wiring passes through,
each widened by 1 um.

Each of the 21 shorts that stood after pass 4 lies between a new hold buffer's net and a held
net, on M2 in the spine (y from 177 to 211 um), over about 0.04 um::

  eco: violation at a rerouted net: Short net:_05731_ net:net23693 (389.3350, 238.6260) - (389.3990, 238.6440) on Layer M2
  eco: violation at a rerouted net: Short net:fill_data\[194\] net:net23724 (105.8710, 206.3160) - (105.9080, 206.3340) on Layer M2
  [ERROR FLW-0947] eco: held nets at violations; they are listed in .../eco_retry_nets.txt

The 21 held nets, two of them leaf clock nets of the engine's tree (``clknet_leaf_13__18920_``
and its clone), were added to the nets to reroute and the second try started from the routed
database.

The second try left one short, between ``fill_data[194]`` (rerouted since the first try) and the
held net ``u_fill_dist.west_data[199]``::

  eco: violation at a rerouted net: Short net:u_fill_dist.west_data\[199\] net:fill_data\[194\] (101.6230, 206.4960) - (101.6600, 206.5140) on Layer M2

The third try, with that net added (876 nets), routed with no violation after pass 3 (280, 25,
20, 0) in 20 minutes at 7.0 GB. The rule check then took 64 tiles, about 2.5 s each, and its
session was ended after 40 of them by a guard that stops the ECO when less than 6 GB of memory is free beside the layout runs (``FLW-0940 ... child killed: software termination
signal``), while the ECO's own session was still holding the engine beside it. So no try wrote a
database. The 40 reports hold 204 violations, 11 of them naming a new buffer's net; they were not
sorted into held and rerouted nets, and the ones of held nets alone were there before the ECO
(``lde_shard_eco_3`` found the same on the shard).

Results
-------

The figures after the repairs are the resizer's own, on the extraction for unchanged nets and a
placement estimate for new ones. No try has yet written a database, so there is no extraction of
the ECO's wiring. The largest process of the run through the third try was 7.2 GB (``/usr/bin/time``).

.. list-table::
   :header-rows: 1

   * - Check (flow constraints)
     - Before the ECO
     - After the repairs, estimated
   * - Slew, slow corner
     - 24 pins on 10 nets, worst ``scan_mode_phase_buffer/A`` 447.9 ps (320 allowed) and
       ``u_shard6/fill_data[177]`` 166.5 ps (100 allowed)
     - 9 of the 10 nets repaired by ``repair_design``; not measured after
   * - Worst setup, slow and fast
     - -62.03 ps (``s_axis_tready``), +119.98 ps
     - unchanged by the slew and hold steps, not measured after
   * - Worst hold, slow and fast
     - +13.27 ps, -7.52 ps (``u_shard1/fill_data[117]``)
     - +10.01 ps at the end of the hold repair
   * - Changed cells and nets
     - none
     - 433 new cells (14 slew buffers, 419 hold buffers), 854 nets, then 875 and 876 with the held
       nets that the router's report named

Not done
--------

- The setup step is left out of the default steps. Its three passes gave 1,114 resized cells,
  still missed, and were not routed to the end.
- The held nets go to the router without their non-default rules (240 clock nets of the engine
  carry one), as at the shard.
- The rule check in tiles did not finish (40 of 64 tiles), so no ECO database of the engine was
  written, and the timing and slew after the ECO were not extracted. The check should run after the
  ECO's own session has written its database and left, so that the two do not hold the engine at
  once.
- The final stage, the GDS and sign-off (``--only electrical,slack``) were not run, so
  ``ENGINE_SKIP_ECO`` stays 1.
- Each try of the route costs about 20 minutes on the engine, most of it in passes 0 and 1 over
  every window, and the shorts at new hold buffers needed two retries. Keeping new cells away from
  sites under held M2 wiring was not tried.
- The hold step added 419 buffers for a 7.5 ps miss, because the flow's 10 ps margin and the extra
  hold uncertainty at the shard pins cover 355 endpoints. Their share of the engine's cell area was
  not measured.
- Antennas are not checked by the ECO.
