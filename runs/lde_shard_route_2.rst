lde_shard: rebuild on the changed RTL and synthesis
===================================================

Run: ``make shard-final NUM_CORES=8`` at commit df70b3b (RTL and synthesis of 61ec082, the shard's
clock rails fix of df70b3b), from an empty build folder. Figures are read from the stage logs in
``build/lde_shard/logs``. The run reached GDS (``6_final``) at 14:31; no views were written from it and no full sign-off
run was made on it.

- Synthesis: 46,025 cells (45,993 in ``lde_shard_route_1``); flops of unpacked arrays named by
  word and bit (``u_dot_array.exponent1[1][0]``, read in ``1_2_yosys.v``).
- Clock tree: no clock gate delayed for its enable (the fill buffer's gates now take their enable
  from the unit's registers); SRAM clock pins 155 to 166 ps at FF against their registers' 211 to
  213 ps; two BUFx12 of the ungated tree moved onto free VDD via stacks (``clock rails:`` lines);
  after repair setup +1.5 ps and hold +9.9 ps (estimate), 1,480 hold buffers, 49,000 cells.
- Global route: no overflow on any layer (M2 30.5%, M3 27.0%, M4 19.5%); repair_design with the
  15% slew margin, 191 hold buffers; clock slack +1.7 ps.
- Detailed route: 17,148 violations after pass 0, 2,021 after pass 1, 1,248 after pass 2.
- Detailed route: 23 violations after pass 3, then 0; antenna check 0 net and 0 pin violations.
- ``signoff run signoff/lde_shard.toml -j 6 --only clocks,electrical,slack`` on this GDS: slack
  54 of 54 items pass; electrical and clocks pass every item of their own (19 of 20 and 15 of 16, the last item of each
  being that its pending row no longer has a failure, so both rows were removed); setup slack
  +10.8 ps, hold +5.1 ps. This is a partial run, not the shard's sign-off.

Full sign-off run (lde_shard_signoff_2)
---------------------------------------

Run: ``make shard-views`` (one session a corner, from ``6_final.odb`` with its SPEF), then
``signoff run signoff/lde_shard.toml -j 6 --record`` on this GDS at commit 0f8ef97. Excerpt in
``lde_shard_signoff_2.txt``. The verdict is SIGNOFF FAIL: 25 checks pass, ``ir`` fails and ``rtl``
is open.

- ``ir`` fails on both rails at one BUFx12 of the register tree, ``clkbuf_1_1__f_clk_regs``
  (VDD 0.457%, VSS 0.466%, limit 0.4%). The cell sits 2.6 um past the last via stack of its rail,
  which stops at an SRAM halo 0.5 um further on, so its current reaches the M5 strap from one
  side only. The clock-rail step left it there because it moved only buffers more than half a
  strap pitch (2.7 um) from their stack. The next hot spots are the SRAM clock buffers on the top
  row (0.33% and 0.31%).
- ``rtl``: 1,872 of 10,083 registers differ (2,910 of 7,499 in ``lde_shard_signoff_1``); the
  macro inputs now match. ``points.txt`` lists 471 registers unmatched and 124 without a partner,
  around registers that synthesis merged (``u_ctrl.dot_read_row[1:0]`` into ``dot_read_tag[1:0]``)
  or emptied (``u_dot_array.quad_carry2[*][35]``); equivalence with the synthesized netlist and
  the gate-level simulations pass.
- Slack passes every mode and corner: setup +10.8 ps (func, SS, ``rst_n`` to
  ``u_ctrl.update_last``), hold +5.1 ps (func, FF, ``cmd_op[1]`` to ``u_ctrl.command_op[1]``).
  Clocks, electrical, drc, lvs, routing, power (66.2 mW) and the rest pass.

Own checks on the same database: ``make report-targets-shard`` (SLVT 9.8% of logic cells, hold
buffers 1.5% of cell area, 97.8% of flops gated, register insertion 281 to 376 ps at SS) and
``make scan-sim-shard`` (8 chains of 1,243 and 1,244 flops, every bit through in Icarus and in
Verilator, no unknown) pass.
