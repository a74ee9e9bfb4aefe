lde_engine and lde_shard: first flat timing across the hierarchy
================================================================

Run: ``make flat-spef && make -j2 flat-timing`` at commit fb8f320, on the routed engine
(``lde_engine_route_1``) with the routed shard (``lde_shard_route_1``) read for all eight copies
(``read_spef -path u_shardK``), one OpenSTA session for each mode and corner. Every loaded net was
annotated (7,211 unannotated drivers have no load). Summary lines as the script prints them:

::

    FLAT func slow setup_wns -0.262 hold_wns -0.064 FAIL
    FLAT func fast setup_wns 0.065 hold_wns -0.053 FAIL
    FLAT shift slow setup_wns 1.299 hold_wns -0.787 FAIL
    FLAT shift fast setup_wns 1.626 hold_wns -0.526 FAIL
    FLAT capture slow setup_wns 1.299 hold_wns -0.787 FAIL
    FLAT capture fast setup_wns 1.626 hold_wns -0.526 FAIL

What the reports (``build/flat/CORNER/MODE.rpt``) show:

- Every mode has 32 unconstrained endpoints: scan flops in shard 0 (``u_ring_stop.arrive_data``
  and one ``scale_p`` register) behind a clock gate whose enable is the shard's ``ring_in_valid``,
  which the engine ties low on shard 0. OpenSTA then takes the gate's output as constant, even in
  shift, where the gate's test enable opens it in silicon. Neither level's own sign-off sees this.
- func: setup misses at 315 endpoints at SS (-262 ps), the same spine paths as the engine's own
  sign-off (the unit enables, the fill distributor's control); hold misses at 804 endpoints at SS
  and 917 at FF (-64 and -53 ps), the fill data into the shards among them.
- shift and capture: hold misses up to -787 ps at SS at about 295 endpoints, between the fabric
  domain's registers and the core's: in the test modes both run on scan_clk0, but through different
  trees (hclk's, about 250 ps, and the spine's, about 900 ps), which the functional flow, where they
  are asynchronous, never balanced.
