lde_engine: clock latency by segment on lde_engine_route_4
==========================================================

Run: ``make clock-segments`` (commit 270e50f, again with 76657fb and the same figures) on copies of
the routed engine of ``lde_engine_route_4`` and of the routed shard of ``lde_shard_route_5``
beneath it, each with the final report's extraction (``6_final.spef``; the engine's differs from
the one that sign-off read in ``lde_engine_signoff_4`` only in its date line), and with the shard
views that the engine was built on. One OpenROAD session for each level and corner, the shard
first. Arrivals are nominal, without derate, from the ``clk`` edge. The shard's tree is timed in
its own database from an ideal edge at its clock pin, as its view assumes, so every figure that
adds it to the engine is an estimate resting on the shard's abstract.

We wanted to know where the spine's 894.5 ps of mean latency at SS goes before writing a budget
for it, because every port budget and every spine-to-shard path pays 5% of it to on-chip
variation.

Segments
--------

.. list-table::
   :header-rows: 1

   * - Segment
     - SS mean (min to max), ps
     - FF mean (min to max), ps
   * - ``clk`` port to test mux output (4 repeaters)
     - 177.0 (phase 3: 203.2)
     - 117.1 (phase 3: 128.2)
   * - Test mux to shard root gate (11 to 16 buffers)
     - 406.0 (380.7 to 442.8)
     - 244.7 (221.3 to 269.4)
   * - of which the flow's pads
     - 271.1 (154.1 to 372.8)
     - 157.3 (89.7 to 215.9)
   * - Shard root gate (ICGx4)
     - 45.9
     - 21.7
   * - Root gate to shard clock pin
     - 1.4
     - 1.4
   * - Shard clock pins
     - 637.4 (608.3 to 667.2)
     - 387.9 (372.6 to 409.6)
   * - Shard tree, clock pin to registers (estimate)
     - 294.1 (256.7 to 377.7)
     - 177.1 (149.9 to 227.9)
   * - Shard registers (estimate)
     - 931.5 (865.0 to 1,044.9)
     - 565.0 (522.5 to 637.5)
   * - Test mux to spine registers
     - 717.5 (428.9 to 902.0)
     - 431.5 (271.2 to 499.9)
   * - of which the flow's pads, and the tree builder's delay buffers
     - 124.4 and 186.8
     - 70.4 and 111.4
   * - Spine registers (4,402 flops and latches)
     - 894.5 (605.9 to 1,079.0)
     - 548.6 (388.3 to 617.0)

The shard views give the shard a mean insertion of 287.2 ps at SS and 173.7 ps at FF, against
294.1 and 177.1 ps measured here, so the shard's registers read 924.6 ps at SS through the view.
The ``clk`` port itself reads 0.0 ps in these sessions, so the first segment starts at the pin.

Lines from the SS reports:

::

    SEGMENT lde_engine spine_tree_unpadded from mux_out to registers count 4402 mean 406.3 min 188.1 max 578.9
    DEPTH lde_engine gates 0 registers 451 unpadded_mean 213.6 unpadded_max 362.7
    DEPTH lde_engine gates 1 registers 1956 unpadded_mean 390.7 unpadded_max 426.8
    DEPTH lde_engine gates 2 registers 1995 unpadded_mean 465.2 unpadded_max 578.9
    BRANCH lde_engine u_shard2 ... buffers 11 distance_um 425 padding 154.1 ... mux_out 177.4 gate_clk 561.0
    SEGMENT lde_shard tree_to_gates from clk_port to gate_clk count 101 mean 202.1 min 115.6 max 297.4
    SEGMENT lde_shard shard_tree_unpadded from clk_port to registers count 10171 mean 250.9 min 143.4 max 295.7

What it shows
-------------

The spine's own tree is the largest segment. Its registers take 29 cells of clock path on average
(19 to 35), and without the flow's pads and the tree builder's delay buffers they would spread
from 188.1 to 578.9 ps after the mux. The tree balances to the deepest of them: the fill
distributor's registers at the west end, behind a unit's root gate and a second, synthesized
gate. A path listing of one of them (``u_fill_dist.fill_data[5]``), printed for this record by a
scratch script that was not kept, shows why. The clock runs from the mux at x = 478 um west to
x = 241 um, back east to the unit's root gate at x = 383 um near the spine centre, and then west
again to the second gate at x = 93 um and its registers at x = 23 um, about 740 um of route for
455 um of distance:

::

      177.0 AO22x2_ASAP7_75t_SL  u_clock_ctrl.g_phase\[0\].u_mux.u_mux (478,215)
      407.7 BUFx8_ASAP7_75t_SL   clkbuf_1_0_2_clk_core (241,214)
      514.3 ICGx4_ASAP7_75t_R    u_clock_ctrl.g_unit\[0\].u_gate.u_icg (383,228)
      728.2 ICGx1_ASAP7_75t_R    clone_1__35268_ (93,194)
      853.4 BUFx12_ASAP7_75t_L   clkbuf_leaf_1_clonenet_1__18894_ (23,182)

Registers behind one gate need at most 426.8 ps, 152 ps less than the deepest path behind two,
and every other register of the spine is delayed to match that path.

The shard branches come next. Their repeaters alone take 36 to 230 ps (0.54 to 0.59 ps/um over
the branches of 228 to 425 um), and 154 to 373 ps of pads then lift every pin to the spine's target
less the shard's insertion. The test muxes sit 91 um east of the ``clk`` port and 174 um below it,
so the port's trunk runs about 265 um before the mux drives its loads (177.0 ps).

The shard's tree is two trees in series: 202.1 ps on average from its clock pin to the inputs of
its 101 clock gates, the gate, and 94.6 ps below it. The tree builder's delay buffers add 43.2 ps
on average to bring every register to the deepest path (295.7 ps without them).

The budget that follows is in the specification (Thrift-LDE specification, Clocks and modes): 655
ps at SS at both register sets, built from 120 ps to the mux output, 180 ps to the farthest shard's
root gate, 50 ps in the gate, 5 ps to the pin and the shard's present 300 ps, and 535 ps from the
mux to the spine's registers.

Check and what was not done
---------------------------

The script fails when a boundary is missing. On the placed engine of the same run
(``3_place.odb``, no clock tree) it stopped with::

    [ERROR FLW-0971] clock_segments: no register of lde_engine has a clock buffer above it: the database has no clock tree

Not done: no tree has been built to the budget, so no figure here shows it met; the later layouts
(``lde_engine_route_5``, ``lde_shard_route_6``) were not measured; both corners read the same
extraction, since ASAP7 has one set of rules; the shard tree's figures take an ideal edge at the
shard's clock pin, not the slew that the engine's branch delivers; the shift modes' trees and the
phase hops' hold were not measured.
