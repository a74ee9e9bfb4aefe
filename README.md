# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_engine routed with its eight shards (run lde_engine_route_10)](runs/lde_engine_6_final.png)

The design is **not signed off**. The shard signs off: `lde_shard_route_8`, built from an empty
folder on the current RTL, has the netlist of `lde_shard_route_7` and passes its full sign-off run
(`lde_shard_signoff_8`, SIGNOFF PASS, setup +1.0 ps and hold +4.8 ps at their worst corners), and
again on the current RTL, which its bench reads (`lde_shard_signoff_9`, SIGNOFF PASS, same figures). The
engine's tenth layout (`lde_engine_route_10`, on the current RTL and that shard's views) routes
clean, and its full sign-off `lde_engine_signoff_11` passes routing, drc, lvs, gatesim, rtl,
crossings, power, ir, hold in every mode and corner, and the function checks, and levels passes
when read again after the shard's new run (`--only levels`). It misses functional
setup by 58.3 ps at `scan_in[4]` into its chain's first scan input and by 15.2 ps at `scan_out[0]`
(SS), port skew by 75.0 ps against 47.15 at the fill distributor's port registers, and the slew
limit at 8 pins. The scan misses and six of the slew pins have one cause: the flow buffers the scan
ports' nets along the north edge over the top row of shards, where no repeater can stand. Every
miss stands in `signoff/pending` with its figure and cause. The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Sign-off, lde_shard | SIGNOFF PASS | SIGNOFF PASS (28 checks passed, 6 not applicable) on `lde_shard_route_8`, with the figures of `lde_shard_route_7`, again on the current RTL | `signoff run signoff/lde_shard.toml --record` in `lde_shard_signoff_9` (`runs/lde_shard_signoff_9.txt`) | d016470 |
| Sign-off, lde_engine | SIGNOFF PASS | SIGNOFF FAIL in `lde_engine_signoff_11` (full run on `lde_engine_route_10`, on the views of `lde_shard_route_8`): 25 checks pass, among them routing, drc, lvs, gatesim, rtl, crossings, power, ir and the function checks; slack, clocks and electrical are open, and levels failed because the shard's run in the build folder predated the RTL change; it passes read again after `lde_shard_signoff_9` (`--only levels`) (`runs/lde_engine_signoff_11.txt`) | `signoff run signoff/lde_engine.toml --record` | ebfd024 |
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | met: setup +1.0 ps (SS), hold +4.8 ps (FF); port skew 29.0 ps (47.2 allowed), clock-pin slew 35.2 ps at TT (60 allowed) | `lde_shard_signoff_8` | 7d33a49 |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: on `lde_engine_route_10`, func setup -58.3 ps from `scan_in[4]` into its chain's first scan input (SS, 3 endpoints) and output setup -15.2 ps at `scan_out[0]`; hold met in every mode and corner (worst +0.8 ps at FF) | `lde_engine_signoff_11` | ebfd024 |
| Flat timing across the hierarchy | closed | open: on `lde_engine_route_9`, func setup -21 ps at the fill bus into `u_shard5` (SS), hold -12.2 ps (FF) at the fill stream's skid registers; not run on `lde_engine_route_10` | `make flat-timing` in `lde_engine_flat_9` | 0213d63 |
| Clock latency at the registers (specification's budget) | 655 ps at SS | open: mean insertion 858.0 ps at the spine's registers and 881.1 ps at the shards' on `lde_engine_route_10` | `make report-targets` (`runs/lde_engine_route_10_checks.txt`) | ebfd024 |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_signoff_5` | see runs.rst |
| Shard cells | plan 27,000, limit 54,000 | 46,618 synthesized, 52,774 routed | sign-off `size`, `make report-targets` on `lde_shard_route_7` | 89bd9ca |
| Engine own cells | plan 15,000, limit 30,000 | 21,498 synthesized; sign-off `size` counts 20,035 cells of `lde_engine_route_10` without buffers and ties (45,000 allowed) | `lde_engine_signoff_11` | ebfd024 |
| SLVT share | <= 32% of cells | shard 9.76% (`lde_shard_route_8`); engine's own 9.85%, as built 9.77% (`lde_engine_route_10`) | `make report-targets` (`runs/lde_engine_route_10_checks.txt`) | ebfd024 |
| Hold buffers | < 8% of cell area | shard 3.73% (`lde_shard_route_8`); engine's own 5.70%, as built 3.86% (`lde_engine_route_10`) | `make report-targets` (`runs/lde_engine_route_10_checks.txt`) | ebfd024 |
| Flops behind clock gates | >= 95% | shard 96.93% of its own (`lde_shard_route_8`); 99.27% of the engine as built (`lde_engine_route_10`, 85,441 of 86,073 flops) | `make report-targets` | ebfd024 |
| Static IR drop, decode workload | shard 0.4%, engine 2.0% | sign-off's `ir`: shard VDD 0.188%, VSS 0.171% (`lde_shard_signoff_8`); engine VDD 1.70%, VSS 1.51% at the bump pads with the shards' power (`lde_engine_signoff_11`). With the shards' power, at 1.25 times the workload's power: engine 2.375% and 2.460% against its 2.5% share, shard 0.413% and 0.407% against 0.5% (estimates, `lde_shard_route_5` and `lde_engine_route_4`) | `signoff run`; `make power-reports` (`runs/power_decode.txt`) | see runs.rst |
| Static IR drop, shift workload | shard 0.5%, engine 2.5% at 1.25 times the shift power | closed: shard VDD 0.073%, VSS 0.084%; engine VDD 0.278%, VSS 0.275% | `make power-reports` (`runs/power_shift.txt`, layouts of `lde_shard_route_5` and `lde_engine_route_4`) | see runs.rst |
| Idle power | <= 15% of full load | 2.7% for the whole engine (5.92 of 217.0 mW at TT; the top's own cells 4.71 of 15.35 mW, a shard 0.15 of 25.21 mW) | `make idle-power` in `lde_engine_scan_sim_2` | see runs.rst |
| Scan chains within a partition | equal within one flop | shard: 1,271 and 1,272 flops (`lde_shard_route_7`); the flat routed engine's 8 chains of 10,762 and 10,754 cells pass the shift simulation with the four phases (`lde_engine_scan_sim_2`) | `make check-floorplan`, `make scan-sim` | see runs.rst |
| Every scan cell clocked in shift | all | shard 10,171 of 10,171 (`lde_shard_route_8`), engine 4,729 of 4,729 (`lde_engine_route_10`) | `make check-shift-clocks` (`runs/lde_engine_route_10_checks.txt`) | ebfd024 |
| Mutants | sign-off's bars | shard 30 of 30 and 20 of 20 in control logic; engine 27 of 30 and 20 of 20 | `signoff run --only lock,design,bench,coverage,mutants` (*Thrift-LDE verification*, Mutants) | f989fee |
| CI time | aim 20 min | 19.1 min on a clean clone of d016470 with an empty HOME, beside the shard's full sign-off at 8 cores and a detailed route at 6 threads; 13.3 min on one of 0213d63 beside the flat parasitic extraction | `.ci/run` | d016470 |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size (frozen, see below), the engine testbench and the shard's own testbench, coverage and
mutants in CI, the four-state reset simulation, constraints for every mode at both levels, the
project's own checks for the SLVT share, hold-buffer area, gated flops, clock insertion and its
segments, routing layers, floorplan targets, scan clocking, the shift simulations and the power
reports of both workloads, and the hand-off package (`make handoff`).

This pass, with the runs that judged it:
- The order-error recovery counts the core's error states. Each command word carries the count as
  the fabric side saw it at the write, STATUS.ERROR_STATE is its parity, and a CLEAR ends the error
  state only when it was written in that same error state. A second CLEAR written before
  ERROR_STATE read 0 again, queued behind a step that was then aborted, used to end that abort's
  error state and let the next queued step run on the rest of the aborted stream. The bench's new
  pass `abort_stale_clear` (in `test=abort`) fails on the RTL before the change and passes after
  it; bench 16 of 16, coverage 98.7% of lines and 98.3% of branches, mutants 27 of 30 and 20 of
  20 (`signoff run --only lock,design,bench,coverage,mutants`).
- The specification's step times say that a resident head takes its compute time until the
  stream's lead of one head is used up, and the interface and the specification state the error
  count.
- `lde_engine_route_10` on that RTL (`runs/lde_engine_route_10.rst`): routed clean by the router,
  so the ECO stage passes the database on unchanged by default now. The clock tree builder made no
  copy of phase 0's clock mux this time, and the slew at that copy's select and the clock slew
  behind it are gone. The mean clock insertion fell to 858 ps at the spine's registers (1,042 ps
  on `lde_engine_route_9`). Folding the builder's copies back into their originals, tried on
  `lde_engine_route_9`'s placement, raised the spine's latest leaf groups by 223 ps and was not
  kept.

Open, each with its reason (`signoff/pending` holds the rows):
- Engine slack and electrical on `lde_engine_route_10`: functional setup -58.3 ps at `scan_in[4]`
  into its chain's first scan input and -15.2 ps at `scan_out[0]`, and 8 pins over the slew limit
  (worst 454.7 ps against 320). The scan ports stand on the north edge over the middle channel,
  their chains begin at the fill distributor's port registers at the west end of the spine and end
  on `u_shard7`, and the flow buffers these nets along Steiner trees over the top row of shards,
  where no repeater can stand. `ENGINE_SCAN_WIRES=1` builds their repeaters down the middle channel
  and along the spine before the tree. Tried to a routed layout, it cleared the slew limit at every
  pin but left setup at -65.3 ps (`scan_in[4]`) and -79.7 ps (`scan_out[4]`): the paths are long by
  where the chains end, shard outputs 560 to 650 ps after their clock pin and first registers 520 to
  570 um from `scan_in`, so it stays off by default.
- Engine clocks on `lde_engine_route_10`: port skew 75.0 ps at SS against 47.15, the fill
  distributor's port registers early on the routed wire. The tree's step balances them on the
  placement's estimate; the ECO's portclocks step, which balances them on the extracted wire, is
  off by default because its rerouted wiring leaves shorts and corner spacings to held nets
  (`runs/lde_shard_eco_4.rst`).
- Flat timing: last run on `lde_engine_route_9` (setup -21 ps and hold -12.2 ps on the paths that
  sign-off reported there, `runs/lde_engine_flat_9.txt`); not run on `lde_engine_route_10`.
- The clock latency budget (655 ps): the spine's registers sit at 858 ps on `lde_engine_route_10`,
  and no tree is built to the budget yet.
- Streamed step time: after a head whose last page holds 1 to 8 tokens, the fill waits up to 118
  cycles before the next head's page 0, because both page buffers are still busy. A third page
  buffer or fill/read arbitration in the shard would remove the wait.
- Release 1.0 is not made: it needs one `make signoff` from a clean checkout of both levels that
  signs off.

## RTL freeze

The RTL was frozen at commit 70aa9f9, from which the layouts of the first pass are built
(`lde_shard_route_1`, `lde_engine_route_1`). It changed three times since, each change listed with
its reason in `runs/runs.rst`. At commit 61ec082, for two sign-off reports of the first pass, the
shard's fill buffer takes its gate enables from its own registers (shard `clocks`), and the shard's
simulation-only assertions wait for the first reset (engine `gatesim`). At commit 1d953a3, for the
shard's `clocks` in `lde_shard_signoff_4`, the probability pair, command and ring input registers
load on every cycle, so that no clock gate takes its enable straight from a port; what leaves the
shard is unchanged in every cycle. The bench (16 runs), coverage and mutants passed on the changed
RTL in the CI run on a clean clone of f230509. At commit d44f45c, for the engine's `rtl` in
`lde_engine_signoff_3` (cycle-0 differences at the shards' `cmd_arg[15]` and `cmd_op[3]`), the
top bit of each command field is a constant and no register; bench, coverage and mutants passed on
it (`signoff run signoff/lde_engine.toml --only lock,design,bench,coverage,mutants`), and
`lde_engine_route_5` is built from it; at commit 1f572c5 one of its assignments moved below the
declarations it reads, for Icarus, with no change in function. Coverage of the engine bench at 70aa9f9 was 98.5% of lines and
98.1% of branches at the engine, and 98.8% and 98.2% over the shard's units, with no exclusion
(`signoff run --only coverage`, which CI runs). A later RTL change needs a reason from a report, a
review finding or a failing test, named in its commit and in `runs/runs.rst`. The latest change,
for defects that simulation at the engine's ports found (`runs/lde_engine_rtl_repairs_1.rst`),
landed at commits 55c0470 (the shards' checks in scan shift), f7b634b (the abort's output beat,
the error state and its status bit), 9721d1f and 518869b (the streamed fill rate), and
`lde_shard_route_8` is built from it. The latest change, at commit 0f229e4, gives the order-error
recovery its error count, for the failing bench pass `abort_stale_clear`; bench, coverage (98.7% of
lines and 98.3% of branches at the engine) and mutants pass on it, and `lde_engine_route_10` is
built from it. The shard's RTL did not change.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD and ORFS in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.

The test command, which CI runs:

    make ci

It runs the model's own checks, the LANES elaboration check, the four-state reset simulation, `signoff
run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench,coverage` on the shard, the shard
flow through global placement with its constraint, placement, grid and floorplan checks, and
`signoff run --early` on both levels. The steps run side by side in three lanes (`make -j 3`), one
step of a lane at a time, and each step's tools get the cores of its lane, 15 in all. The engine's
function checks have 6. The shard's synthesis, floorplan and placement, and then the engine's early
run on shard views of that placement, have 6. The short checks, the shard's function checks, the
grid check once the floorplan exists, the placed checks and the shard's early run share the other 3.
Each step's output is printed as one block when the step ends. A failed step fails `make ci` once
the steps that do not wait for it have run. CI took 19.1 minutes on a clean clone of commit d016470
with an empty HOME, beside the shard's full sign-off at 8 cores and a detailed route at 6 threads,
and 13.3 minutes on one of 0213d63 beside the flat parasitic extraction. Earlier clones took 24 to
31 minutes under heavier load, and 57 when the steps ran one after another.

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
  idle-power` (standard-cell power in the workload's idle window against full load), `make
  power-reports` (static drop of both levels in the decode and shift workloads at 1.25 times their
  power, idle power and gated flops, with excerpts and drop maps in `runs/`), `make clock-segments`
  (clock arrival at each segment boundary of the routed levels).
- The engine's ECO stage passes the router's database on unchanged by default, since
  `lde_engine_route_10` routed clean. `ENGINE_SKIP_ECO=0` runs the steps that `ENGINE_ECO_STEPS`
  names. Its moves step shifts the cells of `flow/lde_engine/eco_moves.txt`, which names cells of
  `lde_engine_route_9` only, and ran last at commit 0da369f on that layout
  (`runs/lde_engine_route_9.rst`). Its other steps (portclocks, hold, slew, setup) leave corner
  spacings and shorts to held nets in their rerouted wiring (`runs/lde_shard_eco_4.rst`). They ran
  last with `ENGINE_SKIP_ECO=0 ENGINE_ECO_STEPS="portclocks hold"
  ENGINE_ECO_RETRY_SEED=flow/lde_engine/eco_retry_nets.txt` at commit df29fa2 on
  `lde_engine_route_8` (`runs/lde_engine_eco_5.rst`); that retry list names nets of that layout
  only. `make shard-eco-stage SHARD_SKIP_ECO=0` runs the shard's ECO (off by default), and
  `ENGINE_GRT_BALANCE=1` the engine's balance on the global route (off by default, see
  `runs/lde_engine_route_6.rst`). `ENGINE_SCAN_WIRES=1` rebuilds the scan ports' nets with held
  repeaters down the middle channel and along the spine before the clock tree (off by default; its
  trial is in `runs/lde_engine_route_10.rst`).

`make handoff` writes what chip integration takes from the final databases into `build/handoff`:
views, GDS, scan-inserted netlists, SPEF, SDC and chain descriptions of both levels, with a
`MANIFEST` of sizes and hashes. `HANDOFF_SHARD_RESULTS`, `HANDOFF_SHARD_VIEWS` and
`HANDOFF_ENGINE_RESULTS` point it at other databases. *Thrift-LDE integration notes* list every file.

Sign-off, the project's own checks and what each measures are described in *Thrift-LDE
verification*. No check of the `signoff` command is written, wrapped or copied here.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lde_pkg.sv` holds LANES and the codes |
| `tb/` | the engine testbench and the shard's own testbench |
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
