lde_engine: rebuilt to GDS on the routed shard's views
====================================================

Runs: ``make engine-grt`` and ``make engine-route`` at 6 threads, then ``make engine-final`` at
8, on views of the routed shard (``lde_shard_route_4``, final stage on the router's database).
The views were first written to a folder of their own from that database with sign-off's
extraction beside it, so the engine could start while the shard's final stage ran. The views
that ``make shard-views`` then wrote from the shard's own final stage are byte for byte the same
(slow, fast and typical Liberty, and the LEF), so this layout stands on the shard's final views.
The detailed route ran beside the shard's ECO attempts and its sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result read from the log
   * - Synthesis to placement
     - 15 min
     - 26,877 cells after the global route's repair
   * - Clock tree
     - 10 min
     - shard pins at 574 to 596 ps (slow) after 8 to 12 pad buffers; spine registers' mean
       865 ps, shard insertion 284 ps; setup -216.4 ps before repair, -20.9 ps after, hold
       +9.96 ps with 2,522 hold buffers
   * - Global route
     - 13 min
     - no overflow (M2 18.9%, M3 6.9%, M4 16.3%, M5 6.9%, M6 14.5%, M7 1.2%); setup -3.1 ps
       at ``u_shard5/fill_data[187]`` after repair, 18 endpoints
   * - Detailed route
     - 133 min
     - 8,569 violations after pass 0, then 1,262, 777, 6, 1, 1 and 0
   * - Final stage and GDS
     - 16 min
     - the final report's grid analysis reads 0.51% drop

The clock tree's estimate (-216.4 ps before repair, against -220.7 ps on the clock-tree views of
``lde_engine_grt_1``) moved little with the routed shard's smaller insertion (284 ps against
334 ps at SS), because the tree pads each shard's clock pin to the spine's target either way.

The committed bump pads no longer matched the floorplan (``make pads-check`` failed: the grid
change of the last pass moved the M9 straps by 2.16 um). ``make pads`` wrote them again, and the
sign-off run below had already read the old file, so its ``ir`` result is taken again with the new
one (see ``lde_engine_signoff_2.txt``).
