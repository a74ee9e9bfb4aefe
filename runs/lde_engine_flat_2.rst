lde_engine and lde_shard: flat timing of the rebuilt engine
=========================================================

Run: ``make flat-spef && make -j2 flat-timing`` on the routed engine of ``lde_engine_route_2``
with the shard of ``lde_shard_eco_1`` (final stage on the router's database) read for all eight
copies, beside the engine's sign-off. Every loaded net was annotated (7,362 unannotated drivers
have no load). Summary lines as the script prints them:

::

    FLAT func slow setup_wns -0.264 hold_wns -0.030 FAIL
    FLAT func fast setup_wns -0.057 hold_wns -0.024 FAIL
    FLAT shift slow setup_wns 1.262 hold_wns -0.116 FAIL
    FLAT shift fast setup_wns 1.510 hold_wns -0.052 FAIL
    FLAT capture slow setup_wns 1.262 hold_wns -0.116 FAIL
    FLAT capture fast setup_wns 1.510 hold_wns -0.052 FAIL

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps, endpoints)
     - Hold (ps, endpoints)
     - ``lde_engine_flat_1``
   * - func, SS
     - -264, 149
     - -30, 26
     - -262 setup, -64 hold
   * - func, FF
     - -57, 4
     - -24, 327
     - +65 setup, -53 hold
   * - shift and capture, SS
     - +1,262
     - -116, 207
     - -787 hold
   * - shift and capture, FF
     - +1,510
     - -52, 133
     - -526 hold

The functional setup miss is no longer the spine's. It is the fill bus into the far shards, where
the engine's own sign-off with the shard's views passes the same pin by +16.9 ps:

::

  Startpoint: u_fill_dist.fill_data[187]$_DFFE_PP_
  Endpoint: u_shard5/u_page_buf.g_beat[0].data[187]$_DFF_P_
   29.36  981.49 ^ place9606/Y (BUFx16f_ASAP7_75t_SL)
  912.35 1893.84 ^ u_shard5/hold8164/Y (BUFx2_ASAP7_75t_R)
        -264.46   slack (VIOLATED)

``place9606`` drives ``fill_data[187]`` of seven shards on one net of 74 fF and 17.3 kOhm of
wire in all (56 segments, read from the extracted SPEF, the same net in sign-off's own
extraction). At the top only the view's pin load and its setup arc are seen. Flat, the far end
of that net carries a slow edge into the shard's hold buffers, and this path is about 280 ps
slower than the views say. Our reading is that the views' input tables do not reach that edge
rate and no slew limit is set on the shards' input pins, so neither level's sign-off flags it.
The fix is repeaters on the fill bus at the engine and a transition limit at the shards' input
pins in the engine's constraints. Neither is done yet.

The test modes' hold miss fell from -787 ps to -116 ps, after the hclk test path was balanced to
the core in ``lde_engine_cts_4``. What is left lies at the fabric domain's registers
(``u_cdc.fifo_words`` from ``ahb_hwdata`` and from the spine's ``u_seq.fill_last_token``, and the
synchronizers' first stages), as in the engine's own sign-off. The 32 shard-0 flops behind the
clock gate that ``ring_in_valid``, tied low, holds shut are still untimed flat, as in
``lde_engine_flat_1``.
