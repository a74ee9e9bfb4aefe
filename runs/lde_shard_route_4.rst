lde_shard: M5 straps at 2.7 um, and the routed-database ECO with hold repair
===========================================================================

Run: ``make shard-route NUM_CORES=8`` from synthesis on a fresh build folder, then ``make
shard-final NUM_CORES=8``, whose ECO stage (``flow/lde_shard/eco.tcl``) was still in its detailed
route when the session's runs were stopped. Beside it ran the engine's trials of
``lde_engine_grt_1``.

Why: the VDD drop of the shard missed its 0.4% share in three layouts with different spreading
of the clock buffers (0.435%, 0.457% and 0.464%), always at a strong clock buffer on a rail
segment between via stacks 5.4 um apart. The drop lies in the M1 and M2 rails, so the M5 straps
now stand at half that pitch and every rail reaches a stack every 2.7 um on each supply. The
clock-rail step reads the pitch from the grid (``clock_rails: VDD via stacks 2.70 um apart``) and
moved two BUFx12 of the ungated tree.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Synthesis
     - 3 min
     - 47,006 cells, as in ``lde_shard_route_3``
   * - Clock tree
     - 9 min
     - setup +6.3 ps, hold +9.9 ps (estimate), 475 hold buffers
   * - Global route
     - 11 min
     - no overflow (M2 29.2%, M3 28.7%, M4 18.0%, M5 8.3%, M6 12.0%); clock slack +6.2 ps
   * - Detailed route
     - 141 min, beside the engine's runs
     - 18,439 violations after pass 0, then 2,690, 1,996, 91, 9, 9 and 0
   * - ECO, repairs
     - 4 min after extraction
     - 1 net over the slew limit (``u_ctrl.issue_value``); 290 fast-corner endpoints under the
       10 ps hold margin on the routed parasitics, 258 hold buffers
   * - ECO, detailed route
     - stopped after 60 min
     - DRT-1231 twice, on scan-enable pins; the script then removed the wires of those two
       scan-enable nets and the router worked through 5,004 and 4,294 violations in its first
       two passes

The ECO's hold margin is the same as the global route's, and its repair shows why it is needed:
290 endpoints sat under 10 ps on the routed wire (six of them below zero in
``lde_shard_signoff_3``). Its routing did not converge in the time left. This record first read the stops as pins
blocked by new hold buffers on large scan-enable nets; ``lde_shard_eco_1`` found that reading
wrong (the nets have 53 and 54 pins in under 9 um, and no new cell stands near either pin) and
sets the ECO aside for this layout.

Sign-off of the routed database before the ECO
----------------------------------------------

To judge the grid without waiting for the ECO, the final stage ran on ``5_route_unpatched.odb`` in
a folder of its own, and ``signoff run signoff/lde_shard.toml --only ir,slack,clocks,electrical
--out build/signoff/lde_shard_route4_unpatched`` read it.

What it read (tool lines shortened):

::

  OPEN  slack        51 of 54 items passed
        fail hold/func/FF: -0.000648 ns (at least 0), u_page_buf.read_data[5][116]$_DFFE_PP_/QN
             to u_page_buf.dot_row[116]$_DFFE_PP_/D; 3 of 21191 endpoints miss
  OPEN  electrical   16 of 19 items passed
        fail slew/func/SS: 1 pins over; worst _80030_/ENA 0.3319 ns (at most 0.32)
  OPEN  clocks       13 of 15 items passed
        fail port_skew/func/SS/clk: 0.065069 ns (at most 0.04715),
             u_page_buf.read_data[5][60]$_DFFE_PP_/CLK at 0.2745, mean 0.3396; 10 of 859 over
        fail port_skew/func/TT/clk: 0.049586 ns (at most 0.04715); 4 of 859 over

Setup passes in every mode. Hold misses by less than a picosecond at three endpoints before the
ECO, which the ECO's repair covers with its margin. The port-register skew now fails on the early
side, at SRAM read-data registers, where ``lde_shard_signoff_3`` failed on the late side at the
command registers; its cause has not been read yet.

A step that gave late port registers a tap buffer from an earlier net of the tree was tried on
the global route's database in a scratch session and not taken: each clock gate that it moved
took its whole subtree along and moved the mean by up to 8 ps, and the trial parasitics of the
touched nets differed from those of the rest.

The ``ir`` check of this run had not ended (its gate-level simulation for the activity was still
compiling) when the session's runs were stopped, so the 2.7 um straps are not yet judged.
