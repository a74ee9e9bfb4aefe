lde_engine: leaf groups balanced, on the routed shard's views
=============================================================

Run: ``make engine-grt NUM_CORES=8`` at commit 6ddc025, on the views of the routed shard of
``lde_shard_route_2`` (``make shard-views``: mean register insertion 310.5 ps at SS, 191.5 ps at FF).
Synthesis, floorplan and placement ran first (22,653 cells placed, setup TNS -138 ps at placement).
The clock-tree stage took 69 minutes, almost all of it in the leaf-group balancing. The run was
stopped in the global route once the stage's figures were read, so no route or sign-off followed.
An earlier start at commit 6665a33 stopped after 53 minutes in the second balancing pass, which
gave a pad buffer a name that the first pass had taken (fixed in 6ddc025).

What ``flow/lde_engine/cts_repair.tcl`` and ``cts_balance.tcl`` printed (slow corner):

- Shard pins after their branches 346 to 569 ps, spine target 880 ps, raised to 1,049 ps (the
  latest tenth of the leaf groups).
- Phase 0, 420 leaf groups from 674 to 1,104 ps. First pass: no gate moved, 42 groups moved
  earlier, 103 padded with 508 BUFx4, leaving 1,029 to 1,175 ps. Second pass: 10 gates moved
  earlier, 38 groups moved, 269 groups padded with 1,799 BUFx4, leaving 1,032 to 1,194 ps.
- Shard pins padded to 734 to 752 ps (12 to 17 buffers each). Spine mean 1,063 ps.
- Test mode: fabric registers from 315 to 1,110 ps over 32 buffers, against the core's 1,107 ps.

Timing of the stage: setup -566.7 ps before repair, -365.0 ps after (TNS -26 ns, 50 endpoints),
hold +9.7 ps after 6,612 hold buffers; 32,936 cells in the detailed placer's count.

The worst path shows what went wrong. ``u_fill_dist.main_user[1]`` is clocked at 1,169 ps behind
20 pad buffers, and it starts the enable of the inferred gate ``_35127_``, which is clocked at
548 ps, so the enable logic (783 ps of it, two long wires among it) has 943 - 621 ps. Padding leaf
groups to a late target delays the registers that start clock-gate enables while their gates stay
early, and in the second pass the moves of the first made many groups early again, so most of the
pad buffers came then. The balancing by leaf group was given up after this run; the trials that
replaced it are in ``lde_engine_cts_4.rst``.
