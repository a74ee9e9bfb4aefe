lde_engine placement, first run
===============================

.. image:: lde_engine_3_place.png
   :width: 640

``make engine-place`` on the 8-lane RTL, with the shard as a macro: its abstract LEF and one
Liberty view per corner (``make shard-views``), written from the placed shard in one session per
corner, from its implementation constraints without port drivers or input loads. The shard views
come from placement with ideal clocks, so the shard's clock-to-output and setup arcs carry no
insertion delay yet, and every figure here is an estimate until the views come from a routed
shard.

::

    lde_engine size: spine logic 3299 um2, shard 181.440 x 168.480 um, spine 41.7 um
    lde_engine size: die 763.776 x 384.480 um (1.99:1)
    floorplan: 8 shards, spine 43.2 um at y 192.2, 514 pins
    scan_swap: 4579 flops swapped, 77 clock gates joined to scan_en
    scan_stitch: 4579 flops in 8 chains of 572 573, by placement
    worst slack max 3.53
    tns max 0.00
    check_floorplan lde_engine: utilization 86.1%, 8 macros, die 763.8 x 384.5 um
    check_floorplan lde_engine: all targets met

The spine logic settles where the data flow puts it: the fill skid and first fill registers at the
west end, sequencer, softmax and broadcast registers at the centre, the AHB-Lite registers in the
middle channel under their north pins, and the output unit at the east end.

The first engine run read -455.7 ps, all of it on ``scan_en``: with scan_en free, the
implementation constraints timed its 4,579 scan enables and the eight shard pins at clk, through a
seven-level buffer tree across the engine. scan_en only changes between shift and capture, on the
tester's 10 ns clock, so both levels' implementation constraints now bound it to the 6 ns that
the tester's 4 ns leave; its hold check stays. The second run:

.. list-table::
   :header-rows: 1

   * - Run
     - Own cells
     - Die (um)
     - WNS SS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - LVT / RVT / SLVT
   * - 16-lane shards, scan_en at clk, no setup repair
     - 19,425
     - 839.8 x 423.4
     - -455.7
     - -614,270
     - +13.3
     - not read
   * - 8-lane shards, scan_en bounded, setup repair
     - 20,960
     - 763.8 x 384.5
     - +1.3
     - 0
     - +12.5
     - 37 / 54 / 9%
   * - views of the shard with ring_first registered
     - 20,960
     - 763.8 x 384.5
     - -1.3
     - -2.9
     - +12.5
     - 36 / 55 / 9%

The worst path is inside the sequencer (``u_seq.tail[0]`` to ``u_seq.unit_clk_en[1]``, +1.3 ps).

The third run, on the views of the shard whose ring stop registers ``ring_first``, stopped in
detailed placement::

    [INFO DPL-0035]  wire11925
    [INFO DPL-0035]  wire11926
    [ERROR DPL-0036] Detailed placement failed.

repair_design had put two long-wire buffers over a shard, more than the placer's default 100
rows from the nearest row. The engine now allows 700 rows (half a shard is 311), and detailed
placement then legalized every cell. Its worst path is in the fill distributor
(``u_fill_dist.main_user[0]`` to ``main_user[3]``, -1.3 ps, TNS -2.9 ps).

The func and capture constraints read clean on this database (no unmatched name, check_setup
empty) once the reset ports got an input delay in their own domain besides their bound; before
that, check_setup listed the four reset synchronizers' first stages as unconstrained. The shift
constraints leave every gated flop unclocked in OpenSTA (scan_en holds the clock gates' test
enable at 1), which sign-off times by itself.

Not checked here: hold with a built tree, the shift mode's phase-to-phase hold and routing.
