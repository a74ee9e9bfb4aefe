lde_shard placement, first runs
===============================

.. image:: lde_shard_3_place.png
   :width: 480

``make shard-place`` on the RTL with LANES = 16, then again once the RTL moved to LANES = 8.
Scan flops are swapped in before the floorplan and the chains are ordered after global placement,
so placed timing includes them. Timing is at the slow corner (SS, 0.63 V, 100 C) with the flow's
constraints: 943 ps, 28 ps setup uncertainty, 5% derate early and late (10% on the SRAMs), port
budgets of 566 ps outside, ideal clocks.

First run, 16 lanes
-------------------

The size step put 10,736 um2 of cells and 8,427 um2 of SRAM on a 200.4 x 187.9 um die::

    lde_shard size: die 200.448 x 187.920 um, core 1.080 1.080 199.368 186.840, 52.6% of the core at start
    scan_swap: 11226 flops swapped, 92 clock gates joined to scan_en
    scan_stitch: 11226 flops in 8 chains of 1403 1404, by placement

The stock place stage repairs no setup, so the first database read -318.6 ps. A setup repair after
detailed placement (``place_repair.tcl``) took the register-to-register paths to -1.1 ps. What
remained came from the ``ring_first`` port::

    Startpoint: ring_first (input port clocked by clk)
    Endpoint: u_ring_stop.ring_out_data[29]$_DFFE_PP_
    ...                   566.0  566.0 ^ input external delay
                                -318.6   slack (VIOLATED)

``lde_ring_stop`` uses ``ring_first`` without a register (``take``, the FIFO pop and the first
add), although every shard port is meant to be registered. The plan's 566 ps outside leaves it
377 ps, which an adder and a FIFO select do not fit.

Second run, 8 lanes
-------------------

::

    lde_shard size: die 181.440 x 168.480 um, core 1.080 1.080 180.360 167.400, 53.4% of the core at start
    scan_swap: 9107 flops swapped, 101 clock gates joined to scan_en
    scan_stitch: 9107 flops in 8 chains of 1138 1139, by placement
    worst slack max 5.48
    tns max 0.00

Read again with ``make report-shard`` (both corners, parasitics from placement), the worst path is
still the one from ``ring_first``, now into the ring stop's own FIFO, at +0.87 ps. Once the ring
stop registered ``ring_first``, the worst path became ``rst_n`` to ``u_ctrl.busy`` at +8.3 ps, and
no register-to-register path is within 8 ps of failing::

    scan_swap: 9120 flops swapped, 101 clock gates joined to scan_en
    scan_stitch: 9120 flops in 8 chains of 1140, by placement
    worst slack max 8.26
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Die (um)
     - WNS SS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - LVT / RVT / SLVT
   * - 16 lanes, stock place
     - 71,343
     - 200.4 x 187.9
     - -318.6
     - -25,332
     - -5.3
     - 27 / 66 / 7%
   * - 16 lanes, setup repair
     - 71,343
     - 200.4 x 187.9
     - -245.0 (reg to reg -1.1)
     - -7,498
     - -5.2
     - not read
   * - 8 lanes, setup repair
     - 45,635
     - 181.4 x 168.5
     - +0.9
     - 0
     - -5.0
     - 27 / 65 / 8%
   * - 8 lanes, ring_first registered in the RTL
     - 45,028
     - 181.4 x 168.5
     - +8.3
     - 0
     - -5.3
     - 28 / 59 / 13%

Global placement took 5:14 at 16 lanes and 2:51 at 8 lanes on 8 threads; synthesis to global
placement at 8 lanes takes about 6 minutes.

Not checked here: hold (the clock tree is not built), routing and the shift mode's own timing.
The 8-lane result rests on typical-only SRAM timing, so its SRAM paths are estimates.
