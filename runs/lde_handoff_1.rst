Hand-off package from lde_shard_route_5 and lde_engine_route_4
===============================================================

Run: ``make -j2 handoff NUM_CORES=1`` at commit c10c156, pointed at the final databases of
``lde_shard_route_5`` and ``lde_engine_route_4`` and at the shard views that the engine was built
on (``HANDOFF_SHARD_RESULTS``, ``HANDOFF_SHARD_VIEWS``, ``HANDOFF_ENGINE_RESULTS``). These are
older layouts than ``lde_shard_route_6`` and ``lde_engine_route_5``, so the package serves to
develop the target and is not for release. It took 5 minutes 11 seconds (7 minutes of CPU) and
wrote 37 files, 658 MB in all:

::

    scan_chains: lde_shard from .../lde_shard/results/6_final.odb: 8 chains, 10171 scan flops, own segments 1271 to 1272
    scan_chains: lde_engine from .../lde_engine/results/6_final.odb: 8 chains, 4688 scan flops, own segments 586 to 586
    gds_blocks: .../lde_engine/lde_engine.gds top lde_engine, 335801 shapes of its own, bbox (0,0;777.6,388.8) um
    gds_blocks: lde_shard placed 8 times, 583472 shapes, bbox (0,0;184.896,170.64) um
    write_views: lde_engine mean register clock insertion 844.0 ps (slow)
    write_views: lde_engine mean register clock insertion 639.1 ps (typical)
    write_views: lde_engine mean register clock insertion 525.3 ps (fast)
    write_views: lde_engine_slow.lib, setup at a 100 ps input edge, hold at an ideal edge, 340 pins limited
    handoff_manifest: 37 files in .../handoff/MANIFEST

.. list-table::
   :header-rows: 1

   * - Files
     - Bytes
     - Note
   * - ``lde_shard.gds``, ``lde_engine.gds``
     - 80,766,680 and 142,114,572
     - the engine's holds the eight shards
   * - ``lde_shard_CORNER.spef``, three files
     - 90,214,512 each
     - one extraction, three headers
   * - ``lde_engine_CORNER.spef``, three files
     - 46,734,566 each
     - the same
   * - ``lde_shard.v``, ``lde_engine.v``, ``lde_engine_flat.v``
     - 6,587,805, 3,700,743 and 10,288,548
     - the flat one is the other two together
   * - ``lde_engine_CORNER.lib``, three files
     - 389,528 to 392,344
     - clock-to-output of ``m_axis_tvalid`` 1,075, 797 and 642 ps at SS, TT and FF
   * - ``lde_shard.chains``, ``lde_engine.chains``
     - 840,228 and 396,134
     - every chain complete, result PASS

The three engine models differ as their corners do, so each was written with its own corner
loaded. Before this target the engine's flow settings had no typical corner, and its flow SDC
set the port drivers for a timing model too.

Each of the eight SDC copies was read once in OpenSTA on the hand-off netlist, the slow Liberty
(the shard's view for the engine) and the slow SPEF, with ``set ::clock_tree_built 1``, from the
copied ``sdc.tcl``. None gave a warning beyond the kit's Liberty warnings and ``No common period
was found between clocks clk and hclk``. The functional mode's worst setup paths at SS ended where
sign-off's did on the same layouts: +14.5 ps at ``u_value_array.sticky_q2[7]`` in the shard, as in
``lde_shard_signoff_5``, and -42.8 ps from ``s_axis_tdata[24]`` to ``u_fill_dist.main_data[24]``
in the engine, against -43.3 ps in ``lde_engine_signoff_4``. That reading was a one-off script and
is not part of the target.

Engine clock insertion in report-targets
----------------------------------------

``make report-targets`` reads the flow SDC as the timing views do, so the engine's insertion now
counts from an ideal edge at its clock ports, as the shard's always did. On
``lde_engine_route_4``, ``make report-targets-engine`` with the engine SDC of eecf113 and then of
this change:

::

    REPORT insertion_ps lde_engine clk sinks 4378 min 605.9 mean 893.7 max 946.9 skew 341.0
    REPORT insertion_ps lde_engine clk sinks 4378 min 571.7 mean 859.4 max 912.7 skew 341.0
    REPORT insertion_ps lde_engine hclk sinks 310 min 227.4 mean 232.0 max 238.9 skew 11.5
    REPORT insertion_ps lde_engine hclk sinks 310 min 182.4 mean 187.0 max 193.9 skew 11.5

Every clk arrival drops by 34.3 ps and every hclk arrival by 45.0 ps, the port driver's delay.
Skews, the share of SLVT cells, hold buffers and gated flops are unchanged.

Second run with the flat chain description
------------------------------------------

``lde_handoff_2``: the same command at commit e26e6cf, which adds
``lde_engine/lde_engine_flat.chains`` (86,056 cell records, 8,396,631 bytes). It took 5 minutes
28 seconds and wrote 38 files, 666 MB in all. The referring descriptions of both levels were
identical byte for byte to those of ``lde_handoff_1``. In the flat file every
chain runs from position 1 to its length without a gap, its last cell carries the chain's
inversion, and the shard cell at position 10 of chain 0 stands at 1,868 in ``u_shard4`` (a
one-off Python check).

Failures, each seen once
------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``HANDOFF_ENGINE_RESULTS`` at a folder with ``6_final.odb`` and ``6_final.spef`` but no GDS
     - ``cp: cannot stat '.../6_final.gds'``, make exit 2 after 5 minutes, no manifest
   * - The finished package with ``lde_engine.gds`` removed and ``lde_shard_fast.lib`` empty
       (``make handoff-manifest``)
     - ``handoff_manifest: FAIL, missing or empty: 2, no manifest written``, with a line for each
   * - An engine GDS whose eight ``lde_shard`` cells are empty (``scripts/gds_blocks.py`` alone)
     - ``gds_blocks: FAIL lde_shard in ... has no layout of its own``
   * - Shard views whose clock files name ``5_route.odb`` (``make handoff-abstract``)
     - ``handoff: ... holds no slow view of the final lde_shard``
   * - ``HANDOFF_SDC_HELPER`` spelled differently from the SDCs' ``source`` line (``make
       handoff-sdc``)
     - ``handoff: an SDC sources a file that is not copied beside it``

Not checked: the models against the layouts in a level above, the LEF against the GDS (no DRC or
LVS of the abstract), the SDC copies in any timer other than OpenSTA, and the chain descriptions
in a pattern generator. The shift simulation reads only their ``chain`` lines. The
``fakeram_256x128`` cells are empty in both GDS files, as the platform ships them.
