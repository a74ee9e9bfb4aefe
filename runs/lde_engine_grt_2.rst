lde_engine: the flow of commit d7af9f9 on the views of lde_shard_route_6, to the global route
=============================================================================================

Run: ``make engine-grt NUM_CORES=8`` from synthesis in ``build/``, on the views that ``make
shard-views`` wrote from ``6_final.odb`` of ``lde_shard_route_6`` (mean register insertion 290.2 ps
at SS, 176 ps at FF), beside CI. It checks the fixes made after ``lde_engine_route_5`` (scan_in at
the functional quarter period, chains starting on the port register nearest their ``scan_in``
pin, a repeater on ``scan_mode``) up to the global route, where ideas are judged. The shard of
these views will change again (its chains start on port registers from commit a5dfa6d on), so
this engine is not routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Synthesis, floorplan, placement
     - 1.1 + 10.9 min (global placement) and the rest
     - every chain starts on a fill-distributor skid register (``scan_stitch: chain 0 starts on
       port register u_fill_dist.skid_user[3]``, and so on); chain 2 ends on
       ``bcast_cmd_valid``; setup +0.07 ps after placement, with ``scan_in`` timed at a quarter
       period
   * - Clock tree
     - 12.0 min
     - ``scan_mode`` buffered at the port, halfway and at the phase muxes; shard pins 622 to
       637 ps at SS; spine registers' mean 917 ps (SS), 558 ps (FF); setup -220.4 ps before
       repair, -91.9 ps after at 7 endpoints, all at the fill stream (``s_axis_tready`` against
       the flow's 480 ps outside); hold +10.0 ps with 2,936 hold buffers
   * - Global route
     - running at this record (30 congestion iterations allowed, as in ``lde_engine_route_5``,
       whose global route ended with no overflow)
     - not read

So far: with ``scan_in`` timed at the functional quarter period and the chains starting by their
``scan_in`` pins, no ``scan_in`` path is among the misses after the tree's repair (in
``lde_engine_cts_4`` such a path missed by 313 ps); the remaining setup misses are the fill
stream's, against a budget 60 ps tighter than the specification's, which the global route's
repair reduced to one endpoint at -13.4 ps in ``lde_engine_route_5``.
