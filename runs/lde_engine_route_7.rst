lde_engine: seventh layout, on the views of lde_shard_route_7
=============================================================

Runs: ``make engine-final NUM_CORES=8`` at commit de34ba2, from synthesis, on the views of
``lde_shard_route_7`` (the shard that signs off, mean register insertion 288.3 ps at SS), in the
main build folder. Sign-off: ``signoff run signoff/lde_engine.toml -j 8 --record``
(``lde_engine_signoff_7``, excerpt ``lde_engine_signoff_7.txt``). A second layout from the same
tree, ``lde_engine_route_7b``, took the global route's fix below (commit 2e2eea0, 6 threads);
its sign-off is partial (``--only electrical,slack,clocks``). Picture: ``lde_engine_6_final.png``;
congestion of the global route: ``lde_engine_5_1_grt_congestion.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result read from the log
   * - Synthesis, floorplan, placement
     - 14 min
     - outline 777.6 x 388.8 um as fixed at freeze
   * - Clock tree and test-mode hold
     - 13 min
     - shard pins 598 to 614 ps at SS after 8 to 13 pads (target 604); spine target raised from
       817 to 892 ps by the latest tenth of the leaf groups; spine mean 882 ps (SS), 528 ps (FF);
       the 14 synchronizers' first stages at 25 ps or more in the shift mode (42 buffers)
   * - Global route
     - 57 min
     - no overflow (highest use 116% in one tile, 99th percentile 70%); design repair 550 slew
       violations, 704 buffers on 537 nets (35 min); setup repair removed 75 buffers and met the
       flow's budgets (+0.1 ps); hold +9.4 ps after 87 buffers
   * - Detailed route (8 threads)
     - 94 min, peak 13.5 GB
     - 9,215 violations after pass 0, then 877, 519, and 0 at the end
   * - Final report and GDS
     - 12 min
     - ``6_final.odb``, ``6_final.gds`` with the shard's GDS of ``lde_shard_route_7``

Sign-off
--------

``lde_engine_signoff_7`` gave SIGNOFF FAIL with 24 checks passed, among them drc, lvs, gatesim,
equiv, crossings, ir, levels (the shard's own run now passes) and record (the run wrote the
engine's first row in ``runs/signoff.csv``). ``exceptions`` failed: the two scan-input exceptions
toward the fabric domain (``set_max_delay`` and ``set_false_path -hold`` at
``lde_engine.func.sdc``) matched no path, because this layout's stitcher starts no chain on a
fabric register. The functional constraints now set them only where such a hop exists. Open, by
class:

.. list-table::
   :header-rows: 1

   * - Check
     - ``lde_engine_route_7`` (full run)
     - ``lde_engine_route_7b`` (partial run)
     - Cause
   * - electrical
     - 34 pins at SS; worst ``u_shard5/fill_data[44]`` 414.3 ps (100 allowed)
     - 9 pins at SS, none at a shard; worst ``wire19031/A`` 460.9 ps (320 allowed)
     - the global route's setup repair removes buffers after the design repair
   * - slack, func setup
     - -32.7 ps at SS, ``s_axis_tdata[39]`` to ``u_fill_dist.main_data[39]`` (100 endpoints)
     - -34.3 ps (81 endpoints)
     - the fill stream's port registers clocked 49 ps before the mean
   * - slack, func hold
     - -16.1 ps at FF, ``main_data[226]`` to ``west_data[226]`` (90 endpoints)
     - -12.5 ps (86)
     - the global route's 10 ps of margin did not cover the routed wire
   * - slack, shift and capture hold
     - -29.0 ps at FF, ``u_cdc.fifo_words[0][18]`` to ``u_seq.fill_last_head[4]`` (117)
     - -29.1 ps (113)
     - a crossing between the fabric and the core that the test-hold step did not cover
   * - clocks, port skew
     - 49.2 ps at ``u_fill_dist.main_data[255]`` (794.1 ps against a mean of 843.4, 18 of 656
       port registers over)
     - 49.4 ps at ``u_fill_dist.main_data[255]`` (793.5 ps against a mean of 843.0, 47.15
       allowed)
     - as for func setup

Slew. The global route's design repair found 550 violations and mended them, and the setup
repair after it then removed 75 buffers on critical nets. Nothing checked slew after that, and the
fill bus to the far shards came out with BUFx3 drivers over 100 um and more. In
``lde_engine_route_7b`` the design repair runs again between the setup and the hold repair. It
found 83 nets over the limit that the setup repair had left and mended them with 84 buffers in
105 s:

::

    [INFO RSZ-0059] Removed 75 buffers.
    ...
    [INFO RSZ-0034] Found 83 slew violations.
    [INFO RSZ-0038] Inserted 84 buffers in 83 nets.

Every shard pin then passed. The nine spine pins left are the inputs of long-wire buffers that
the design repair itself placed: each is the single load of a net of 225 to 271 um from the
previous repeater (``wire19198``, a BUFx16f, drives ``wire19031`` 225 um away at 460.9 ps on the
ORFS extraction). A wire-length bound on the design repair is the fix to try.

Fill stream and port skew. The fill stream's first group (gate ``_35320_``, 261 port registers)
spread over 69 ps at the tree: 20 leaves at 851 to 869 ps, and one far leaf at 913 to 918 ps
through two long-wire buffers that the design repair put on the clock net (``max_length19072``,
``wire19071``). The far leaf kept the step from padding the gate. Routed, the group came out at 794
to 863 ps against a mean of 843 ps (the ORFS extraction), 49 ps early, which costs the inputs the
same in setup. A pad at the gate would push the far leaf out of the window, so the group needs its
leaves balanced one by one. The ECO's ``portclocks`` step does that on the extracted wire; on the
final database of this layout it brought the group to 835.6 to 861.9 ps and every port group
within 36 ps of the mean (a session that edits and times without writing).

Test-mode crossings. The test-hold step delayed only the synchronizers' first stages. The
command FIFO's words (``u_cdc.fifo_words``, fabric) reach the sequencer's ``fill_last_head``
(core) directly, qualified by the synchronized pointer, and in shift and capture both run on
``scan_clk0``. The step now delays every endpoint of a crossing between the hclk mux's tree and
the rest (``flow/lde_engine/test_hold.tcl``). Run on this layout's tree (``4_1_cts.odb``), it moved
``u_seq.fill_last_head[4]`` from -24.6 to +33.2 ps in the shift mode, with 95 crossing endpoints
and 190 buffers in all. Not yet in a routed layout.

Shard pins against the spine. Routed, the shard pins read 604 to 631 ps and the spine's mean
843 ps, so the shards' registers run 50 to 75 ps after the spine's (target: the mean less the
shard insertion, 555 ps). The ECO's ``shardclocks`` step brings them to 544 to 564 ps by taking
off two or three pads each, but every fill input's hold at FF then loses that much, so it is left
to be run on request.

Not run on these layouts: the flat timing, the shift simulation and the power reports; the ECO of
``lde_engine_eco_2`` is recorded there.
