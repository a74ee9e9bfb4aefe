lde_engine: built, routed and signed off on the routed shard of lde_shard_route_5
================================================================================

Runs: ``make engine-route NUM_CORES=8 SHARD_VIEWS=<copy>`` from synthesis, then ``make
engine-final`` the same way, on views written by ``make shard-views`` from ``6_final.odb`` of
``lde_shard_route_5`` (the router's database, no ECO). The views were copied to a scratch folder
before the run so that the shard's folder could change beside it; they are byte for byte the views
in ``build/lde_shard/views`` (compared with ``cmp`` after the run). Flow and constraints as in
``lde_engine_route_3``, with no change. Sign-off: ``signoff run signoff/lde_engine.toml -j 4``
(``lde_engine_signoff_3``, excerpt ``lde_engine_signoff_3.txt``). Picture:
``lde_engine_6_final.png``; congestion of the global route: ``lde_engine_5_1_grt_congestion.png``.

Views
-----

Mean register clock insertion of the shard, read from the routed shard's extraction: 287.2 ps
(SS), 214.9 ps (TT), 173.7 ps (FF). The trial of ``lde_engine_route_3`` on views of the shard's
global route had 334.5 ps at SS, so the engine's tree balances to a shard 47 ps shallower.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result read from the log
   * - Synthesis, floorplan, placement
     - 14 min
     - chain 2's top segment ends on ``u_cdc.snap_perf_head_cycles[28]`` (fabric domain), which
       feeds ``u_shard0/scan_in[2]``; the crossing entry of ``signoff/lde_engine.toml`` follows it
   * - Clock tree
     - 14.4 min
     - shard pins 610 to 633 ps at SS after 6 to 15 pad buffers each; spine registers' mean 917 ps
       (SS), 564 ps (FF); setup -299.7 ps before repair, -17.3 ps after (7 endpoints, the root
       gates' enables); hold +10.0 ps with 4,105 hold buffers
   * - Global route
     - 46 min
     - no overflow; 406 buffers for slew and capacitance; setup +0.086 ps, hold +10.1 ps
       (16 hold buffers)
   * - Detailed route
     - 105 min (100 in the router), peak 13.1 GB
     - 8,888 violations after pass 0, then 821, 395, 8 and 0; 306,287 vias
   * - Final report and GDS (the shard's GDS merged in)
     - 17 min
     - ``6_final.odb``, ``6_final.gds``

Own checks on the routed levels
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make report-targets-engine``
     - SLVT 7.96% of the engine's own cells, 9.66% of the engine as built (limit 32%); hold buffers
       6.59% of the engine's own cell area and 3.89% as built (limit 8%); flops behind clock gates
       99.28% as built (86.75% of the engine's own); clock insertion at the engine's registers 605.9
       to 946.9 ps (mean 893.7) on clk, shard clock pins 608.3 to 667.2 ps
   * - ``make check-floorplan-engine`` on ``6_final.odb``
     - all targets met: utilization 86.6%, 8 macros, die 777.6 x 388.8 um, 32,712 nets held to M2
       to M7, chains of 586 flops
   * - ``make check-shift-clocks-engine``
     - PASS, 0 of 4,712 scan cells unclocked
   * - ``make pads-check``
     - failed first: every committed bump pad stood 2.16 um off in y from those of this floorplan
       (the cause in the floorplan was not traced). Regenerated with ``make pads``; ``pads-check`` then
       passes

Sign-off (lde_engine_signoff_3)
-------------------------------

``signoff run signoff/lde_engine.toml -j 4`` from 00:26, beside the own checks below. At this
record (after 2 h 13 min) it had judged every check but ``drc`` and ``record`` (``mutants`` passed), so the
run's report and excerpt are not committed; the verdicts below are read from its log
(``runs/lde_engine_signoff_3.txt`` follows only if the run ends before the record lands).

::

    PASS  lock size placement design structure equiv grid macros parasitics corners bench power
          lvs sdc ir coverage routing gatesim
    FAIL  crossings    11 of 12   (only: the pending row lde_engine:crossings is no longer needed)
    FAIL  exceptions    3 of 4    (only: the pending row lde_engine:exceptions is no longer needed)
    OPEN  electrical   10 of 19   slew: 56 pins at SS, worst 0.92 ns at the phase muxes' selects
    OPEN  slack        37 of 45   func setup -43.3 ps (SS), func hold -4.8 ps (FF), test hold -100.7 ps
    OPEN  constrained  25 of 26   hclk to clk into u_shard0/scan_in[2]: no hold bound
    OPEN  clocks       14 of 18   port skew 49.3 ps at SS (47.2), lockup-latch clock slew 60.86 ps at TT
    FAIL  rtl           6 of 7    16 cycle-0 differences at u_shard*/cmd_arg[15] and cmd_op[3]

Both removed pending rows are gone from ``signoff/pending``; every other miss has its row, with
its cause.

The run's ``ir`` used the bump pads of the earlier floorplan (its script's source boxes stand at
y = 21.56 um and so on, 2.16 um off those of this floorplan). ``power`` and ``ir`` were run again
on their own after ``make pads`` (``signoff run signoff/lde_engine.toml --only power,ir --out
build/signoff/engine4_ir -j 2``, excerpt ``lde_engine_ir_3.txt``): decode-workload drop VDD 0.914%,
VSS 0.983% at the bump pads (limit 2.0%), both at ``clkbuf_spine_delay_2_58``; 15.4 mW of the
engine's own cells on the workload at TT.

Sign-off in full (lde_engine_signoff_4)
---------------------------------------

``lde_engine_signoff_3`` was ended by the end of its session with ``drc`` unfinished. The same
layout was signed off again in full, from a checkout of commit c388ab2 (the configuration and
pending rows of that run): ``signoff run signoff/lde_engine.toml -j 8 --out
build/signoff/lde_engine_signoff_4``, 03:55 to 06:20, beside the shard's next layout. Excerpt:
``lde_engine_signoff_4.txt``.

::

    SIGNOFF FAIL lde_engine (not signed off): 23 passed; failed: rtl, levels, record;
      open: slack, clocks, electrical, constrained
    PASS  drc          3 of 3   (the deck on 609 of the die's 3,042 windows, 9,109 s)
    PASS  crossings exceptions power ir lvs routing gatesim mutants coverage bench sdc ...
    FAIL  rtl           7 of 8   only the pending row: this draw found no difference
    FAIL  levels        0 of 1   the shard's own report (lde_shard_signoff_5) says FAIL
    ERROR record        0 of 1   runs/signoff.csv had no lde_engine row
    OPEN  slack, clocks, electrical, constrained: the figures of lde_engine_signoff_3

- ``rtl``: the random comparison of this run found no difference at the four constant command bits
  that ``lde_engine_signoff_3`` found in cycle 0; it notes that they rest on 20,000 random cycles,
  not a proof. The RTL no longer has those registers (commit d44f45c); the pending row is removed.
- ``levels`` and ``record`` have pending rows; ``make signoff`` now runs both full sign-offs with
  ``--record``.
- ``ir`` read the bump pads regenerated for this floorplan and passes, as ``lde_engine_ir_3`` did.
