lde_engine: fifth build, with the fixes from lde_engine_signoff_3, on the views of lde_shard_route_5
==================================================================================================

Runs: ``make engine-grt NUM_CORES=4`` from synthesis, then ``make engine-final NUM_CORES=6``, in a
second checkout of commit 71227ad whose ``build/lde_shard`` held copies of the views and GDS of
``lde_shard_route_5`` (the shard of ``lde_engine_route_4``), beside the shard's sixth layout. The
layout therefore checks the engine's fixes on the shard that ``lde_engine_route_4`` used; it is
not the engine of ``lde_shard_route_6``. Sign-off: ``signoff run signoff/lde_engine.toml --only
slack,clocks,electrical,constrained,crossings,exceptions,rtl,size -j 8`` (excerpt
``lde_engine_signoff_5_partial.txt``). Picture: ``lde_engine_6_final.png``; congestion of the
global route: ``lde_engine_5_1_grt_congestion.png``.

Changes against ``lde_engine_route_4``, each from a miss of ``lde_engine_signoff_3``:

- RTL (d44f45c): the command fields' constant top bits are no registers (``rtl``).
- Scan stitcher (d44f45c): the spine's segments end on core-clock registers (``constrained``);
  chain 2 now ends on ``bcast_cmd_valid``.
- Clock tree step (d44f45c): ``scan_mode`` buffered at the port (11 loads) and at the phase muxes
  (8 loads), select inverters at their muxes (``electrical``); port groups padded until their
  earliest register is within 15 ps of the mean (``clocks``); lockup-latch clock repeaters every
  70 um (``clocks``).
- Flow constraints (ab48c0b, 71227ad): a 200 ps minimum delay from ``rst_n`` and ``hresetn`` for
  the test modes' hold (``slack``); fill inputs repaired against 480 ps outside (``slack``); 10 ps
  more hold at the shard pins. Global-route slew margin 30 (``electrical``).

A first start at d44f45c (``lde_engine_cts_5``) was stopped at the tree: its reset hold, written as
a hold check against the mean register, also moved the resets' setup bound onto that register's
clock, and setup missed by 176 ps at ``rst_n`` (hold -122.7 ps left after repair). ab48c0b writes
the hold as a minimum delay instead.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result read from the log
   * - Synthesis, floorplan, placement (4 threads)
     - 1 + 0.5 + 12 min
     - 4,684 scan flops in chains of 585 and 586 (4 fewer); ``scan_stitch: chain 2 ends on
       bcast_cmd_valid in place of u_cdc.snap_perf_fill_wait[3]``; setup -23.6 ps after placement
   * - Clock tree (4 threads)
     - 13.4 min
     - shard pins 594 to 615 ps at SS after 2 to 14 pad buffers; spine registers' mean 890 ps
       (SS), 538 ps (FF); setup -219.8 ps before repair, -113.8 after (``s_axis_tready`` and the
       fill inputs against 480 ps); hold +10.0 ps with 3,037 hold buffers
   * - Global route (4 threads)
     - 32.5 min
     - no overflow; 483 buffers on 403 nets for slew (margin 30); setup -13.4 ps at one endpoint
       (``s_axis_tready`` against the flow's 480 ps, +46.6 against the specification's 420); hold
       +7.8 ps, 113 hold buffers
   * - Detailed route (6 threads)
     - 129 min, peak 12.9 GB
     - 8,159 violations after pass 0, then 882, 547, 7 and 0
   * - Final report and GDS
     - 11 min
     - ``6_final.odb``, ``6_final.gds`` with the shard's GDS of ``lde_shard_route_5``

Own checks: ``make report-targets-engine``: SLVT 9.18% of the engine's own cells, 9.75% as built;
hold buffers 4.91% of its own cell area (6.59% in ``lde_engine_route_4``), 3.78% as built;
``make check-floorplan-engine``: all targets met, utilization 86.6%, 31,915 nets held to M2 to M7.

Sign-off, partial (lde_engine_signoff_5_partial)
------------------------------------------------

::

    PASS  size exceptions
    FAIL  crossings    10 of 11   the [[crossing]] entry for chain 2's old end matches nothing
    FAIL  rtl           6 of 7    only the pending row (removed since)
    FAIL  constrained  26 of 27   only the pending row: the hclk to clk hold bound now holds
    OPEN  slack        37 of 45   func setup -59.5 ps (SS), func hold -3.7 ps (FF),
                                  test hold -42.9 ps (SS)
    OPEN  clocks       17 of 18   port skew 50.0 ps at SS (94 of 662)
    OPEN  electrical   10 of 19   24 pins at SS, worst 0.448 ns

What moved, against ``lde_engine_signoff_4``:

- Closed: the stream inputs' setup (-43.3 ps before), ``rst_n``'s test-mode hold (-100.7 ps), the
  lockup latches' clock slew (60.86 ps), the hold bound into ``u_shard0/scan_in`` (``constrained``)
  and the phase muxes' selects (0.92 ns). The crossing entry for the old chain end and the pending
  rows of ``rtl`` and ``constrained`` are removed.
- Setup -59.5 ps at SS from ``scan_in[0]`` into ``u_fill_dist.skid_data[16]``'s scan input (7
  endpoints): sign-off bounds ``scan_in`` at a quarter period in the functional mode, and the flow
  constraints bound it at 6 ns, so the flow did not repair it. The flow's bound should follow
  sign-off's.
- Hold -42.9 ps at SS in the test modes from ``u_cdc.acknowledge`` into its synchronizer's first
  stage (4 endpoints), which flat timing of ``lde_engine_route_4`` also showed (-74 ps).
- Hold -3.7 ps at FF inside ``u_fill_dist`` (``west_data`` to ``fill_data``, 5 endpoints); the
  fill bus into the shards passes now.
- Port skew 50.0 ps at SS, at ``u_fill_dist.skid_data[2]``, early (796.9 against 846.8 ps).
- Slew: ``scan_mode_phase_buffer/A`` 0.448 ns, at the end of 170 um of wire from the port's BUFx4;
  shard inputs up to 166.5 ps against 100 (261 before).
