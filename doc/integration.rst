Thrift-LDE integration notes
============================

The chip carries four Thrift-LDE engines, each serving its own group of attention heads. An engine
is one hard block, ``lde_engine``, with eight copies of the ``lde_shard`` partition inside, and the
four copies share nothing. Each has its own clocks, resets, AHB-Lite slave, streams, scan ports and
supply bumps, so the chip places and connects the same block four times. These notes give what the
chip needs for that. Every figure names the run that made it, and the runs are recorded under
``runs/``. The engine is not signed off yet, and the misses that stand are listed at the end.

Outline
-------

The outline was fixed at RTL freeze at 777.6 x 388.8 um (302,331 um2, 2:1), with the core 2.16 um
inside the die on every side. The eight shards stand in two rows of four, and the spine between
them, 43.2 um tall, runs the whole width at mid-height (y = 172.8 to 216.0 um). In the placement of
``lde_engine_route_4`` the fill distributor sits at the west end of the spine, the softmax just east
of its centre and the output unit at the east end. The sequencer, the clock-domain crossing and the
AHB-Lite registers stand in the middle channel between the upper shards, on the way to the north
pins. The derivation of these sizes is in *Thrift-LDE specification*, Floorplan.

Signals are routed on M2 to M7, and the supply mesh covers the whole block on M8 and M9. The chip
therefore routes around the engine and not across it.

.. figure:: ../runs/lde_engine_6_final.png
   :width: 100%

   The routed engine of ``lde_engine_route_5``, north up.

Pins
----

The 514 signal pins stand on three edges, each on a track of its layer, 0.024 um wide and
0.192 um deep. The fill and query stream enters on the west edge (262 pins on M4 at 0.144 um),
centred on the spine. The output stream leaves on the east edge (131 pins on M4 at 0.144 um), also
centred on the spine. Clocks, resets, AHB-Lite and scan are on the north edge (121 pins on M5 at
0.096 um), over the 12 um channel between the second and third columns of shards, where they come
down to the spine centre. The six clock pins sit together in the middle of that group. The south
edge has no pins.

In the table a position is measured from the die's lower left corner, along y on the west and east
edges and along x on the north edge. ``flow/lde_engine/floorplan.tcl`` places the pins by name and
has not changed since the first floorplan, so the table holds for every layout.

.. include:: lde_engine_pins.inc

Supplies and bumps
------------------

The engine has one supply, VDD and VSS, shared by the standard cells and the 48 SRAMs. Timing is
signed off at 0.63 V and 100 C for the slow corner. The supply pins are the vertical M9 straps of
the mesh. VDD and VSS alternate, each 1.6 um wide and every 5.0 um for each net, over the height of
the core.

The engine expects bumps straight above it at a 50 um pitch, a VDD array and a VSS array offset by
25 um in x and y. Each bump lands on a 16 um pad, and three M9 straps of its net pass under every
pad. Only whole pads inside the die count, so the VSS array has one column and one row fewer.

=====  ====  ==============================  ============================  ===========
Net    Pads  Pad centres in x (um)           Pad centres in y (um)         Feed points
=====  ====  ==============================  ============================  ===========
VDD    128   13.8 + 50i, i = 0 to 15         19.4 + 50j, j = 0 to 7        384
VSS    105   38.8 + 50i, i = 0 to 14         44.4 + 50j, j = 0 to 6        315
=====  ====  ==============================  ============================  ===========

``scripts/bump_pads.tcl`` (``make pads``) derives the pads from the floorplan database and writes
their feed points, one on every M9 strap under a pad, into ``signoff/lde_engine.bumps.toml``, where
sign-off's grid analysis reads them. ``make pads-check`` compares the committed file with a fresh
one.

If the chip's bumps stand on one 50 um grid, each engine must sit where its own pads meet them, so
its origin lies 13.8 um west and 19.4 um south of a chip VDD bump. Because 777.6 um and 388.8 um are
not multiples of 50 um, two engines side by side stand 800 um apart origin to origin (22.4 um
between them), and two engines one above the other 400 um apart (11.2 um between them).

The engine's static drop is measured from these pads, so the drop in the package, the bumps and
the chip's own distribution lies outside the engine's share (see Power below) and belongs to the
chip's budget.

Clocks
------

=============  ========================  ==============  ===========================
Clock port     Period                    Modes           Mean arrival at the port
                                                         registers, SS, TT and FF (ps)
=============  ========================  ==============  ===========================
``clk``        943 ps                    func            877.7, 660.3, 539.9
``hclk``       2.0 ns, asynchronous      func            225.9, 161.7, 126.6
               to clk
``scan_clk0``  10 ns, rising at 0        shift, capture  963.5, 723.1, 586.5
``scan_clk1``  10 ns, rising at 2.5 ns   shift, capture  1,122.9, 816.4, 651.8
``scan_clk2``  10 ns, rising at 5.0 ns   shift, capture  1,115.6, 810.6, 646.3
``scan_clk3``  10 ns, rising at 7.5 ns   shift, capture  none at the engine's own
                                                         level
=============  ========================  ==============  ===========================

The arrivals are sign-off's mean clock arrival at the engine's own level, from the clock pin with
extracted parasitics, measured on ``lde_engine_route_4`` (``lde_engine_signoff_4``). They are the
reference from which the port budgets count. At that level scan_clk1 and scan_clk2 clock only the
lockup latches, and scan_clk3 clocks only shards 3 and 7, whose registers sit inside the shard
view. Around the mean, the engine's own registers on clk are clocked 605.9 to 946.9 ps after the
pin at SS and the shard clock pins 608.3 to 667.2 ps after it (``make report-targets`` on
``lde_engine_route_4``). Inside a shard the registers follow the shard's clock pin by 287.2 ps at
SS on average (``lde_shard_route_5``).

Every port budget below counts from the mean arrival and not from the clock pin. A chip register
that talks to the engine gets the whole outside budget only when its own clock arrives with the
engine's port registers, that is about 878 ps after the engine's ``clk`` pin at SS. The budget for
this latency is given in *Thrift-LDE specification*, Clocks and modes. Every clock pin, like every
other input, is assumed to be driven by a BUFx4 cell and to see 10 fF from outside.

Port budgets
------------

The outside delay is the time a port leaves to the chip, counted from the mean arrival of its
clock at the engine's port registers. The minimum outside delay is 0 on every port.

==================================  ===============  =============  =============  ================
Ports                               Clock            Input, max     Output, max    Modes
==================================  ===============  =============  =============  ================
``s_axis_*``                        clk              420 ps         420 ps         func
``m_axis_*``                        clk              380 ps         380 ps         func
``ahb_*``                           hclk             1.0 ns         1.0 ns         func
``scan_in``, ``scan_out``           clk              236 ps         236 ps         func
``rst_n``, ``hresetn``              own clock,       asynchronous                  func
                                    at the pin
``scan_mode``, ``scan_en``          none             static (0)                    func
every other timed port              scan_clk0        4 ns           4 ns           shift, capture
                                    (``scan_out``:
                                    scan_clk3)
==================================  ===============  =============  =============  ================

The stream budgets are given for each interface, so the fill stream's ``s_axis_tready`` takes
420 ps and the output stream's ``m_axis_tready`` takes 380 ps. Both streams are registered at the
die edge, which leaves more than half a cycle inside. In the functional mode ``scan_en`` is 0, so
``scan_in`` reaches only the scan inputs of the first flops and ``scan_out`` shows the last flop of
each chain. These ports keep a quarter of the period outside. The resets are asynchronous at the
pins and reach only the first stage of their synchronizers, so they have no hold check and their
arrival is bounded to one clk period. In the test modes the tester's 4 ns apply to every timed
port, ``scan_en`` and the resets included, and ``scan_en`` to the shards on later phases has one
test cycle more.

The limits stand in ``signoff/lde_engine.limits.toml``, with the scan ports' functional budget in
``signoff/lde_engine.toml``, and the mode constraints ``constraints/lde_engine.func.sdc``,
``.shift.sdc`` and ``.capture.sdc`` apply them. The flow repairs the fill inputs against 480 ps
outside in place of 420 (``constraints/lde_engine.flow.sdc``). On the routed wire of
``lde_engine_route_4`` they came 43 ps short of what the global route had met, because on-chip
variation over the spine's clock latency takes most of their window.

Timing budgets between the levels
---------------------------------

Every shard port is registered on both sides: in the spine or in the neighbouring shard. The shard's
constraints give the outside 60% of the 943 ps period (566 ps) for the far register's clock-to-output,
the engine's wire and its repeaters, and keep 377 ps inside for the port buffer, the wire to the port
register and its setup. The ring hop between neighbouring shards and the broadcasts from the spine
centre are the long wires this budget covers. ``scan_en`` changes only between shift and capture, on
the tester's 10 ns clock, so its setup is bounded to the 6 ns that the tester's 4 ns leave, and its
hold check stays.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized by two flops in its
own clock and applied synchronously, and each is also synchronized into the other clock, so that
the command FIFO and the status crossing stay in reset while either reset is active. Both clocks
must run while a reset is applied, since nothing is reset without a clock edge.

============  ================  =========================================================
Reset         Minimum length    Applied alone
============  ================  =========================================================
``rst_n``     16 ns (8 hclk     Ends any step in progress, or the error state of an order
              cycles), both     error, and drops its outputs. Clears the core, the shards,
              clocks running    the command FIFO and the status crossing, so the copied
                                counters read 0. CTRL and the STATUS flags keep their
                                values, STATUS shows CORE_RESET, and CMD writes get an
                                ERROR response until the core has left reset.
                                ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
                                sixth clk edge after the pin falls (the seventh when the
                                synchronizer's first stage resolves late).
``hresetn``   16 ns (8 hclk     Clears the AHB-Lite registers, the status flags, the copied
              cycles), both     counters and the command FIFO, so queued commands are lost.
              clocks running    A running step goes on and sends its outputs. Its STEP_DONE
                                is reported only if it ends after the status crossing has
                                left reset. The core's error state after an order error
                                also survives, and STATUS.ERROR_STATE shows it from the first
                                access after the reset, so software recovers with CLEAR. The
                                AHB-Lite outputs are at their reset values from the third
                                hclk edge after the pin falls (the fourth when the
                                synchronizer's first stage resolves late).
============  ================  =========================================================

The minimum length covers the synchronizer in the reset's own clock, the one into the other clock,
the three-stage pipeline to the shards and one gated clock edge, counted in the slower hclk
(*Thrift-LDE specification*, Resets). The two resets may overlap in any way and be released in
either order, and commands flow again once the later one has been released. What the ports show in
the first cycles after each reset is given in *Thrift-LDE interface*, Where requests meet. In
``scan_mode`` the synchronizers are bypassed and the tester drives both resets on scan_clk0
directly, within the 4 ns of the test modes.

Test access
-----------

The chip's test clock controller supplies four test clocks of 10 ns, phases of one tester clock a
quarter period apart, so that the shards never shift all at once. Phase p clocks shards p and
p + 4, and phase 0 also clocks the spine, its fabric side included.

============  ============  =====================================================
Clock         Rising edge   Clocks
============  ============  =====================================================
scan_clk0     0 ns          the spine, shards 0 and 4, the first lockup latches
scan_clk1     2.5 ns        shards 1 and 5, the second lockup latches
scan_clk2     5.0 ns        shards 2 and 6, the third lockup latches
scan_clk3     7.5 ns        shards 3 and 7
============  ============  =====================================================

``scan_mode`` selects the test clocks in place of clk and hclk and bypasses the reset
synchronizers. It is static, 0 in function and 1 for the whole test, in shift and capture. The
clock selects are AND-OR cells without glitch protection, so ``scan_mode`` may change only while
clk, hclk and the test clocks are all low. Both resets are applied after a return to function,
since the state left by the test is arbitrary. ``scan_en`` is 1 in shift and 0 in capture. In shift
it holds every clock gate open and every SRAM disabled, so shift never reads or writes an SRAM. It
changes only between shift and capture, a full test cycle ahead of the next pulse on any phase.

The engine has eight chains, each from ``scan_in[j]`` to ``scan_out[j]``. Chain j runs through the
spine's own segment j, then chain j of shards 0 and 4 (phase 0), 1 and 5 (phase 1), 2 and 6
(phase 2) and 3 and 7 (phase 3). A lockup latch, clocked by the launching phase and transparent
while its clock is low, sits at each of the three phase changes. ``scan_in`` is timed against
scan_clk0 and ``scan_out`` against scan_clk3.

=========  ===========  =============  ===============  ======================
Chains     Spine flops  Shard chains   Shift length     From scan_in to
                                                        scan_out
=========  ===========  =============  ===============  ======================
0 to 2     586          8 x 1,272      10,762           not inverted
3 to 7     586          8 x 1,271      10,754           not inverted
=========  ===========  =============  ===============  ======================

These are the chains of ``lde_engine_route_4`` on the shard of ``lde_shard_route_5``, traced by
``make scan-chains`` and shifted through in ``lde_engine_scan_sim_2``. The latches add no shift
cycle. The spine's segments are stitched after placement, so their length can change by a flop
from one layout to the next (585 and 586 in ``lde_engine_route_5``), and the chain descriptions
handed over with a layout are the reference for its test patterns.

Sign-off's capture mode times the four phases a quarter period apart, as in shift, so a path from
one phase to a later one captures in the same test cycle, and the pattern generator must model the
clocks the same way. The testbench's capture run drives the four phases as one clock, so the
staggered capture was timed but not simulated.

SRAM model
----------

Every SRAM is the platform's ``fakeram_256x128`` (16.72 x 84.0 um, all pins on M4 along one
edge), six in each shard. It is a placeholder. Its only timing view has one typical corner (0.7 V,
25 C) and constant tables: 218 ps from clock to read data at any slew and load, 50 ps of setup and
hold on every input, and 128.9 uW of leakage. Sign-off therefore times the SRAMs with that view at
SS, TT and FF alike, and the shard's constraints derate it by 10% (0.90 early, 1.10 late, on delays
and checks), twice the standard cells' derate, as sign-off requires for an instance with only a
typical view. For power, sign-off and the project's scripts count each SRAM as 4 mW while active
and 0.5 mW while idle, the specification's estimate, in place of the view's energies.

Every figure that rests on the SRAMs is therefore an estimate: the slack of the paths to and from
their pins, the decode workload's power and static drop, and the SRAMs' part of idle power (24 mW
idle and 192 mW at full load for the 48, left out of the idle ratio in ``lde_engine_scan_sim_2``).
A real 256x128 macro must take its place before tape-out, and the shard must then be built and
signed off again.

Misses that stand
-----------------

The shard's eighth layout passes its full sign-off run (``lde_shard_signoff_8``). The engine's
tenth layout, the default flow on that shard's views, was signed off in full as
``lde_engine_signoff_11``. Every miss stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 14 44 20 22

   * - Check
     - Figure
     - Run
     - State
   * - Engine setup, functional
     - -58.3 ps at SS from ``scan_in[4]`` into ``u_fill_dist.skid_last``'s scan input (3
       endpoints); output setup -15.2 ps at ``scan_out[0]`` from ``u_shard7/scan_out[0]``
     - ``lde_engine_signoff_11``
     - open: the scan ports' nets are buffered along the north edge over the top row of shards,
       where no repeater can stand, and their long pieces on M6 and M7 are slow
   * - Engine hold, every mode
     - met, worst +0.8 ps at FF inside the fill distributor
     - ``lde_engine_signoff_11``
     - closed
   * - Engine port skew
     - 75.0 ps at SS and 52.2 ps at TT (47.15 allowed), the fill distributor's port registers
       early on the routed wire
     - ``lde_engine_signoff_11``
     - open: the tree's step balances them on the placement's estimate of the clock wires
   * - Engine slew
     - 8 pins, worst 454.7 ps (320 allowed) at repeater inputs on the scan ports' nets; two shard
       ring inputs at 101.4 and 100.8 ps against the views' 100 ps edge
     - ``lde_engine_signoff_11``
     - open, with the scan ports' setup
   * - Flat timing of both levels
     - setup -21 ps at SS at the fill bus into ``u_shard5``, hold -12.2 ps at FF at the fill
       stream's skid registers
     - ``lde_engine_flat_9`` on ``lde_engine_route_9``; not run on ``lde_engine_route_10``
     - open
   * - Clock latency
     - 858.0 ps at the spine's registers and 881.1 ps at the shards' at SS, against the
       specification's budget of 655 ps
     - ``make report-targets`` on ``lde_engine_route_10``
     - open

The README gives the status of each.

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
