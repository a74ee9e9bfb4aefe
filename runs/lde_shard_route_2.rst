lde_shard: rebuild on the changed RTL and synthesis (in progress)
================================================================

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
