lde_shard: port registers off the mean, chain ends and route margins
====================================================================

Run: ``make shard-place``, ``shard-cts``, ``shard-grt`` and ``shard-route``, then ``make
shard-final`` and ``make shard-views``, all with ``NUM_CORES=6``, from synthesis on an empty build
folder, in a second checkout of this branch, beside the engine's runs of another checkout. Sign-off:
``signoff run signoff/lde_shard.toml -j 4`` (``lde_shard_signoff_5``). Picture:
``lde_shard_6_final.png``; congestion of the global route: ``lde_shard_5_1_grt_congestion.png``.
Excerpt: ``lde_shard_signoff_5.txt``.

Why
---

``lde_shard_signoff_4`` left three rows open: port-register skew (``clocks``), hold at three FF
endpoints (``slack``) and one clock-gate enable over the slew limit (``electrical``). The ECO that
was to mend the last two could not be routed (``lde_shard_eco_1``), so this layout reaches the
routed wire with the margins and structure that need no ECO.

Reading the clock arrivals of that run again, the 10 port registers over the limit at SS (47.2 ps
from the mean of 339.6 ps) were of two kinds. Two were early: chain ends that drive ``scan_out``
(``u_page_buf.read_data[5][60]`` and ``[5][65]``, -65.1 and -63.8 ps), behind a page read-data
clock gate that the tree put 64 ps early. Eight were late: ungated registers whose synchronous
reset takes ``rst_n``, which makes each of them a port register (``u_page_buf.g_sram[0].access``
and ``[1].access`` at +57.5 ps, six of the dot array's valid registers at +49.5 to +49.8 ps). The
ungated registers as a group came 31.7 ps after the mean, from +12 to +57.5 ps. The three clock
gates with enables straight from ports (``ring_in_valid``, ``cmd_valid``, ``prob_valid``) are not
among the 859 registers that sign-off counts, and their enables met setup (45.5 ps at the ring
gate). We removed them anyway: the same structure put the fill buffer 63 ps off the mean in
``lde_shard_route_1``, and with ``ring_in_valid`` tied low at shard 0 the engine's flat timing left
that gate's 32 registers untimed.

Changes
-------

- RTL: the probability pair, command and ring input registers load on every cycle, without an
  enable. Each is read only in the cycle that its valid register marks, so every port cycle is
  unchanged. Synthesis now infers 101 clock gates, none with a port in its enable's fan-in, and
  9,859 of 10,171 flops are gated (96.9%, was 97.7%).
- Scan stitching: at the shard, each chain ends on the flop nearest its ``scan_out`` pin whose D
  comes straight from an input port. It is a port register already, so the scan outputs add none.
  In this placement chain 6 would have ended on ``u_page_buf.read_data[5][66]``, of the same early
  group as in ``lde_shard_signoff_4``; every chain now ends on a fill-buffer register (the
  ``scan_stitch:`` lines below). Chains stay at 1,271 and 1,272 flops, and the engine's segments,
  which end on a shard's ``scan_in``, are not touched.
- Clock tree: the delay chain ahead of the ungated registers' subtree is shortened until they come
  at least 8 ps before the mean at this stage. In ``lde_shard_route_4`` that group was 9 ps late
  at the clock-tree stage and 32 ps late on the routed wire.
- Global route: hold margin 16 ps (was 10) and slew margin 25% (was 15%), in a stage hook of their
  own (``flow/lde_shard/grt.tcl``, which gives the reasons). On ``lde_shard_route_4``, hold fell by
  up to 14.8 ps from that stage's estimate to sign-off's extracted wire at a data input, and by up
  to 7.5 ps at a scan input; the enable of ``_80030_`` grew from 266.6 ps to 331.9 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Result read from the log
   * - Synthesis
     - 3.5 min
     - 46,624 cells (47,000 in ``lde_shard_route_4``), 10,171 flops, 101 clock gates
   * - Floorplan
     - 2.6 min
     - utilization 53.0%, die 184.9 x 170.6 um
   * - Placement
     - 16.6 min
     - setup +4.0 ps; chains 1,271 and 1,272 flops in 102 clock groups
   * - Clock tree
     - 12.3 min
     - 312 ungated registers 25.1 ps after the mean (7.3 to 45.3 ps), two delay buffers taken out,
       then 17.9 ps before it (-35.7 to +2.3 ps); setup +0.2 ps, hold +10.0 ps, 1,409 hold
       buffers (475 in ``lde_shard_route_4``)
   * - Global route, hold margin 20 ps
     - stopped after 31 min
     - 73 slew violations repaired with 158 buffers; 7,942 endpoints under the hold margin, 2,257
       hold buffers when stopped
   * - Global route, hold margin 16 ps
     - 33.2 min (21 of them in hold repair)
     - no overflow (M2 29.7%, M3 28.8%, M4 19.7%, M5 8.0%, M6 11.8%); 73 slew violations,
       158 buffers; 3,103 endpoints under 16 ps, 2,903 hold buffers; clock slack +0.1 ps
   * - Detailed route
     - 169 min (160 in the router), peak 21.0 GB
     - 19,019 violations after pass 0, then 2,705, 1,951, 49, 6, 6 and 0; wire 357,840 um,
       577,618 vias (357,729 um and 572,586 in ``lde_shard_route_4``)
   * - Final report and GDS
     - 5 min
     - ``6_final.odb`` and ``6_final.gds``

Tool lines (shortened):

::

  scan_stitch: chain 6 ends on port register u_page_buf.g_beat\[1\].data\[240\]$_DFF_P_
               in place of u_page_buf.read_data\[5\]\[66\]$_DFFE_PP_
  scan_stitch: 10171 flops in 8 chains of 1271 1272, by placement in 102 clock groups
  cts: 312 ungated registers 25.1 ps after the mean arrival (7.3 to 45.3, slow)
  cts: clkbuf_regs_0_clk taken out, ungated registers 3.1 ps after the mean (-14.7 to 23.3)
  cts: delaybuf_29_clk taken out, ungated registers -17.9 ps after the mean (-35.7 to 2.3)
  [INFO RSZ-0034] Found 73 slew violations.
  [INFO RSZ-0046] Found 3103 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2903 hold buffers.

The first global route, with 20 ps of hold margin, was stopped by hand. Its hold repair put one
buffer on each endpoint under the margin, most of them scan hops between 16 and 20 ps, and at the
rate it went the hold buffers would have come to about 8% of the cell area, the specification's
limit, and the stage to nearly an hour. With 16 ps the shard's own sign-off should keep hold above
zero on the worst fall seen, but the 4 to 6 ps that the engine's flat timing loses inside a shard
are not covered at every endpoint.

Sign-off (lde_shard_signoff_5)
------------------------------

The full run (``signoff run signoff/lde_shard.toml -j 4 --out build/signoff/lde_shard_signoff_5``)
had not ended when this record was written, so ``lde_shard_signoff_5.txt`` is not here yet. A
partial run of ``slack``, ``clocks`` and ``electrical`` (``--out build/signoff/shard5_timing``) had
judged two of the three:

::

  OPEN  electrical   18 of 19 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[2]
  FAIL  slack        54 of 55 items passed
        fail pending/*: nothing fails under the pending row lde_shard:slack: remove the row

- ``slack`` passes every timing item: setup +14.5 ps at SS (+23.6 ps before), hold +10.5 ps at FF
  (-0.65 ps before), the same in every mode. Its pending row is removed.
- ``electrical``: slew passes (worst 297.3 ps at SS, ``_60654_/A2``). A new failure takes its place:
  ``scan_out[2]`` is driven straight by its chain end, ``u_page_buf.g_beat[0].data[247]``, with no
  output buffer between (``assign scan_out[2] = _00834_`` in the exported netlist, with a
  ``load_slew`` buffer on the same net). Traced later (``lde_shard_eco_2``): the stitcher found
  no output buffer on the nets of ``scan_out[1]`` and ``scan_out[2]`` at placement and joined both
  ports to their chain ends; the global route's repair then buffered ``scan_out[1]`` for its load
  and not ``scan_out[2]``. No repair step removed a buffer, as this record first said.
- ``clocks`` was still running. Our own reading of that run's SS arrivals (its timing tables, not
  its verdict) puts the 853 port registers at -30.8 to +40.0 ps of the mean of 342.5 ps, none
  beyond 47.2 ps; TT and FF had not been written.

After the partial run, a script in the build folder goes on with the picture and congestion map,
``make shard-views`` and the project's own checks (``check-floorplan-shard`` on ``6_final.odb``,
``report-targets-shard``, ``check-shift-clocks-shard``, ``scan-sim-shard``), whose logs are in
``build/`` beside the stage logs.

Full sign-off (lde_shard_signoff_5)
-----------------------------------

``signoff run signoff/lde_shard.toml -j 4`` on this layout as routed (no ECO, see
``lde_shard_eco_2``), beside the engine's placement and routes; 2 h 30 min. Excerpt:
``lde_shard_signoff_5.txt``. The verdict is FAIL:

- 23 checks pass, among them slack in every mode and corner (setup +14.5 ps at SS, hold +10.5 ps
  at FF), crossings, drc (69 of 342 windows, as the deck samples them), lvs, gatesim, mutants,
  equiv, rtl, bench and coverage.
- ``clocks`` (open): port registers now pass at every corner. The clock-pin slew at TT fails:
  130.5 ps at the ``read_data[2]`` registers (60 allowed, 21 pins). The tree builder put that
  read-data gate's two leaf buffers (``clkbuf_4_6_0__42743_``, ``clkbuf_4_7_0__42743_``, BUFx8) at
  x = 51 um, y = 106 to 110 um, and their 9 and 12 registers at x = 80 to 89 um, y = 80 to 88 um,
  across an SRAM; the buffers' outputs switch in 21 ps and the wire takes the edge to 130 ps
  (our own reading with the TT Liberty files and ``6_final.spef``). ``lde_shard_route_4`` had no
  such pin.
- ``electrical`` (open): ``scan_out[2]`` as above; slew and capacitance pass.
- ``power`` and ``ir`` (error): the activity simulation's Verilator build of the flat shard had
  not ended after 60 minutes beside the engine's detailed route. ``record`` then fails because the
  power figure was not measured. The configuration now triples every time-out (``patience = 3``),
  and power and IR were run again on their own (``--only power,ir``, see below).

The project's own checks on ``6_final.odb``: ``check-floorplan-shard`` (utilization 55.4%, 6
macros, 52,979 nets held to M2 to M6, chains of 1,271 and 1,272 flops: all targets met),
``report-targets-shard`` (SLVT 9.79%, hold buffers 3.70% of the cell area with 4,312 buffers,
96.93% of the flops gated, clock insertion 256.7 to 377.7 ps, mean 294.1), ``check-shift-clocks-shard``
(0 of 10,171 scan cells unclocked) and ``scan-sim-shard`` (8 chains of 1,271 and 1,272 cells pass
in Icarus and Verilator): all pass. Shift IR of the shard, from the flat engine's shift simulation
(``lde_engine_scan_sim_2``): VDD 0.073%, VSS 0.084% (limit 0.5%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lde_shard_route_4`` / ``lde_shard_signoff_4``
     - ``lde_shard_route_5``
   * - Synthesized cells, clock gates
     - 47,000, 104 (3 with a port enable)
     - 46,624, 101 (none)
   * - Flops behind clock gates (synthesized netlist)
     - 97.7%
     - 96.9%
   * - Clock tree: setup, hold, hold buffers
     - +6.3 ps, +9.9 ps, 475
     - +0.2 ps, +10.0 ps, 1,409
   * - Global route: slew repairs, hold endpoints under the margin, hold buffers
     - 26 nets (15%), 326 (10 ps), 371
     - 73 nets (25%), 3,103 (16 ps), 2,903
   * - Global route: overflow, clock slack
     - 0, +6.2 ps
     - 0, +0.1 ps
   * - Detailed route: violations after pass 0, time
     - 18,439 to 0, 141 min (8 threads)
     - 19,019 to 0, 160 min (6 threads)
   * - Sign-off setup / hold / worst slew / port skew
     - +23.6 ps / -0.65 ps / 331.9 ps (1 pin over) / 65.1 ps (10 of 859)
     - +14.5 ps / +10.5 ps / 297.3 ps / not judged at this record (partial run)
   * - Output ports without a buffer
     - none
     - ``scan_out[2]``
   * - SLVT share, hold-buffer area
     - 11.45%, 2.39%
     - not measured at this record

Not run or open
---------------

- The full sign-off, its excerpt, the ``clocks`` check and the project's own checks on this layout
  had not ended (see above). The ``clocks`` row stays open; the ``electrical`` row now names the
  unbuffered ``scan_out[2]``; the ``slack`` row is removed on the partial run's judgment.
- The hold margin is 16 ps, not the 20 ps that would also cover the engine's flat timing at every
  data input. Flat timing was not run on this layout, and the engine was not rebuilt on it.
- The clock-tree estimate of the port registers (our own reading of ``4_cts.odb`` against the mean
  at the slow corner) spans -57.8 to +29.8 ps, the early end at ungated ``u_ctrl.value_reads``
  registers near their branch buffer. ``lde_shard_route_4`` moved that group 9 to 32 ps later from
  the tree to the routed wire; whether this layout lands inside 47.2 ps is for sign-off to say.
- ``make ci`` was not run as one command. Its parts were: ``model-test``, ``lanes-check``,
  ``reset-xsim``, the engine's lock, design, bench, coverage and mutants, the shard's lock, design,
  bench and coverage, ``ci-checks`` on this layout's global placement and ``early-shard``, all
  passing. ``early-engine`` was not run.
- The stitcher's error when no port register is left for a chain end (FLW-914) was not forced.

Power and IR, run again (lde_shard_power_5)
--------------------------------------------

``signoff run signoff/lde_shard.toml --only power,ir --out build/signoff/shard5_power -j 2``
with ``patience = 3``, beside the engine's sign-off: both pass (excerpt ``lde_shard_power_5.txt``).
67.27 mW on the decode workload at TT, 41.95 of it in the SRAMs; every pin annotated; static drop
VDD 0.174%, VSS 0.172% at ``clkbuf_sram_2`` (limit 0.4%; 0.223% and 0.217% in
``lde_shard_signoff_4``). The full run's ``record`` failure, a power figure not measured, is thereby
measured, but not in a full run.
