lde_shard: sixth layout, with the stitcher's port buffer and leaf clock buffers at their registers
=================================================================================================

Runs: ``make shard-final NUM_CORES=8 && make shard-views`` from synthesis at commit 1b36217 (flow
of ``lde_shard_route_5`` with two changes: the scan stitcher adds an output buffer at a
``scan_out`` port that has none after placement; the tree step moves a leaf clock buffer that stands
over 20 um from its registers to their centre, with its dummy loads). The first start stopped in
placement (ODB-0440): the floorplan's stitch, by name, had also added buffers, and the placement's
buffer removal kept a net of their name; fixed in 1b36217 and started again. No ECO (the router's
database goes on). Sign-off: ``signoff run signoff/lde_shard.toml --only
slack,clocks,electrical,size,routing -j 6`` (excerpt ``lde_shard_signoff_6_partial.txt``); the
full run was not made in this pass (it took 2 h 30 min on ``lde_shard_route_5``). Picture:
``lde_shard_6_final.png``; congestion of the global route: ``lde_shard_5_1_grt_congestion.png``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Synthesis, floorplan, placement
     - 2.8 + 0.6 + 8.6 min
     - ``scan_stitch: scan_out[1] had no output buffer; output_stitch_scan_out_1_
       (BUFx2_ASAP7_75t_L) added at the pin``, and the same for ``scan_out[2]``; worst setup
       +2.7 ps after placement
   * - Clock tree
     - 8.5 min
     - ``cts: 18 leaf buffers moved to their registers; the farthest now 16.3 um away, 0 over 30
       um`` (the read-data group's leaves had moved 42 to 48 um); setup +2.2 ps, hold +9.9 ps,
       1,908 hold buffers
   * - Global route
     - 26.1 min
     - no overflow (99th percentile of tile use 88%); 115 buffers on 51 nets for slew; 2,319 hold
       buffers at the 16 ps margin; clock slack -14 ps at the global route's estimate
   * - Detailed route
     - 149 min, peak 22.2 GB
     - 19,034 violations after pass 0, then 2,840, 2,104, 71, 13, 12, 12 and 0
   * - Final report, GDS, views
     - 5 min, 4 min
     - mean register clock insertion 290.2 ps at SS (287.2 in ``lde_shard_route_5``)

Own checks
----------

- ``make report-targets-shard``: SLVT 9.85% of cells (limit 32%), hold buffers 3.63% of the cell
  area (4,227 buffers, limit 8%), flops behind clock gates 96.93%, clock insertion 229.5 to 355.0
  ps (mean 297.2) at SS.
- ``make check-floorplan-shard`` on ``6_final.odb``: all targets met, utilization 55.4%, 6 macros,
  52,845 nets held to M2 to M6, chains of 1,271 and 1,272 flops.

Sign-off, partial (lde_shard_signoff_6_partial)
-----------------------------------------------

::

    PASS  size slack routing
    FAIL  electrical  19 of 20   only the pending row: port_buffers and slew now pass
    OPEN  clocks      10 of 15   port skew 64.9 ps (SS, 2 of 853), 48.8 ps (TT, 1);
                                 clock-pin slew 65.4 ps at TT (1 of 10,171 pins)

- Slack passes in every mode and corner: setup +20.4 ps (SS, ``rst_n`` into
  ``u_page_buf.dot_request[5]``), hold +0.8 ps (SS, ``scan_in[2]`` into the first flop of chain 2),
  against +14.5 and +10.5 in ``lde_shard_signoff_5``.
- ``electrical`` passes: ``scan_out[2]`` now has its buffer; the pending row is removed.
- The 21 ``read_data[2]`` registers at 130.5 ps of clock slew are gone. One register,
  ``u_dot_array.complete``, hangs on a mid-level net of the ungated tree
  (``clkbuf_2_0__f_clk_regs``, whose other loads are leaf buffers up to 60 um apart): 65.4 ps at TT.
- Port skew: the worst is ``u_page_buf.read_data[5][67]``, the first flop of chain 7, a port
  register because ``scan_in[7]`` feeds it, and the stitcher had left it where the placement order
  began. The stitcher now starts each chain on the port register nearest its ``scan_in`` pin
  (commit a5dfa6d; on this layout's placement chain 7 then starts on a fill beat register); not
  yet in a layout. The worst hold path, +0.8 ps, is also a chain start.
