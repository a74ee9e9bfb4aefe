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

Hand-off views
--------------

``make shard-views`` writes the shard's abstract (LEF) and one Liberty view per corner, each in a
session of its own, from constraints without port drivers or input loads. Views written from a
placed shard carry no clock insertion delay and are estimates until they come from the routed shard.

Hand-off package
----------------

``make handoff`` gathers what chip integration takes from the final databases of both levels into
``build/handoff``, one folder per level. It reads ``build/lde_shard/results/6_final.odb`` and
``6_final.gds``, the shard views in ``build/lde_shard/views``, and
``build/lde_engine/results/6_final.odb``, ``6_final.spef`` and ``6_final.gds``, which
``make signoff`` leaves behind. Three variables point it at other databases, which it only reads:

========================  ==================================  ================================
Variable                  Default                             Holds
========================  ==================================  ================================
HANDOFF_SHARD_RESULTS     ``build/lde_shard/results``         the shard's final database, GDS
HANDOFF_SHARD_VIEWS       ``build/lde_shard/views``           the shard's LEF and Liberty
HANDOFF_ENGINE_RESULTS    ``build/lde_engine/results``        the engine's final database, SPEF
                                                              and GDS
========================  ==================================  ================================

Each run empties the folder first. The target fails when a step fails or when any file of the
table below is missing or empty, and then writes no manifest. Otherwise ``build/handoff/MANIFEST``
lists every file with its size in bytes and its SHA-256, after the hashes of the two databases
that it was made from and the commit that made it. It is written by
``scripts/handoff_manifest.sh``. The shard views must come from the final shard: the target
stops when their clock files name another database. The engine GDS must hold ``lde_shard``
with its own layout, placed eight times (``scripts/gds_blocks.py``).

In the table, CORNER stands for ``slow``, ``typical`` and ``fast`` (SS, TT and FF, the corners of
sign-off) and MODE for ``func``, ``shift`` and ``capture``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``lde_shard/lde_shard.lef``
     - Abstract of the partition: outline, pins on the spine edge, every routing layer that it
       uses blocked
     - shard views (``make shard-views``, written with the slow view)
   * - ``lde_shard/lde_shard_CORNER.lib``
     - Timing model of the functional mode at that corner
     - shard views, from the shard's ``6_final.odb`` and its SPEF
   * - ``lde_shard/lde_shard_CORNER_clock.tcl``
     - Mean clock insertion of the shard's registers at that corner (ps), which the engine's
       clock tree is balanced against
     - shard views
   * - ``lde_shard/lde_shard.gds``
     - Layout of the partition
     - shard ``6_final.gds``
   * - ``lde_shard/lde_shard.v``
     - Scan-inserted netlist, without taps, fill and decaps
     - shard ``6_final.odb``
   * - ``lde_shard/lde_shard_CORNER.spef``
     - Parasitics of the routed shard
     - shard ``6_final.odb``, extracted by ``scripts/extract_spef.tcl``
   * - ``lde_shard/lde_shard.MODE.sdc``
     - Sign-off constraints of that mode
     - ``constraints/lde_shard.MODE.sdc``
   * - ``lde_shard/lde_shard.flow.sdc``
     - Implementation constraints (functional, ``scan_en`` free)
     - ``constraints/lde_shard.flow.sdc``
   * - ``lde_shard/sdc.tcl``
     - The mean clock arrival procedures that every SDC of the folder sources
     - the sign-off installation (``/opt/signoff/sdc.tcl``)
   * - ``lde_shard/lde_shard.chains``
     - Scan chains (see below)
     - shard ``6_final.odb``, traced by ``scripts/scan_chains.tcl``
   * - ``lde_engine/lde_engine.lef``
     - Abstract of the engine
     - engine ``6_final.odb``, by ``scripts/write_views.tcl`` with the slow view
   * - ``lde_engine/lde_engine_CORNER.lib``
     - Timing model of the functional mode at that corner, on the shard views
     - engine ``6_final.odb`` and ``6_final.spef``, one OpenROAD session a corner
   * - ``lde_engine/lde_engine_CORNER_clock.tcl``
     - Mean clock insertion of the engine's own registers on ``clk`` at that corner (ps)
     - same sessions
   * - ``lde_engine/lde_engine.gds``
     - Layout of the engine with the eight shards merged
     - engine ``6_final.gds``
   * - ``lde_engine/lde_engine.v``
     - Scan-inserted netlist of the engine, with ``u_shard0`` to ``u_shard7`` as instances of the
       ``lde_shard`` macro
     - engine ``6_final.odb``
   * - ``lde_engine/lde_engine_flat.v``
     - The same netlist with the ``lde_shard`` module ahead of it, for flat simulation and timing
     - ``lde_shard.v`` and ``lde_engine.v``
   * - ``lde_engine/lde_engine_CORNER.spef``
     - Parasitics of the engine's own nets. The shards' are in ``lde_shard_CORNER.spef``, read
       once for each copy (``read_spef -path u_shard3``)
     - engine ``6_final.odb``, extracted by ``scripts/extract_spef.tcl``
   * - ``lde_engine/lde_engine.MODE.sdc``
     - Sign-off constraints of that mode
     - ``constraints/lde_engine.MODE.sdc``
   * - ``lde_engine/lde_engine.flow.sdc``
     - Implementation constraints (functional, ``scan_en`` free)
     - ``constraints/lde_engine.flow.sdc``
   * - ``lde_engine/sdc.tcl``
     - As in the shard's folder
     - the sign-off installation
   * - ``lde_engine/lde_engine.chains``
     - Scan chains of the engine, which refer to the shard's
     - engine ``6_final.odb`` and ``lde_shard.chains``
   * - ``lde_engine/lde_engine_flat.chains``
     - The same chains with every shard cell in place, for ``lde_engine_flat.v``
     - the same
   * - ``MANIFEST``
     - Size and SHA-256 of every file above, and of the two databases
     - ``scripts/handoff_manifest.sh``

The Liberty models cover the functional mode only, as the flow's SDC sets it (``scan_mode`` held
at 0, ``scan_en`` free). Each is written with one corner loaded, because with several loaded every
model gets the slow corner's clock-to-output. They come from the SDC without port drivers or
input loads, since ``write_timing_model`` adds the driver's delay to every arc. Setup is taken at
a 100 ps input edge and hold at an ideal edge, and every data input carries a ``max_transition``
of 100 ps, which the level above must meet. The shift and capture modes are timed from the
netlists, the SPEF and the mode SDCs.

ASAP7 ships one set of extraction rules, so the three SPEF files of a level hold the same
extraction and differ only in the date of their header. Sign-off extracts the same way.

Each SDC takes its port budgets from the mean clock arrival at the level's registers
(``at_mean_arrival``), which ``sdc.tcl`` computes through OpenSTA's Tcl interface. The copies
source it from their own folder, so they read as they stand in OpenROAD or OpenSTA, but another
timer needs those budgets resolved first. With ``set ::clock_tree_built 1`` before the SDC is
read, and the SPEF loaded as in sign-off, each budget counts from the register nearest the mean
arrival. Without that flag it counts from the clock's ideal edge.

The ASAP7 platform has no layout for ``fakeram_256x128``, so the six SRAM cells of each shard are
empty in both GDS files and the chip's layout checks must treat them as black boxes.

Scan chain descriptions
~~~~~~~~~~~~~~~~~~~~~~~

The chain files are plain text, one record a line, with ``#`` comment lines at the top that repeat
the format. Both levels are shifted with ``scan_en`` at 1, and the engine also with ``scan_mode``
at 1. A position counts shift cycles from ``scan_in``: after n shifts, the bit that was applied at
``scan_in`` before the first of them is held by the element at position n. A chain of length L
therefore shows its first bit at ``scan_out`` after L shifts. Every scan flop (SDFHx1) has only a
QN output, so each flop inverts. The INVERTED field of an element is 1 where its output is the
complement of the bit applied at ``scan_in``, and the chain's own ``inverted`` is that of
``scan_out``.

===========  ====================================================================================
Record       Fields
===========  ====================================================================================
``chain``    J, ``scan_in[J]``, ``scan_out[J]``, ``length`` L, ``inverted`` I, ``own`` N (the
             level's own flops), ``lockups`` K, and ``complete``
``summary``  level, chains, scan flops, range of lengths, range of own lengths, shards, and
             registers left off the chains
``cell``     chain, position, instance, master, scan input pin, clock, INVERTED
``lockup``   chain, ``-`` (it takes no shift cycle), instance, master, data pin, clock, INVERTED
``shard``    chain, FIRST-LAST positions, instance, master, scan input pin, clock, INVERTED at its
             ``scan_in``, INVERTED at its ``scan_out``
``result``   ``PASS``, or ``FAIL`` with a ``fail`` line for each fault found in the trace
===========  ====================================================================================

Records of a chain follow its order from ``scan_in``. The clock is the port that clocks the
element in shift: ``clk`` in the shard, and the test-clock phase ``scan_clk0`` to ``scan_clk3`` in
the engine. Instance names are those of the database, with brackets escaped by a backslash. In the
netlists they are escaped identifiers (``\u_fill_dist.skid_data[12]$_DFFE_PN_``).

The engine file describes each shard's part of a chain by reference. Engine chain J passes chain J
of every shard, and a ``shard`` record covers positions FIRST to LAST. A cell at position p of the
shard's chain J is at engine position FIRST + p - 1, its instance is prefixed with the shard's
(``u_shard4/``), and it is inverted where its shard INVERTED differs from the record's INVERTED
at ``scan_in``. Chain 0 of the engine from ``lde_handoff_2`` begins:

::

    chain 0 scan_in[0] scan_out[0] length 10762 inverted 0 own 586 lockups 3 complete
    cell 0 1 u_fill_dist.skid_data\[12\]$_DFFE_PN_ SDFHx1_ASAP7_75t_L SI scan_clk0 1
    cell 0 2 u_fill_dist.skid_data\[13\]$_DFFE_PN_ SDFHx1_ASAP7_75t_L SI scan_clk0 0
    ...
    cell 0 586 u_fill_dist.fill_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L SI scan_clk0 0
    shard 0 587-1858 u_shard0 lde_shard scan_in[0] scan_clk0 0 0
    shard 0 1859-3130 u_shard4 lde_shard scan_in[0] scan_clk0 0 0
    lockup 0 - g_chain\[0\].u_lockup0.u_latch DLLx3_ASAP7_75t_R D scan_clk0 0
    shard 0 3131-4402 u_shard1 lde_shard scan_in[0] scan_clk1 0 0

So the shard flop at position 10 of ``lde_shard.chains`` chain 0 sits at engine position 1,868 in
``u_shard4``. The lockup latch after each phase pair is clocked by the launching phase and takes
no shift cycle.

``lde_engine_flat.chains`` has that composition done. It holds no ``shard`` records. Every shard
cell is a ``cell`` record at its engine position, named through its shard instance and clocked by
the shard's phase, so the example above reads there:

::

    cell 0 1868 u_shard4/u_dot_array.out_sum\[24\]$_SDFFCE_PP1P_ SDFHx1_ASAP7_75t_L SI scan_clk0 0

On the layouts of ``lde_shard_route_5`` and ``lde_engine_route_4``, ``make -j2 handoff
NUM_CORES=1`` took 5.5 minutes and wrote 38 files, 666 MB in all (run ``lde_handoff_2``, recorded
in ``runs/lde_handoff_1.rst``).
