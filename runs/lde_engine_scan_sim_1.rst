lde_engine: shift simulation, shift IR and idle power of the routed engine
==========================================================================

Runs, on the final databases of ``lde_engine_route_2`` and ``lde_shard_route_4`` (final stage on
the router's database), each in a build folder of its own:

::

    make scan-sim-engine SCAN_DIR=<folder> SCAN_THREADS=6
    make shift-ir POWER_DIR=<folder> SHIFT_VCD=<folder>/shift_activity.vcd
    make idle-power POWER_DIR=<folder> POWER_THREADS=3

None of the three had given a figure on the routed engine. The shift simulation's Verilator
build of the flat engine took about 90 minutes and 9 GB, too slow to run after each layout, and
the shift IR analysis reads its dump. An earlier shift IR run of the engine on that dump left a log
that ends in the grid analysis, with no figure.

Cause
-----

The earlier build from the same databases ended after 87 minutes. Its own report:

::

    - Verilator: Built from 29.420 MB sources in 209 modules, into 607.119 MB in 427 C++ files
    - Verilator: Walltime 5226.072 s (elab=28.692, cvt=3261.718, bld=1894.716); cpu 3364.949 s
      on 2 threads; allocated 9419.781 MB

Three things made it large. The netlists were written with every tap, fill and decap cell, which
were 890,000 of the 1.24 million instances. Every pin of every inlined cell model was traced, and
the trace code was 443 MB of the 607 MB of C++. Verilator also elaborates and schedules each of the
eight shard copies separately in one model. With the physical cells removed and the cell pins
untraced, one model of the whole engine was still in Verilator after 28 minutes, when we stopped
it. With its DFG optimizer off (which takes about 120 of the 225 s of the shard's own Verilator
run) and the gate optimization on, it stopped on the V3Localize fault after 19.6 minutes.

Fix
---

``scripts/scan_chains.tcl`` now writes netlists without cells that have no signal pin, the cell and
SRAM models are left out of the trace, and the engine is verilated with ``lde_shard`` as a
hierarchical block, which is verilated and compiled once for all eight instances. Verilator dumps
nothing from inside a hierarchical block, so ``u_shard0`` gets a renamed copy of the shard's netlist
that stays in the top model and in the dump. The shift IR analysis reads only ``u_shard0`` and the
engine's own nets. A dump limited to ``dut`` crashed in the block's trace code, so the testbench now
dumps every scope. The gate optimization stays off when a dump is written, for the V3Localize
fault, since turning off only the localize step crashed Verilator.

.. list-table::
   :header-rows: 1

   * - Engine shift simulation
     - Before (earlier build)
     - After (this run)
   * - Instances in the netlists
     - 1,240,572
     - 350,550
   * - Verilator
     - 3,290 s, one model of 8 shards
     - 133 s for the shard block, 387 s for the top with ``u_shard0``
   * - C++ compile
     - 1,895 s on 2 threads, 607 MB
     - 332 s on 6 threads, 152 MB
   * - Build, peak memory
     - 5,226 s, 9.4 GB
     - 887 s, 1.7 GB
   * - Simulation (21,812 shifts), memory
     - 317 s, 213 MB
     - 205 s, 32 MB
   * - Dump of the last 32 shifts
     - 116 MB, all 8 shards and cell pins
     - 8 MB, ``u_shard0`` and the engine's nets
   * - ``make scan-sim-engine`` in all
     - about 93 minutes
     - 18.5 minutes

The build ran on six cores beside the idle-power build and a second engine build (the failing case
below), so the figures are upper bounds. A second run in a fresh folder, with less running beside
it, passed again in 13.4 minutes (build 692 s, simulation 88 s, 1.7 GB). A build made by the same
commands from the same sources is reused.

Shift simulation
----------------

All 8 chains pass. Each runs through the top's own segment of 586 flops, three lockup latches
(``DLLx3``, on ``scan_clk0`` to ``scan_clk2``) and chain j of every shard (1,272 flops in chains
0 to 2, 1,271 in chains 3 to 7):

::

    chain 0 length 10762 measured 10762 inverted 0 measured 0 checked 11051 mismatches 0 unknown 0 PASS
    chain 3 length 10754 measured 10754 inverted 0 measured 0 checked 11059 mismatches 0 unknown 0 PASS
    result PASS
    scan_shift_sim: lde_engine PASS with verilator, build 887 s, simulation 205 s

Chains 1 and 2 read as chain 0, and chains 4 to 7 as chain 3. The shard alone passed again in
Icarus (258 s) and Verilator (174 s build).

The check was seen to fail twice. With the scan inputs of two shard flops exchanged in the shard's
netlist (chain 0 position 100 and chain 3 position 90), the engine's chains 0 and 3 failed:

::

    chain 0 length 10762 measured 10758 inverted 0 measured 0 checked 11051 mismatches 86 unknown 0 FAIL
    chain 3 length 10754 measured 10758 inverted 0 measured -1 checked 11059 mismatches 93 unknown 0 FAIL
    result FAIL 2 chains

With chain 5 described one flop longer, on the same build:

::

    chain 5 length 10755 measured 10754 inverted 0 measured 0 checked 11058 mismatches 86 unknown 0 FAIL
    scan_shift_sim: FAIL lde_engine shift simulation (exit 1)

Shift IR drop
-------------

The shift workload's power comes from the dump above, at the typical corner with the extracted
parasitics, with SRAMs at 0.5 mW, and is scaled by 1.25. Each shard carries the power of
``u_shard0``.

::

    shift_ir: lde_shard shift power 9.058 mW (cells 6.058, 6 SRAMs at 0.50, 0 shards at 0.000), scaled by 1.25 to 11.322 mW
    shift_ir: lde_shard VDD worst drop 0.51 mV (0.073% of 0.70 V) at FILLER_532_933/VDD (51.6240, 144.9900), limit 0.500% (0.40% times 1.25): PASS
    shift_ir: lde_shard VSS worst drop 0.61 mV (0.088% of 0.70 V) at FILLER_534_938/VSS (51.7860, 145.2600), limit 0.500% (0.40% times 1.25): PASS
    shift_ir: lde_engine shift power 76.010 mW (cells 3.546, 0 SRAMs at 0.50, 8 shards at 9.058), scaled by 1.25 to 95.012 mW
    shift_ir: lde_engine VDD worst drop 1.81 mV (0.259% of 0.70 V) at u_shard5/VDD (681.1200, 89.2830), limit 2.500% (2.00% times 1.25): PASS
    shift_ir: lde_engine VSS worst drop 1.76 mV (0.251% of 0.70 V) at u_shard6/VSS (681.1200, 303.4530), limit 2.500% (2.00% times 1.25): PASS

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Placed databases (earlier figures)
     - Routed databases (this run)
     - Limit at 1.25 times the power
   * - lde_shard VDD
     - 0.26%
     - 0.073%
     - 0.5%
   * - lde_shard VSS
     - 0.28%
     - 0.088%
     - 0.5%
   * - lde_engine VDD
     - 0.61%
     - 0.259%
     - 2.5%
   * - lde_engine VSS
     - 1.15%
     - 0.251%
     - 2.5%

The placed figures came from a shift dump of the placed netlists, so the two columns differ in
activity as well as in the layout. The run took 19.8 minutes and 5.3 GB.

Idle power
----------

``make idle-power`` passes:

::

    idle_power: lde_shard cells 0.164 mW idle, 25.225 mW full load, ratio 0.006
    idle_power: lde_engine own cells 4.584 mW idle, 15.055 mW full load, ratio 0.304
    idle_power: engine (8 shards and top) cells 5.893 mW idle, 216.856 mW full load
    idle_power: SRAM estimate, not in the ratio: 24.0 mW idle, 192.0 mW full load (48 macros)
    idle_power: engine idle/full 0.027, limit 0.150: PASS

The engine's idle standard-cell power is 2.7% of full load (3.0% on the earlier routed
databases). The SRAM figures are the specification's estimate. The run took 85 minutes and 5.4 GB.
Its gate-level Verilator build took 57 minutes (905 s in Verilator, 2,463 s in the C++ compile),
and each of its three runs of the workload 7 minutes. Most of the compile is one coroutine of 158,000
lines, the testbench's main initial block with its AHB tasks inlined at every call, so this build
is slow for the bench's sake and not the netlist's. Compiled alone, that file took 68 s at -O0,
and at -O1 it had not finished after 9 minutes. The build was not changed in this run.

Not run or unchecked
--------------------

- The seven shards in the hierarchical block are not in the dump. The shift IR analysis has always
  given every shard the power of ``u_shard0``, and every shard shifts the same kind of pattern.
- The builds shared six cores with each other, so no build time here was measured on an idle
  machine.
- The idle-power build was not sped up. Neither keeping the bench's tasks out of line nor -O0 for
  its coroutine was tried in the flow, and the three checks together still take about two hours,
  of which the shift simulation and shift IR take 33 minutes.
- The shard's Liberty view read for its pin loads at the engine was written from the same shard
  database with the input-edge settings of commit bc2bc14.
