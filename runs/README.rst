Thrift-LDE runs
===============

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with the
flow's constraints: 943 ps, 28 ps setup and 8 ps hold uncertainty, 5% derate early and late (10% on
the SRAMs), scan flops swapped in and clock gates inferred. Before the clock tree, hold is read with
ideal clocks. Overflow and DRC count are given once a run reaches global and detailed routing.
Engine figures rest on shard views from a placed shard and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 16 lanes, first synthesis
     - lde_shard
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 71,343 cells, 9,918 um2
     - ``lde_shard_first_synthesis``
   * - 8 lanes, first synthesis
     - lde_shard
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 45,682 cells, 6,651 um2
     - ``lde_shard_first_synthesis``
   * - 16 lanes, stock placement
     - lde_shard
     - detailed placement
     - -318.6
     - -25,332
     - -5.3
     - 
     - 
     - die 200.4 x 187.9 um
     - ``lde_shard_place_1``
   * - 16 lanes, setup repair after placement
     - lde_shard
     - detailed placement
     - -245.0
     - -7,498
     - -5.2
     - 
     - 
     - die 200.4 x 187.9 um
     - ``lde_shard_place_1``
   * - 8 lanes, setup repair
     - lde_shard
     - detailed placement
     - +0.9
     - 0
     - -5.0
     - 
     - 
     - die 181.4 x 168.5 um
     - ``lde_shard_place_1``
   * - 8 lanes, ring_first registered
     - lde_shard
     - detailed placement
     - +8.3
     - 0
     - -5.3
     - 
     - 
     - 45,028 cells, die 181.4 x 168.5 um
     - ``lde_shard_place_1``
   * - clock tree, SRAMs tapped one level up
     - lde_shard
     - clock tree (failed)
     - 
     - 
     - -400.4
     - 
     - 
     - 
     - ``lde_shard_cts_1``
   * - scan_en timed at clk
     - lde_engine
     - detailed placement
     - -455.7
     - -614,270
     - +13.3
     - 
     - 
     - die 839.8 x 423.4 um (16-lane shards)
     - ``lde_engine_place_1``
   * - scan_en bounded, setup repair
     - lde_engine
     - detailed placement
     - -1.3
     - -2.9
     - +12.5
     - 
     - 
     - 20,960 own cells, die 763.8 x 384.5 um
     - ``lde_engine_place_1``
