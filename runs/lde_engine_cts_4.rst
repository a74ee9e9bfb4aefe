lde_engine: clock tree with delay ahead of the gates
====================================================

Runs: the engine's clock-tree stage alone (``do-cts`` of the engine's ORFS make, 3 to 4 threads),
each on the placement of ``lde_engine_cts_3`` (views of ``lde_shard_route_2``). Trials E1 and T1
to T3 switched parts of ``flow/lde_engine/cts_repair.tcl`` by environment variables in a scratch
copy of commit 6ddc025; the last run is the committed stage of this record's commit, which
reproduced T3's figures exactly. Stage figures are from its log; the measurements below are
placement-estimate timing in OpenSTA sessions of one corner each (SS for setup, FF for hold).

What the tree looked like (E1, stock tree with ``-balance_levels``, no leaf padding):

- At most two gate levels: a root gate, then a gate that synthesis inferred. The tree builder
  buffers each gate's output down to one to five loads, so the ICGx1 delays are 25 to 77 ps; only
  the shard gates, which drive the shard pins, take 110 ps.
- Most of the spine's insertion is the tree builder's own delay chain (30 BUFx12 ahead of the
  ungated registers), placed to meet the gated subtrees. The spine's registers spread 806 to
  1,088 ps (5th to 95th percentile at SS); the fill distributor's subtree came out early, 792 to
  998 ps, since its unit gate is clocked at 439 ps.
- The step that clocks root-gate enable registers earlier moved ``u_seq.unit_clk_en[0]`` to 668 ps,
  while its own input comes from ``u_cdc.read_pointer`` at 1,096 ps (-320 ps), and its scan hop to
  ``u_seq.grid[1]`` missed hold by 407 ps. The hold repair stopped at RSZ-0060 after 7,359
  buffers, about 1,300 of its 2,118 endpoints being the early fill-distributor subtree.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup before / after repair (ps)
     - Hold before / after (ps)
     - Hold buffers
     - Cells
     - Spine registers, 5th to 95th percentile (ps)
   * - ``lde_engine_cts_3`` (leaf groups padded)
     - -566.7 / -365.0
     - not read / +9.7
     - 6,612
     - 32,936
     - 1,010 to 1,164
   * - E1: ``-balance_levels``, no leaf padding
     - -320.6 / -273
     - -407.3 / stopped (RSZ-0060)
     - 7,359
     - not read
     - 806 to 1,088
   * - T1: E1, pads ahead of each gate, no enable re-clocking
     - -323.4 / -319.2
     - -107.3 / +10.0
     - 3,824
     - 27,999
     - 1,038 to 1,088
   * - T2: T1, root gates ICGx4, the flow's clock buffers held from repair
     - -317.7 / -313.5
     - -167.4 / +9.9
     - 3,964
     - 28,229
     - 1,034 to 1,100
   * - T3: T2, enable re-clocking bounded by each register's input slack
     - -317.7 / -313.5
     - -303.9 / +9.8
     - 3,937
     - 28,194
     - 1,034 to 1,085
   * - Committed stage (T3)
     - -317.7 / -313.5
     - -303.9 / +9.8
     - 3,937
     - 28,194
     - not measured again

The committed stage takes 8.7 minutes (69 for ``lde_engine_cts_3``). It pads 22 BUFx4 ahead of 78
gates, raises the spine target to 1,046 ps and pads the shard pins to 728 to 746 ps at SS. Of the
enable registers only ``u_reset_ctrl.gates_open`` moves (1,054 to 774 ps); ``u_seq.unit_clk_en`` and
``shard_clk_en`` keep 7 and 17 ps of input slack and stay. T1 showed that timing repair swapped two
shard branches' pads to SLVT, which moved those shard pins 70 ps early, so the flow's clock buffers
are now held from it. The root gates' ICGx4 takes 50 ps where ICGx1 took 110, for about 30 to 40 ps
net on the shard gates' enables.

What is still open after the stage (T3, SS):

- ``scan_in[0]`` to ``u_fill_dist.skid_data[15]/SI``, -313.5 ps: the scan inputs' functional-mode
  budget in the flow SDC, the same in every run (-318 in ``lde_engine_cts_3``).
- The lockup latches of phases 1 and 2 (-98 ps), whose trees aim at the spine's target before it
  is raised; ``s_axis_tvalid`` port paths (-87 ps); the enable logic of the inferred gate
  ``_35124_`` (-72 ps); ``u_seq.phase[1]`` to ``shard_cmd`` (-33 ps).
- Fast-corner hold: no endpoint fails after repair; hold buffers are 6.9% of the cell area
  (10.6% in ``lde_engine_cts_3``, against a target below 8%).

A fifth trial (T4a: ``-no_insertion_delay`` with pads ahead of the ungated subtrees) lowered the
spine mean by only 55 ps for 287 pads and was not taken further.

Global route of the committed stage's database (the engine's ``do-5_1_grt`` with its hook
``flow/lde_engine/grt.tcl``, 8 threads): no overflow on M2 to M7 after 19 extra iterations (M2
23.3%, M3 5.8%); repair_design put 131 buffers on 130 nets over the slew limit; setup before the
stage's timing repair -548.2 ps (TNS -32.6 ns, 731 endpoints), the worst again at
``u_fill_dist.skid_data[15]``, so the global route's parasitics cost about 230 ps against the
placement estimate. The timing repair had not ended when the session's runs were stopped, and no
detailed route was started on it: timing is far from met.
