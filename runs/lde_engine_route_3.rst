lde_engine: views that bound the shards' input edges, and the test clock tapped from the tree
==========================================================================================

Runs: ``make engine-cts`` and ``make engine-grt`` at 8 threads from synthesis, on the views of the
routed shard of ``lde_shard_route_4`` written again with ``scripts/write_views.tcl`` as changed
below, then ``make engine-route`` at 8 threads. The detailed route was stopped 14 minutes in, 30% into
its first pass with 1,915 violations, when the machine had 5 GB of memory left beside the shard's
detailed route (21 GB) and a CI run, so that the shard's route would not be the one ended.

Causes
------

``lde_engine_flat_2`` found the fill bus 264 ps late into the far shards, where the engine's
sign-off with the shard's views passed it by 16.9 ps. The views' setup and hold checks are scalars,
taken at an ideal input edge, and their input pins carry no transition limit. One net of 17.3 kOhm
drove seven shards, and the slow edge at its far end cost about 280 ps inside each shard, which
neither level saw.

The test modes' hold missed by 121.5 ps at the fabric domain's inputs (``lde_engine_signoff_2``).
In the shift mode the inputs count from a register near the mean of every register on
``scan_clk0`` (``u_softmax.expo_index[5]``, 800 ps early-derated at SS), and the fabric's registers
were clocked through the hclk mux behind a chain of 25 delay buffers from the port, 978 ps
late-derated. The chain balanced the means within 15 ps, but its 650 ps of cells share no path with
the core's tree, so the two derates on the two paths made up most of the difference. Measured on
that routed database with sign-off's SS extraction, the fabric registers' mean stood 71 ps after
the mean of every register; the flow's placement estimate (clock wire on M5) had put it 44 ps
after.

Fixes
-----

- The views take setup at a 100 ps input edge and hold at an ideal edge, and every data input
  carries ``max_transition : 100.0``. On ``fill_data[187]`` the setup check moved from -165.4 ps to
  -137.2 ps at SS, and hold stayed 199.2 ps. The engine's placement repair then found 1,285 nets
  over the limit and put 2,429 buffers on them, the fill bus among them.
- ``flow/lde_engine/clock_balance.tcl``: the hclk mux's test input is tapped from phase 0's ungated
  tree at a net near the mux, tried on the mux itself, and a few buffers close the rest. The
  reference is the mean of every register on ``scan_clk0``, as the test modes' port budgets take it.
  Clock gates whose registers include port registers of the streams get a pad when their mean is
  more than 10 ps before the mean of every register.
- Flow constraints: ``scan_out`` keeps the functional quarter period (its 6 ns bound had hidden
  ``scan_out[4]``, 45.7 ps late in ``lde_engine_signoff_2``). The AHB inputs and ``scan_in`` into
  the fabric get hold repair as if they came 120 ps early, for the test modes. Hold at the shards'
  clock pins is repaired with 15 ps more than elsewhere.
- The functional mode's false path through the SI pins is removed, since it matched no path.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Synthesis to placement
     - 14 min
     - 2,429 buffers on 1,285 nets over the slew limits; setup +5.7 ps after placement repair
   * - Clock tree, hold margin 25 ps everywhere
     - 25 min
     - setup -247.3 ps before repair, -59.9 ps after; hold +24.7 ps with 8,202 hold buffers, 12.0%
       of the standard-cell area (602 of 5,027 um2), about 4,000 of them on scan inputs
   * - Clock tree, hold margin 10 ps, 25 ps at the shards' pins
     - 14 min
     - setup -234.1 ps before repair, -96.3 ps after; hold +9.8 ps with 3,627 hold buffers
   * - Global route
     - 15 min
     - no overflow after extra iterations (M2 22.4%, M3 7.5%, M4 13.3%, M5 4.4%, M6 12.7%,
       M7 2.1%); design repair 363 buffers on 296 nets; setup -52.2 ps before repair
       (``u_shard6/fill_data[233]``), no violating endpoint after; hold +9.0 ps after 59 buffers;
       hold buffers 5.7% of the standard-cell area

The clock tree of the second attempt reads:

::

    cts: spine target raised from 811 to 965 ps (slow), the latest tenth of the leaf groups
    cts: spine registers' mean 969 ps (slow), 587 ps (fast); shard insertion 284 and 173
    clock balance: test mode, every register at 1100 ps (slow); fabric registers 342 ps before,
      1055 on tap delaynet_68_clk (843 ps), 1094 after 1 delay buffers (0 removed)
    clock balance: gate _35269_, 261 port registers from 960 to 986 ps (slow) over 1 buffers;
      all registers at 970

A hold margin of 25 ps everywhere was dropped: most of its buffers went on chain hops between
clock-gate groups, which shift alone uses, and the specification allows 8% of the area. The spine's
tree came out about 100 ps deeper than in ``lde_engine_route_2`` (mean 969 against 865 ps at SS),
since the stock tree already put phase 0's registers at 898 ps before the flow's pads. On-chip
variation grows with it, and the stream inputs into ``u_fill_dist`` then need both their hold
window (about 125 ps of path at SS) and their setup budget (about 400 ps); after the tree's repair
``s_axis_tdata[22]`` carried nine hold buffers and missed setup by 36 ps on the placement estimate.
The global route's repair closed these and ``scan_out[4]`` (shard 7's clock-to-output of 621 ps
and 234 ps of unbuffered wire to the north edge, -70.8 ps on the estimate).

A re-balance on the global route's parasitics was tried and dropped. It ran (the fabric registers
moved from 885 to 1,014 ps against 1,011), but the step's design repair then stopped with
``EST-0104 inconsistent parasitics state`` after the incremental route that it needed.

Trial on the new shard's views
------------------------------

To see whether the engine's flow holds on the interface of the rebuilt shard before that shard
is routed, views were written from the global route of ``lde_shard_route_5`` (placement-estimated
parasitics, shard insertion 334.5 ps at SS against 284.5 ps routed in ``lde_shard_route_4``), and the
engine was built again from synthesis to global route on them at 6 threads (``make engine-grt
SHARD_VIEWS=...``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result read from the log
   * - Clock tree
     - setup -298.2 ps before repair, -57.9 ps after; hold +9.4 ps with 3,911 hold buffers; fabric
       registers at 1,145 ps against 1,160 ps for every register on ``scan_clk0``
   * - Global route
     - no overflow (10.6% of the resources used); 406 buffers on 322 nets over the slew limits;
       setup -23.6 ps before repair (``u_shard6/fill_data[130]``), +0.1 ps after, no violating
       endpoint; hold +10.1 ps after 16 buffers

This is a trial on views from an unrouted shard. The engine to sign off is to be built on the views
of the routed shard.

Not judged in this record
-------------------------

The layout stands on the views of the shard of ``lde_shard_route_4``. The shard's RTL and clock
tree have changed since (``lde_shard_route_5``), so this engine is not the one to sign off. Its
views of the new shard are to be written, and the engine built again on them with these flow
settings. No sign-off, flat timing or own check ran on this layout.
