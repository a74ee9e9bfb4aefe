lde_engine and lde_shard: flat timing of lde_engine_route_4 again, with the corrected script
============================================================================================

Run: ``make -j2 flat-timing`` on the netlists and extractions of ``lde_engine_flat_3``
(``lde_engine_route_4`` with the shard of ``lde_shard_route_5``, every copy annotated), with
``scripts/flat_timing.tcl`` of commit a369230. That script applies an exception ``-to`` pins that
are all hierarchical in the flat netlist ``-through`` them, and fails a session on any warning
while the constraints are read. The functional constraints' false path into the shards'
``scan_in`` pins was applied (``constraints: set_false_path -to 64 hierarchical pins applied
-through them``) and no warning was printed. Summary lines as the script prints them:

::

    FLAT func slow setup_wns -0.087 hold_wns -0.005 FAIL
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
     - ``lde_engine_flat_3``
   * - func, SS
     - -87, 404
     - -5, 7
     - -121 setup (408), on a declared-false scan hop
   * - func, FF
     - +156
     - -13, 261
     - the same
   * - shift and capture, SS
     - +1,321
     - -74, 6
     - the same
   * - shift and capture, FF
     - +1,609
     - -54, 10
     - the same

Worst paths (from the script's lists):

::

    func SS setup   -87  s_axis_tdata[24] -> u_fill_dist.main_data[24]/D
    func SS setup   -79  s_axis_tdata[33] -> u_fill_dist.main_data[33]/D
    func SS setup   -75  scan_in[1] -> u_fill_dist.fill_data[0]/SI
    func SS hold     -5  u_fill_dist.fill_data[252]/QN -> u_shard1/u_page_buf.g_beat[0].data[252]/D
    func FF hold    -13  u_fill_dist.fill_data[199]/QN -> u_shard1/u_page_buf.g_beat[1].data[199]/D
    shift SS hold   -74  u_cdc.acknowledge/QN -> u_cdc.u_acknowledge_sync.first_stage/D (scan_clk0)
    shift FF hold   -52  rst_n -> u_reset_ctrl.u_core_sync.first_stage/D (scan_clk0)

What the paths say
------------------

- The scan hops between shards are no longer timed for setup in the functional mode, as the
  constraints say; the worst functional setup path is now the fill stream's input, -87 ps, as
  ``lde_engine_flat_3`` had found among the timed paths.
- ``scan_in[1]`` into the first flop of chain 1 (-75 ps) is a setup check at a scan input in the
  functional mode, where ``scan_en`` is held at 0. Sign-off's functional timing of the same layout
  does not list it; why the flat session keeps that check was not traced.
- Hold is unchanged from ``lde_engine_flat_3``: the fill bus into ``u_shard1`` (-13 ps at FF) and,
  in the test modes, the synchronizers' first stages on ``scan_clk0`` (-74 ps at SS).

The layout is unchanged, so these are the figures of ``lde_engine_route_4``. The engine's next
layout (flow constraints of commit 71227ad) repairs the fill inputs against 480 ps outside, the
shard pins' hold with 10 ps more, and the resets through a minimum delay.
