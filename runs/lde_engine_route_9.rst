lde_engine: ninth layout, on the repaired RTL
=============================================

Runs: ``make engine-final NUM_CORES=8`` at commit 7d33a49 from an empty engine folder, on the
views of ``lde_shard_route_8``, with the RTL repairs of ``lde_engine_rtl_repairs_1``; then the ECO
stage with the new moves step (commit 74cf6ba, ``flow/lde_engine/eco_moves.txt``) and the final
stage again. Partial sign-off of the router's database before the ECO:
``signoff run signoff/lde_engine.toml -j 6 --only slack,clocks,electrical,exceptions`` in a folder
of its own; full sign-off of the ECO's database: ``signoff run signoff/lde_engine.toml -j 8
--record`` (``lde_engine_signoff_10``, excerpt ``lde_engine_signoff_10.txt``). Own checks:
``lde_engine_route_9_checks.txt``. Picture: ``lde_engine_6_final.png``.

Stages
------

==========================  ========  ==========================================================
Stage                       Time      Result read from the log
==========================  ========  ==========================================================
Synthesis to placement      8 min     setup -66.2 ps at ``u_fill_dist.skid_valid`` after the
                                      placement's repair (ideal clocks)
Clock tree, test-mode hold  11 min    shard pins padded to 780 ps at SS; spine target raised from
                                      936 to 1,069 ps by the latest tenth of the leaf groups; 15
                                      first stages (42 buffers) and 160 other crossing endpoints
                                      (400 buffers) in the shift mode
Global route                16 min    no overflow; design repair 476 slew violations (586
                                      buffers); setup repair ended at -62.6 ps
                                      (``u_fill_dist.skid_valid``, 3 endpoints); hold repair 178
                                      buffers, -2.9 ps left
Detailed route (8 threads)  70 min    9,584 violations after pass 0, then 1,006, 532, 2, and 1 or
                                      2 from the fifth pass to the last; peak 13.3 GB
Final report and GDS        6 min
ECO (moves), final again    5 + 6 min see below
==========================  ========  ==========================================================

The router's last violation
---------------------------

The detailed route ended with one violation::

    violation type: Metal Spacing
        srcs: net:VDD net:delaynet_113_clk
        bbox = (474.3390, 214.6590) - (474.3650, 214.6860) on Layer M2

in the 0.16 um gap between ``delaybuf_113_clk`` and ``delaybuf_114_clk``, two of the spine's
clock delay buffers in the row below ``u_shard7``. The ECO's held session put it back in the same
box with the net alone and with VDD rerouted too (FLW-938). Moving ``delaybuf_114_clk`` 0.216 um
to the right was undone by the legalizer, and 0.162 um to the left gave the same violation on
``delaynet_114_clk``. Moving ``delaybuf_113_clk`` 0.216 um to the left, onto the filler beside
``delaybuf_112_clk``, routed both nets clean (``eco: 0 routing violations after detailed
routing``, ``eco: 0 violations at the rerouted nets, 0 in all``). That move is the engine ECO's
default step now (``ENGINE_ECO_STEPS = moves``).

Partial sign-off of the router's database
-----------------------------------------

===================  ===========================================================================
Check                Result
===================  ===========================================================================
slack, setup         -19.2 ps at SS, ``u_fill_dist.fill_data[20]`` to ``u_shard5/fill_data[20]``
                     (7 endpoints)
slack, hold          -12.8 ps at FF, ``s_axis_tuser[3]`` to ``u_fill_dist.skid_user[3]`` (163
                     endpoints); -7.0 ps in shift and capture; -0.5 ps at TT
electrical           24 pins over the slew limit at SS, worst
                     ``clone_1_u_clock_ctrl.g_phase[0].u_mux.u_mux/A2`` at 869.7 ps (320 allowed)
clocks               fails on one clock pin: 103.5 ps of slew at TT at
                     ``u_reset_ctrl.gates_open`` (60 allowed); port skew 46.7 ps at SS (47.15
                     allowed)
exceptions           pass
===================  ===========================================================================

The worst slew pins are inputs of ``clone_1_u_clock_ctrl.g_phase[0].u_mux.u_mux``, a copy of phase
0's clock mux. The clock tree builder itself makes such copies: the placed database has none, and
``clock_tree_synthesis`` finds its nets with ``clonenet_1_clk_core`` (8 sinks) and a copy of unit
2's clock gate already among them. Its inputs reach the copy over long unbuffered nets, and the
register behind it, ``u_reset_ctrl.gates_open``, gets the slow clock edge. Two trials on this
placement, in a build folder of their own: the stock ``repair_clock_inverters`` step replaced by a
message gave the same copies and the same tree (stopped at the global route, whose figures were
those above), and ``set_dont_touch`` on the 21 cells of ``u_clock_ctrl`` before the builder kept
the mux and the gate from being copied but stopped the builder with ODB-0370 (it must disconnect a
gate's clock pin). The copy is left for the tree's repair step to mend, and that is not done yet.

Clock insertion is larger than in ``lde_engine_route_8``: a mean of 1,042 ps at the spine's
registers against 806 ps, with the shard pins at 729 to 761 ps against 558 to 583 ps
(``make report-targets``).

Full sign-off of the ECO's database (``lde_engine_signoff_10``)
-------------------------------------------------------------

``SIGNOFF FAIL lde_engine (not signed off): 25 passed; failed: gatesim, clocks; open: slack,
electrical``. The slack, electrical and clocks items are those of the partial run above. routing,
drc (609 of 3,042 windows, no judged marker), lvs, rtl, crossings, power (554.2 mW, 538.1 mW of
it in the shards) and ir (VDD 1.69%, VSS 1.51% at the bump pads, with the shards' power) pass,
as does levels with the shard's run in the same build folder.

gatesim failed only in the new ``test=scan_shift``, at every seed::

    ERROR [scan_shift] 4261.444 ns, clk cycle 3389: unexpected m_axis beat 66e47bf900000000020f0adc8a03e3a7, tlast 1

Shift fills the netlist's registers with the chains' data, so ``m_axis_tvalid`` can be high when
the clocks return, and the interface lets it stand until the sixth clk edge after ``rst_n`` falls.
The bench had emptied its expected beats before the reset while its sink kept taking beats at
random, so it took one. The RTL cannot show this, having no chains to shift. The bench's sink now
holds ``m_axis_tready`` low through that reset (commit a95295f), and ``signoff run
signoff/lde_engine.toml -j 4 --only gatesim`` on the same netlist then passed 24 of 24.

Not run on this layout: the flat timing, the shift simulation and the power reports.
