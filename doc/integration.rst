Thrift-LDE integration notes
============================

These notes are for the team that places the engine on the chip. They give the sizes that the
floorplan was derived from, the timing budgets between the levels, and the views handed over. Figures
name the run that made them; runs are recorded under ``runs/``.

Size
----

The shard was sized from its first synthesis (run ``lde_shard_first_synthesis``), flat, at the slow
corner, with clock gates inferred and LVT, RVT and SLVT cells allowed.

=======  ========  ======  ==============  ===============
LANES    Cells     Flops   Cell area um2   SRAM area um2
=======  ========  ======  ==============  ===============
16       71,343    11,226  9,918           8,256
8        45,682    9,021   6,651           8,256
=======  ========  ======  ==============  ===============

The plan expected about 27,000 cells per shard. We set ``LANES`` to 8, which comes nearest: the value
array's sixteen rescale lanes (a 12-bit by 26-bit multiply, a shift and a dithered add each) dominate
the 16-lane shard. Eight lanes give one logit every 8 cycles, which still meets the throughput goal
(logit_interval x lanes <= 64), and double the compute-bound part of the step time.

With scan flops swapped in (SDFHx1, 0.36 um2 against 0.29 um2 for the plain flop), the shard holds
about 7,700 um2 of cells and 8,427 um2 of SRAM. At 53% utilization of the core, cells, taps and
macros together, that gives a partition of 181.4 x 168.5 um, against 165 x 148 um in the plan's first
estimate. The spine logic is about 3,300 um2. Four columns of shards with the channels and a 43 um
spine make an engine of 763.8 x 384.5 um (1.99:1), from run ``lde_engine_place_1``.

Timing budgets between the levels
---------------------------------

Every shard port is registered on both sides: in the spine or in the neighbouring shard. The shard's
constraints give the outside 60% of the 943 ps period (566 ps) for the far register's clock-to-output,
the engine's wire and its repeaters, and keep 377 ps inside for the port buffer, the wire to the port
register and its setup. The ring hop between neighbouring shards and the broadcasts from the spine
centre are the long wires this budget covers. ``scan_en`` changes only between shift and capture, on
the tester's 10 ns clock, so its setup is bounded to the 6 ns that the tester's 4 ns leave, and its
hold check stays.

The engine's stream ports are registered at the die edge. The fill stream's 420 ps and the output
stream's 380 ps of outside delay leave more than half a cycle inside. AHB-Lite has 1.0 ns in each
direction on the 2.0 ns hclk.

Power
-----

Each shard has M1 and M2 rails and M5 and M6 straps, and exposes its supplies on M6. The engine adds
M7 straps over the whole die and M8 and M9 meshes fed from bumps at a 50 um pitch, one VDD and one
VSS array offset by 25 um. The IR-drop target of 3% per rail at 1.25 times each workload's power is
2.4% at the workload's own power, shared as 0.4% inside a shard and 2.0% for the engine's grid.

The table gives the supply current of each workload, its mean power over the workload's window
divided by the 0.70 V of the typical corner. The figures come from ``make power-reports`` on
``lde_shard_route_5`` and ``lde_engine_route_4`` (``runs/power_decode.txt`` and
``runs/power_shift.txt``). They are estimates, because the SRAMs count at the specification's 4 mW
active and 0.5 mW idle (192 of the decode workload's 409 mW) and the engine carries each shard as
its abstract. Current peaks within a cycle were not analysed.

==========  =========  ==========  ============  ============  ==================
Workload    Engine mW  Current mA  x1.25 mW      x1.25 mA      Shard mW, x1.25
==========  =========  ==========  ============  ============  ==================
Decode      409.0      584         511.3         730           61.5
Shift       75.9       108         94.9          136           11.3
Idle        29.9       43
==========  =========  ==========  ============  ============  ==================

The decode workload sets the grid. At 1.25 times its power the engine's grid reads 2.38% on VDD
and 2.46% on VSS against its 2.5%, in the spine below ``u_shard7`` at a cluster of clock buffers
(``clkbuf_shard5_0``, ``clkbuf_spine_delay_2_58``). Where the shards draw their current it reads at
most 1.43%, and a shard's own grid adds 0.41%, so a shard's cells see about 1.8%. Shift reads below
0.3% at either level.

Hand-off views
--------------

``make shard-views`` writes the shard's abstract (LEF) and one Liberty view per corner, each in a
session of its own, from constraints without port drivers or input loads. Views written from a
placed shard carry no clock insertion delay and are estimates until they come from the routed shard.
