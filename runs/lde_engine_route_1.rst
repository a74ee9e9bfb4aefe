lde_engine: global and detailed route, GDS
==========================================

Run: ``make engine-final NUM_CORES=8`` at commit 4f9f51a, from the clock-tree database of
``lde_engine_cts_1``, then ``do-gds`` with the shard's GDS (commit 45420d2, which names it in the
final rule). Picture: ``lde_engine_6_final.png`` (cells by kind, the eight shards); congestion of
the global route: ``lde_engine_5_1_grt_congestion.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Global route, first attempt
     - stopped after 45 min
     - no overflow; the stage's timing repair went from -508 to -651 ps in 20 passes, all on paths
       between the spine's gated subtrees (a fill distributor scan input first), so it was stopped
       and the stage now skips that repair (``ENGINE_GRT_SKIP_REPAIR``); a first try before it had
       stopped at DPL-0036 (13 long-wire buffers over a shard), mended by ``flow/lde_engine/grt.tcl``
   * - Global route (``5_1_grt.log``)
     - 4 min 38 s
     - no overflow on M2 to M7; 525,523 um of wire
   * - Detailed route (``5_2_route.log``)
     - 75 min 8 s (beside the shard's sign-off run and CI)
     - 9,586 violations after the first pass, then 953, 658, 31 and 0
   * - Final report and GDS (``6_report.log``, ``6_1_merge.log``)
     - 7 min 21 s and 19 s
     - 27,896 standard cells of the engine's own (7,159 repair buffers, 4,603 flops, 91 clock gates)
       besides taps and fill; the first merge left ``lde_shard`` empty, the second took in its GDS

The project's own checks on this database: ``make report-targets`` (with the flow's SPEF) reads
SLVT 12.1% of the engine's own cells and 14.8% as built, hold buffers 6.4% and 3.5%, 99.3% of the
flops as built behind a clock gate; the spine's registers from 575 to 1,051 ps (mean 908), the
shard pins 562 to 608 ps and the shards' registers 850 to 1,008 ps (mean 923) at SS, no derate.
``make check-shift-clocks``: all 4,603 scan cells of the engine and 9,947 of the shard clocked in
shift. ``make scan-chains``: 8 chains, 4,579 scan flops of the engine's own in segments of 572 and
573, each through three lockup latches and the eight shards in order.
