lde_engine and lde_shard: flat timing of lde_engine_route_4 with the shard of lde_shard_route_5
===============================================================================================

Run: ``make flat-spef && make -j2 flat-timing`` on ``6_final.odb`` of both levels, with the
shard read for all eight copies, beside the engine's sign-off (``lde_engine_signoff_3``). Every
loaded net was annotated (7,443 unannotated drivers have no load). Summary lines as the script
prints them:

::

    FLAT func slow setup_wns -0.121 hold_wns -0.005 FAIL
    FLAT func fast setup_wns 0.156 hold_wns -0.013 FAIL
    FLAT shift slow setup_wns 1.321 hold_wns -0.074 FAIL
    FLAT shift fast setup_wns 1.609 hold_wns -0.054 FAIL
    FLAT capture slow setup_wns 1.321 hold_wns -0.074 FAIL
    FLAT capture fast setup_wns 1.609 hold_wns -0.054 FAIL

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps, endpoints)
     - Hold (ps, endpoints)
     - ``lde_engine_flat_2``
   * - func, SS
     - -121, 408
     - -5, 7
     - -264 setup, -30 hold
   * - func, FF
     - +156
     - -13, 261
     - -57 setup, -24 hold
   * - shift and capture, SS
     - +1,321
     - -74, 6
     - -116 hold
   * - shift and capture, FF
     - +1,609
     - -54, 10
     - -52 hold

Worst paths (from the script's lists):

::

    func SS setup  -121  u_shard1/u_page_buf.g_beat[0].data[240]/QN -> u_shard5/u_page_buf.dot_row[111]/SI
    func SS setup   -87  s_axis_tdata[24] -> u_fill_dist.main_data[24]/D
    func SS setup   -75  scan_in[1] -> u_fill_dist.fill_data[0]/SI
    func SS hold     -5  u_fill_dist.fill_data[252]/QN -> u_shard1/u_page_buf.g_beat[0].data[252]/D
    shift SS hold   -74  u_cdc.acknowledge/QN -> u_cdc.u_acknowledge_sync.first_stage/D (scan_clk0)
    shift SS hold   -69  u_cdc.write_gray[0]/QN -> u_cdc.g_pointer_sync[0].u_write_gray_sync.first_stage/D

What the paths say
------------------

- The fill bus, 264 ps late into the far shards in ``lde_engine_flat_2``, is no longer among the
  worst: the views' 100 ps edge limit made the engine buffer it (``lde_engine_route_3``).
- The worst setup path is a scan hop between shards in the functional mode: shard 1's chain end
  drives shard 5's first flop of that chain through 5 placement buffers of the engine. The
  functional constraints declare every such hop false for setup, by ``-to`` the shards' ``scan_in``
  pins. In the flat netlist those are hierarchical pins, which OpenSTA rejects as endpoints
  (Warning 1551 at ``lde_engine.func.sdc`` line 92, once for each pin), so flat timing times the
  hop anyway. ``scripts/flat_timing.tcl`` lets that warning pass; it should fail on it, or the
  constraint should name the hop with ``-through``. The hop's figures still show what the views
  hide: launch clock 975.1 ps, capture 840.4 ps, the early and late derates (5%) on about 900 ps
  of clock latency through the spine and each shard's own tree, about 90 ps that the shard's view,
  which holds the shard's insertion as a single figure, does not show.
- Of the paths that the constraints time, the worst is ``s_axis_tdata[24]`` at -87 ps.
- The stream inputs (``s_axis_tdata``) miss here by 87 ps and in sign-off by 43.3 ps, the window
  that the spine's clock latency leaves them.
- In the test modes, the fabric's registers and the synchronizers' first stages run on one clock
  (``scan_clk0``), and hold from the handshake and Gray-pointer registers into those first stages
  misses by up to 74 ps. Sign-off's test-mode hold does not list these endpoints (its worst is
  ``rst_n``); why the two differ was not traced.
- The functional hold misses at the fill bus into ``u_shard1`` are the 4 to 13 ps that sign-off
  also shows at FF (-4.8 ps).

Not run or open
---------------

No fix was made on this layout: an ECO's detailed route reworks the whole engine. The next layout
needs setup margin on the stream inputs in the functional mode, and
hold repair across the synchronizers' first stages in the test modes.
