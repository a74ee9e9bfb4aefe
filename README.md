# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_shard routed (run lde_shard_route_4)](runs/lde_shard_6_final.png)

The design is **not signed off**. The last full sign-off of each level is still that of the
previous pass: the shard's fourth layout (`lde_shard_signoff_4`) misses hold by 0.65 ps at three
endpoints, one slew pin and port-register skew, and the engine built on its views
(`lde_engine_signoff_2`) misses hold at the fill bus and in the test modes, slew at 26 pins, port
skew and a scan-chain crossing, while flat timing finds the fill bus 264 ps late
(`lde_engine_flat_2`). This pass fixed the causes in the RTL, the views and the flows and rebuilt
both levels on them: the shard as `lde_shard_route_5`, and the engine through global route as
`lde_engine_route_3`, where it meets setup with no overflow and hold +9.0 ps. Neither new layout
has been signed off yet (see *Status*). Every miss stands in `signoff/pending` with its figure and
cause. The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | met on the fifth layout in a partial run (`slack`, `clocks`, `electrical` only): setup +14.5 ps, hold +10.5 ps (`lde_shard_route_5`); the last full run had hold -0.65 ps at 3 FF endpoints (`lde_shard_signoff_4`) | `signoff run --only` in `lde_shard_route_5` | 6f6d9c8 |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: func setup passes at every register, `scan_out[4]` -45.7 ps; func hold -13.1 ps (SS), -19.9 ps (FF) at the fill bus; shift and capture hold -121.5 ps (SS) at the fabric domain's inputs; the next layout `lde_engine_route_3`, on the previous shard's views, has no setup miss and hold +9.0 ps at its global route's estimate and is not signed off | `signoff run` in `lde_engine_signoff_2` | 2abe2af |
| Flat timing across the hierarchy | closed | open: func setup -264 ps (fill bus into the far shards, which the views pass), hold -30 ps; shift and capture hold -116 ps; 32 untimed shard-0 flops | `make flat-timing` in `lde_engine_flat_2` | 2abe2af |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_route_1` | 70aa9f9 |
| Shard cells | plan 27,000, limit 54,000 | 47,000 synthesized, 51,304 placed | `lde_shard_route_3` | fd1067f |
| Engine own cells | plan 15,000, limit 30,000 | 28,194 after the tree (the detailed placer's count) | `lde_engine_cts_4` | 9001e61 |
| SLVT share | <= 32% of cells | shard 11.45% (`lde_shard_route_4`); engine as built 11.2% (`lde_engine_route_2`) | `make report-targets` | 2abe2af |
| Hold buffers | < 8% of cell area | shard 2.39%; engine's own 4.49%, as built 2.51% (`lde_engine_route_2`) | `make report-targets` | 2abe2af |
| Flops behind clock gates | >= 95% | shard 97.7% of its own; 99.3% of the engine as built (`lde_engine_route_2`) | `make report-targets` | 2abe2af |
| Static IR drop, decode workload | shard 0.4%, engine 2.0% | closed: shard VDD 0.223%, VSS 0.217% (`lde_shard_signoff_4`); engine VDD 1.64%, VSS 1.60% at the bump pads (`lde_engine_signoff_2`) | `signoff run` | 01476f1, 2abe2af |
| Static IR drop, shift workload | shard 0.5%, engine 2.5% at 1.25 times the shift power (0.4% and 2.0% at its own) | closed on the routed levels of the last pass: shard VDD 0.073%, VSS 0.088%; engine VDD 0.259%, VSS 0.251% | `make shift-ir` in `lde_engine_scan_sim_1` (`lde_engine_route_2`, `lde_shard_route_4`) | a928237 |
| Idle power | <= 15% of full load | 2.7% for the whole engine (5.89 of 216.9 mW at TT) | `make idle-power` in `lde_engine_scan_sim_1` (`lde_engine_route_2`, `lde_shard_route_4`) | a928237 |
| Shard power, peak decode window | recorded | 67.1 mW (41.9 mW in the SRAMs) | `signoff run` in `lde_shard_route_3` | fd1067f |
| Scan chains within a partition | equal within one flop | shard: 1,271 and 1,272 flops; the flat routed engine's 8 chains of 10,762 and 10,754 cells (586 of the top, 3 lockup latches, a shard chain in each of the 8 shards) pass the shift simulation with the four phases (`lde_engine_scan_sim_1`), the shard alone in Icarus and Verilator | `make scan-chains scan-sim` | a928237 |
| Every scan cell clocked in shift | all | shard 9,947 and engine 4,603 of all, on the routed databases (the earlier SDC left 9,731 of the shard's untimed) | `make check-shift-clocks` | fb8f320 |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size (frozen, see below), the engine testbench, coverage and mutants in CI, the four-state reset
simulation, constraints for every mode at both levels, and the project's own checks for the SLVT
share, hold-buffer area, gated flops, clock insertion, routing layers, floorplan targets, scan
clocking and the shift simulations of the shard and the flat engine. At the shard, the fourth layout (`lde_shard_signoff_4`)
passes every sign-off check but three: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions, ir and setup in every mode.

Changed in this pass, with the runs that judged them:
- The shard's views take setup at a 100 ps input edge and hold at an ideal edge, and each data
  input carries that edge as its transition limit, so that the engine buffers and checks the edges
  it brings to a shard. Flat timing had found the fill bus 280 ps slower into a shard than the
  scalar views said. The engine's placement now puts 2,429 buffers on the nets over the limits
  (`lde_engine_route_3`).
- The engine's hclk mux takes its test clock from a tap of phase 0's tree instead of a chain of
  25 delay buffers from the port, whose cells, derated apart from the core's tree, had put the
  fabric registers 178 ps after the test modes' reference. Port-register groups are padded to the
  mean of every register, `scan_out` keeps its functional budget in the flow, and the AHB and scan
  inputs get hold repair for the test modes. At the global route of `lde_engine_route_3` the
  engine has no overflow, no setup miss and hold +9.0 ps, with hold buffers at 5.7% of the area.
  A hold margin of 25 ps everywhere cost 12% and was dropped. The layout stands on the views of the
  previous shard and is not the one to sign off.
- The functional mode's false path through the scan inputs is removed, since it matched no path,
  and the crossing entries follow the new chain ends.
- The shard (`lde_shard_route_5`): its probability pair, command and ring input registers load
  on every cycle, so that no clock gate takes an enable straight from a port; each chain ends on
  the flop nearest its `scan_out` pin whose data comes straight from an input port; the ungated
  register tree is brought to the mean arrival; and the global route repairs hold with 16 ps and
  slew with 25% of margin. It routed clean without an ECO (19,019 violations after the first pass, then 0, in 169 minutes) and was streamed to GDS; its full sign-off was still running when this pass landed.
- The shift simulation of the flat routed engine now builds in about 15 minutes (93 before) and
  passes on every chain; shift IR and idle power were measured on the routed levels
  (`lde_engine_scan_sim_1`). `make signoff` now runs every own check after the two sign-off runs.

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- Shard, fifth layout (`lde_shard_route_5`, routed clean with hold and slew margins of 16 ps and
  25% at the global route, no ECO): a partial sign-off passes `slack` (setup +14.5 ps, hold
  +10.5 ps) and slew (worst 297.3 ps), so the `slack` row is removed. `electrical` now fails on
  `scan_out[2]`, which its chain end drives with no output buffer, and `clocks` (65.1 ps in
  `lde_shard_signoff_4`, from two early chain ends and eight late ungated registers with a
  synchronous reset) had not been judged on it. The full sign-off `lde_shard_signoff_5` had not
  ended at this record.
- Both levels need sign-off on the new layouts: the shard's `lde_shard_route_5` needs its views and
  full run, then the engine built again on those views with the flow of
  `lde_engine_route_3` and routed, its full run, flat timing, the shift simulation, shift IR and
  idle power. Until then the rows of `lde_shard_signoff_4`, `lde_engine_signoff_2` and
  `lde_engine_flat_2` stand, each with the fix that has been made for it.
- The engine's clock tree is about 100 ps deeper than in `lde_engine_route_2` (mean 969 against
  865 ps at SS), and on-chip variation over that latency narrows the stream inputs' window between
  hold and setup. The global route's repair closed it on its estimate; the routed wire is not yet
  judged. Placement estimates put the spine's clock about 32 ps later than sign-off's extraction
  does, which the balances cannot see until the global route. A re-balance there stopped the
  step's design repair (`EST-0104`) and was dropped.
- The engine's detailed route of `lde_engine_route_3` was stopped 14 minutes in, to keep the
  machine's memory for the shard's route beside CI. The engine's `drc` and `mutants`, unfinished in
  `lde_engine_signoff_2`, have not been judged on a rebuilt layout.
- On the changed shard RTL the engine's mutant draw catches 27 of 30 (28 before) and 20 of 20 in
  control logic. The new survivor (shard 0's ring output data loading in every cycle) shows at no
  port, because the next shard reads that register only under `ring_out_valid`, with the reasons
  in *Thrift-LDE verification*; no test for it exists.
- The shard's mutant survivors 26 and 111 would show at the shard's own ports with its ring input
  held back by three slots, which needs a bench of the shard alone; survivor 24 needs a
  cycle-exact head latency, which the specification does not state.
- Idle power takes about 85 minutes, most of it compiling the testbench's workload; it was not
  made faster.

## RTL freeze

The RTL was frozen at commit 70aa9f9, from which the layouts of the first pass are built
(`lde_shard_route_1`, `lde_engine_route_1`). It changed twice since, each change listed with its
reason in `runs/runs.rst`. At commit 61ec082, for two sign-off reports of the first pass, the
shard's fill buffer takes its gate enables from its own registers (shard `clocks`), and the shard's
simulation-only assertions wait for the first reset (engine `gatesim`). At commit 1d953a3, for the
shard's `clocks` in `lde_shard_signoff_4`, the probability pair, command and ring input registers
load on every cycle, so that no clock gate takes its enable straight from a port; what leaves the
shard is unchanged in every cycle. The bench (16 runs), coverage and mutants passed on the changed
RTL in the CI run on a clean clone of f230509. Coverage of the engine bench at 70aa9f9 was 98.5% of lines and
98.1% of branches at the engine, and 98.8% and 98.2% over the shard's units, with no exclusion
(`signoff run --only coverage`, which CI runs). A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit and in `runs/runs.rst`.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD and ORFS in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.

The test command, which CI runs:

    make ci

It runs the model's own checks, the LANES elaboration check, the four-state reset simulation, `signoff
run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench,coverage` on the shard, the shard
flow through global placement with its constraint, placement, grid and floorplan checks, and
`signoff run --early` on both levels. It took 55 minutes on a clean clone of commit f230509 with an empty HOME, beside layout runs
(29 minutes on an idle machine at commit f675178, 14 of them in the mutants).

Beyond CI (`make help` lists them all):

- `make shard-final`, `make shard-views`, `make engine-final`: each level to GDS, stage by stage, in
  `build/LEVEL`; a stage reruns when the content of its inputs changes (`scripts/stamp.sh`).
- `make signoff`: both levels from a clean checkout to GDS, `signoff run` on each, and the project's
  own checks below.
- `make report-targets` (SLVT share, hold-buffer area, gated flops, clock insertion across the
  levels), `make check-floorplan` (utilization, pin sides, macro orientation, routing layers, scan
  chains), `make check-shift-clocks` (every scan cell clocked in the shift mode), `make flat-spef
  flat-timing` (both netlists with every copy's parasitics, each mode at SS and FF), `make pads
  pads-check` (the bump pads' feed points that sign-off's IR analysis of the engine reads).
- `make scan-chains scan-sim` (chain descriptions of each level and a shift simulation through
  every chain, the shard in Icarus and Verilator, the flat engine in Verilator), `make shift-ir`
  (static drop of both rails in the shift workload, from that simulation's activity), `make
  idle-power` (standard-cell power in the workload's idle window against full load).

Sign-off, the project's own checks and what each measures are described in *Thrift-LDE
verification*. No check of the `signoff` command is written, wrapped or copied here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lde_pkg.sv` holds LANES and the codes |
| `tb/` | the engine testbench; the shard is tested where it stands |
| `model/` | the bit-accurate reference model, its tests and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/xsim/` | the four-state reset simulation |
| `constraints/` | SDCs by level and mode, and each level's flow SDC |
| `flow/` | per-level flow settings and Tcl by stage |
| `scripts/` | scan swap and stitch, checks, views, pictures |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run records and layout pictures |
