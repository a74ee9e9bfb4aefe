lde_engine: clock tree balanced to the routed shard
====================================================

Runs: ``make engine-cts NUM_CORES=6`` at commits 02ead53 to 8310243, on the shard's views written
from its routed database (``lde_shard_route_1``: mean register insertion 326 ps at SS, 202 ps at
FF). Each attempt below was read at the end of the clock-tree step, from the lines that
``flow/lde_engine/cts_repair.tcl`` prints and its worst paths; the last is the database that the
engine's route starts from. Arrivals are at SS, midway between early and late as the port budgets
take them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was read
     - What changed next
   * - Stock tree on the shard views from placement
     - spine registers 1,230 ps deep behind chains of up to 39 delay buffers; WNS -5.4 ns: the view
       from placement carried a 1,772 ps clock-tree path and a 458 fF clock pin
     - views from the shard's tree, then from its route
   * - Stock tree on the routed views
     - spine registers at 1,230 ps against shard pins at 750 ps: the builder counted each pin with
       the view's largest insertion (400 ps), not the mean
     - shard gates taken off the tree and rebuilt after it
   * - Shard branches rebuilt, phase muxes on the tree
     - shards 1 to 3 and 5 to 7 at 1,120 to 1,525 ps, 700 ps after shards 0 and 4: the builder
       delayed the muxes' inputs to the spine's depth
     - muxes of phases 1 to 3 off the tree, fed beside phase 0's after it
   * - ``-no_insertion_delay``
     - gated subtrees 350 ps after the ungated registers (fill data registers at 1,268 ps)
     - back to the stock builder
   * - Root gates beside the mux
     - shard gates' enables missed setup by 720 ps: the gates were clocked 450 ps ahead of the
       registers that launch their enables
     - gates moved to the end of their branch, beside the shard pin; enable registers clocked
       earlier from the ungated tree
   * - Last (8310243)
     - shard pins 569 to 587 ps after 5 to 10 pad buffers; spine registers' mean 938 ps (558 ps at
       FF) against a target of 899; fill distributor's gate padded from 755 to 888 ps; lockup clocks
       repeated; after repair WNS -325 ps, hold +10 ps; 930 buffers and 3,650 hold buffers
       inserted; 6 min 23 s
     - route (``lde_engine_route_1``)

Worst setup endpoints after the last attempt (placement parasitics): a scan input in the fill
distributor (-399 ps, a hop between gated groups; false in the functional sign-off mode), a clock
gate's enable inside the fill distributor (-266 ps), the unit enables ``u_seq.unit_clk_en`` (-216
ps, their registers now clocked 280 ps early), the fill distributor's ``s_axis_tready`` and skid
control (-190 to -137 ps) and the fill data registers (-44 ps). The cause common to all is the
spread of the spine's own registers: ``make report-targets`` on this database reads their
insertion from 442 to 831 ps (no derate), 389 ps of skew, most of it between the gated subtrees of
the fill distributor, the softmax and the output unit.

``make report-targets`` on this database, with the routed shard: SLVT 12.1% of the engine's own
cells and 14.8% of the engine as built, hold buffers 6.4% of the engine's own cell area and 3.5% as
built, 99.3% of the flops as built behind a clock gate.
