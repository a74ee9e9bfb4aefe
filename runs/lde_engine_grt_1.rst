lde_engine: scan constraints, lockup trees and layer assignment at global route
==============================================================================

Runs: ``make engine-route NUM_CORES=6`` from synthesis to the global route, on views written from
the shard's clock-tree database of ``lde_shard_route_4`` (``make shard-views
SHARD_VIEW_STAGE=4_cts.odb``), since the routed shard was not ready. The views' register insertion
is 334 ps at SS, so every figure here is an estimate against the routed shard's views. A second
global route (G1) then ran the same stage on a copy of the clock-tree database, with the layer
assignment below, at 4 threads.

What changed since ``lde_engine_cts_4``:

- The scan ports' setup is bounded by the shift budget (6 ns) in the flow constraints. At 943 ps
  with a quarter period outside, ``scan_in[0]`` to the fill distributor's first chain flop was the
  worst path of the whole engine (-313.5 ps at the clock tree).
- The lockup latches of phases 1 to 3 get further delay once the spine's target is raised (969 ps
  here, from 908), since they take the data of the spine's late groups.
- The shards' ``scan_in`` pins are false for setup in the functional mode. The first global route
  (before this change) missed by 270 ps at ``u_shard5/scan_in[3]``, the hop from ``u_shard1``'s
  ``scan_out`` across the engine; the reason is in the verification notes.
- The hclk test delay buffers are released before the global route's repair, which otherwise
  stopped with RSZ-3006 on the scan_clk0 port net.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup before / after repair (ps)
     - Hold after repair (ps)
     - Failing endpoints
     - Time
   * - Clock tree (``lde_engine_cts_4``, for comparison)
     - -317.7 / -313.5
     - +9.8
     - not read
     - 8.7 min
   * - Clock tree, this run
     - -220.7 / -37.1
     - +8.7 (3,882 hold buffers)
     - 4 after repair
     - 12.9 min
   * - Global route, stock layer assignment
     - -147.3 / -198.9
     - +7.6
     - 520 / 474
     - 30.2 min
   * - G1: ``-critical_nets_percentage 10``, resistance-aware
     - -33.5 / +0.2
     - +10.0 (28 hold buffers)
     - 85 / 0
     - 17.5 min

With the stock layer assignment the long nets of the fill bus, from the distributor's centre
stage to the far shards (``u_shard5`` and ``u_shard6``), lay on M2 to M6, and M7 carried 0.01% of
its tracks. A typical failing path ran six BUFx6f repeaters of 65 to 135 ps each and 126 ps of
wire into the shard pin. The repair could not buffer its way out (the miss grew from -147 to
-199 ps). G1 lets the router put the most critical tenth of the nets on the upper, less resistive
layers (M6 17.1%, M7 1.6% of their tracks), and its repair met setup. Neither overflowed.

The layer settings are now the engine's global-route defaults (``ENGINE_GRT_ARGS`` and
``ENGINE_GRT_RESISTANCE_AWARE`` in the Makefile, part of the stage's key).

Still open: the run rests on the shard's clock-tree views, and the engine has to be built again on
the routed shard's views. The spine's clock tree still gets wire buffers from the design repair
that follows the balancing steps (four on the unit-0 gate's output, about 90 ps), which put the
fill distributor's registers of one cloned gate 145 ps after the spine's mean at the clock tree.
