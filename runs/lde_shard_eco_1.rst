lde_shard: the ECO on the routed database of lde_shard_route_4, and why it was set aside
=======================================================================================

Run: ``make shard-eco-stage NUM_CORES=8`` on ``5_route_unpatched.odb`` of ``lde_shard_route_4``,
three times, beside the engine's global and detailed route (``lde_engine_route_2``). The
repairs were the same each time: one net over the slew limit (``u_ctrl.issue_value``, repaired by
resizing ``_78703_``) and 290 fast-corner endpoints under the 10 ps hold margin on the extracted
routed parasitics, mended with 258 hold buffers; 516 nets lost their wires.

What changed in the ECO script (``flow/lde_shard/eco.tcl``, ``mk/eco.mk``)
------------------------------------------------------------------------

- The new and resized cells are legalized, with every unchanged cell locked. The earlier run
  had routed the hold buffers where the repair's estimate left them, off the rows: the log of
  ``lde_shard_route_4`` shows ``hold10405`` at y = 76.009 um, half a row off. The clock-rail step
  that follows locked them there, since it locks every cell that it did not move.
- A stop on DRT-1231 no longer goes on routing in the same session. The script lists the net of
  the pin and stops (FLW-947); the make recipe starts the ECO again from the routed database with
  that net's wire removed from the start, up to five times.

What the runs read
------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted in full at the start
     - What the router did
   * - Legalized, same session retry (stopped by hand)
     - none
     - DRT-1231 at ``u_value_array.pair_memory[4][14]/SE`` at 20% of pass 0, the same pin as in
       ``lde_shard_route_4`` before the buffers were legalized
   * - 1
     - ``net7073``, ``net7246`` (the two nets that stopped the router in ``lde_shard_route_4``)
     - pass 0: 1,649 violations (29 min); pass 1: 817 (30 min); then DRT-1231 in pass 2 at
       ``u_dot_array.out_sum[14]/SE`` (``net7141``)
   * - 2
     - the three nets
     - stopped by hand at the start of pass 0, see below

The nets behind the stops are small: ``net7073`` has 53 pins within 6.9 x 8.2 um and ``net7246``
54 pins within 7.7 x 8.6 um (read from the database). Neither lies near a new cell: no new or
moved cell of the ECO stands within 4 um of either flop (the ECO log's cell positions against the
database). So the earlier record's reading, that the pins were blocked by new hold buffers and
that the nets spread over the shard, was wrong. Every stop so far is at the scan-enable pin of an
SDFHx1 whose net the ECO did not touch: the router met it when it ripped up a net near a
violation in a later pass, so the list of such pins cannot be known ahead, and each attempt costs
about 40 minutes before the stop. The first pass of the routing of 516 nets took 29 minutes, close
to a quarter of the full detailed route of 141 minutes.

Decision for this layout: the final stage reads the router's database unchanged
(``make shard-final SHARD_SKIP_ECO=1``), and the misses that the ECO was to mend stay listed
(hold -0.65 ps at three FF endpoints, one slew pin at 331.9 ps; ``lde_shard_signoff_4``). For the
next layout the flow should reach the routed wire with its own margins, so that no ECO is needed:
a larger hold margin at the global route than its 10 ps, and a larger slew margin than 15 ps on
nets that drive clock-gate enables. The cause of the missing access points is not known; the
flop's neighbours in the row are the same in the router's own database (``5_2_route.odb``) and in
the ECO's after the filler cells are removed, so the existing wires of other nets are the one
difference left, and that was not tested.

Sign-off of the final stage on the router's database
----------------------------------------------------

``signoff run signoff/lde_shard.toml -j 6 --record`` on that final (``lde_shard_signoff_4``,
excerpt in ``lde_shard_signoff_4.txt``, 74 minutes beside the engine's detailed route):

::

  PASS  ir           drop/VDD 0.22286 % (at most 0.4), 1.56 mV at place5978 (40.77, 47.25)
                     drop/VSS 0.21743 % (at most 0.4), 1.52 mV at clkbuf_leaf_22__43187_ (99.9, 35.64)
  OPEN  slack        hold/func/FF -0.000648 ns, 3 of 21191 endpoints; setup/func/SS +0.023616 ns
  OPEN  clocks       port_skew/func/SS/clk 0.065069 ns (at most 0.04715), 10 of 859 port registers over
  OPEN  electrical   slew/func/SS 1 pins over; worst _80030_/ENA 0.3319 ns (at most 0.32)
  SIGNOFF FAIL lde_shard (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical

The 2.7 um straps of ``lde_shard_route_4`` closed the drop: VDD fell from 0.464% to 0.223% and
VSS from 0.368% to 0.217%. The one failure is the pending row for the old VDD miss, which the
tool asks to remove, and it has been removed. The port-register skew is early at two kinds of
register. The last flop of each scan chain drives ``scan_out`` and so counts as a port register,
and ``u_page_buf.read_data[5][60]`` (``scan_out[6]``) is clocked 65 ps before the mean. Three
clock gates take their enables straight from ports (``ring_in_valid``, ``cmd_valid`` and
``prob_valid``) and sit ahead of their registers in the tree, 66 to 70 ps before the mean by our
own reading of the arrivals. Both need a rebuild: enables registered in the RTL, as was done for
the fill buffer, and chain ends chosen among registers near the mean.

The project's own checks on the same final: ``make check-floorplan-shard`` (utilization 54.4%,
chains of 1,271 and 1,272 flops, all targets met), ``make check-shift-clocks-shard``, ``make
report-targets-shard`` (SLVT 11.45%, hold buffers 2.39% of cell area, 97.7% of flops gated,
insertion 223.4 to 350.3 ps at SS) and ``make scan-sim-shard`` (every chain passes in Icarus and
Verilator) all passed.
