lde_shard global route, first run
=================================

.. image:: lde_shard_5_1_grt_congestion.png
   :width: 360

``make shard-grt`` on the tree of ``lde_shard_cts_2.rst``: global routing on M2 to M6 with the
platform's 25% capacity adjustment, then the stock repair at global-route parasitics. Detailed
routing waits for this run to be judged.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              568643        181056           31.84%             0 /  0 /  0
    M3              784568        206771           26.35%             0 /  0 /  0
    M4              603221        116554           19.32%             0 /  0 /  0
    M5              670114         37322            5.57%             0 /  0 /  0
    M6              506670         53516           10.56%             0 /  0 /  0
    Total          3133216        595219           19.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 440502 um
    [INFO RSZ-0032] Inserted 761 hold buffers.
    [INFO FLW-0009] Clock clk slack 1.331

There is no overflow on any layer. The map (``make congestion``, of the second run below, whose map
matches the first, drawn from the route guides in 4.6 um tiles, white empty, yellow half, red full)
shows the logic band at 60 to 90% with scattered full tiles, and one hot column: the channel of the
page 1 pair, where the placer gathered the read address registers of all six SRAMs (``read_row``, x
87 to 94 um at the top of the channel) and part of ``write_data``, so the address nets of the outer
pairs cross 50 um of SRAM. Its mouth is where detailed routing is most likely to leave violations.
The write data crosses the SRAMs on M5 and M6 and loads them to about half.

Setup is met by 1.3 ps and hold by the 10 ps margin at both corners, on global-route
parasitics. Repair added 761 more hold buffers, which brings them to 10,542 cells and 769 um2,
8.8% of the 8,761 um2 of standard cells, against a target of 8%. Cells, taps and SRAMs fill 57%
of the core.

Second run
----------

The hold-buffer share sent the shard back to placement, with the chains stitched within
clock-gate groups (``lde_shard_cts_2.rst``). The map above is of this second run::

    Total          3133244        604295           19.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 441207 um
    [INFO RSZ-0046] Found 1036 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 467 hold buffers.
    [INFO FLW-0009] Clock clk slack 2.894

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Usage M2 / M3 / M4 (%)
     - WNS (ps)
     - Hold (ps)
     - Hold buffers
     - Cell area (um2)
   * - Chains along columns
     - 0
     - 31.8 / 26.4 / 19.3
     - +1.3
     - +10.0
     - 10,542 (769 um2, 8.8%)
     - 8,761
   * - Chains within clock groups
     - 0
     - 31.0 / 27.6 / 20.0
     - +2.9
     - +10.0
     - 3,779 (276 um2, 3.3%)
     - 8,275

The database holds 3,779 cells named as hold buffers, 1,056 more than after the tree, although
the repair's summary line counts 467. The hot column in the page 1 channel is unchanged.

Not done: detailed routing, which is the next step on this database (no overflow, setup met by
2.9 ps at global-route parasitics).
