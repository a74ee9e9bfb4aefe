lde_engine: shift simulation, shift IR and idle power on lde_engine_route_4
===========================================================================

Runs, on ``6_final.odb`` of ``lde_engine_route_4`` and of ``lde_shard_route_5``, beside the
engine's sign-off: ``make scan-sim-shard SCAN_THREADS=2``, ``make scan-sim-engine
SCAN_THREADS=4``, then ``make shift-ir`` (after ``make pads`` had regenerated the bump pads of
this floorplan, see ``lde_engine_route_4``), and ``make idle-power POWER_THREADS=3``.

Shift simulation
----------------

The flat routed netlist (8 shards and the top, Verilator, four staggered phases): 10,890 flush
shifts and 10,922 pattern shifts; every chain passes, with no mismatch and no unknown.

::

    chain 0..2  length 10762 measured 10762 checked 11051 mismatches 0 unknown 0 PASS
    chain 3..7  length 10754 measured 10754 checked 11059 mismatches 0 unknown 0 PASS
    (586 cells of the top and 3 lockup latches in each chain, a shard chain in each of the 8 shards)

The shard alone passes in Icarus (244 s) and in Verilator, 8 chains of 1,271 and 1,272 cells.
Build 876 s, simulation 138 s.

Shift IR drop
-------------

The activity of the last 32 shifts, at the typical corner, at 1.25 times the shift power:

::

    lde_shard  shift power 9.015 mW, scaled to 11.269 mW; fed on M6 straps every 5.4 um
    lde_shard  VDD 0.51 mV (0.073%)  VSS 0.58 mV (0.084%)  limit 0.500%  PASS
    lde_engine shift power 75.895 mW (8 shards at 9.015), scaled to 94.869 mW; 384 VDD and 315 VSS bump points
    lde_engine VDD 1.95 mV (0.278%)  VSS 1.93 mV (0.275%)  limit 2.500%  PASS

Idle power
----------

``make idle-power`` was stopped twice by the machine's memory: its Verilator build (5.5 GB) was
the process chosen when the engine's sign-off and the flat timing sessions (7 GB each) ran beside
it. The third run passed (76 minutes, beside the engine's sign-off):

::

    lde_engine busy 13099.7 to 18278.6 ns: own cells 15.352 mW; idle 18374.4 to 18449.8 ns: 4.705 mW
    lde_shard cells 0.151 mW idle, 25.212 mW full load, ratio 0.006
    engine (8 shards and top) cells 5.917 mW idle, 217.046 mW full load
    SRAM estimate, not in the ratio: 24.0 mW idle, 192.0 mW full load (48 macros)
    engine idle/full 0.027, limit 0.150: PASS
