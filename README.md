# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_shard routed (run lde_shard_route_3)](runs/lde_shard_6_final.png)

The design is **not signed off**. The shard's third layout (`lde_shard_route_3`) had a full
sign-off run with SIGNOFF FAIL: 24 checks pass, and VDD IR drop, fast-corner hold at six
endpoints, five slew pins and port-register skew stand in `signoff/pending`. The engine's last
full run (`lde_engine_signoff_1`, on the first pass's layouts) failed; its rebuild has reached the
clock-tree stage with the new tree (`lde_engine_cts_4`), and its misses are listed in
`signoff/pending` with their causes (see *Status*). The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | open: setup +21.3 ps (func, SS); hold -4.8 ps at 6 FF endpoints (closed in `lde_shard_route_1` and `_2`: +4.0 and +5.1 ps) | `signoff run` in `lde_shard_route_3` | fd1067f |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: func setup -262 ps (SS), hold -40 ps (FF); shift and capture hold -787 ps (SS) | `signoff run` in `lde_engine_signoff_1` | fb8f320 |
| Flat timing across the hierarchy | closed | open: func -262 ps setup, -64 ps hold; shift and capture -787 ps hold; 32 untimed shard-0 flops | `make flat-timing` in `lde_engine_flat_1` | fb8f320 |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_route_1` | 70aa9f9 |
| Shard cells | plan 27,000, limit 54,000 | 47,000 synthesized, 51,304 placed | `lde_shard_route_3` | fd1067f |
| Engine own cells | plan 15,000, limit 30,000 | 28,194 after the tree (the detailed placer's count) | `lde_engine_cts_4` | 9001e61 |
| SLVT share | <= 32% of cells | shard 11.4% (`lde_shard_route_3`); engine as built 14.8% (after its first tree) | `make report-targets`, `lde_engine_cts_1` | fd1067f, 8310243 |
| Hold buffers | < 8% of cell area | shard 2.3% (`lde_shard_route_3`); engine 6.9% after the new tree (`lde_engine_cts_4`) | `make report-targets`; a placement-estimate measurement | fd1067f, 9001e61 |
| Flops behind clock gates | >= 95% | shard 97.7% of its own (`lde_shard_route_3`); 99.3% of the engine as built (`lde_engine_cts_1`) | `make report-targets` | fd1067f, 8310243 |
| Static IR drop, decode workload | shard 0.4%, engine 2.0% | shard: VDD 0.464% (open; best 0.435% in `lde_shard_route_1`), VSS 0.368%; engine: VSS 22.7% (open, a grid defect), VDD passes | `signoff run` in `lde_shard_route_3`, `lde_engine_signoff_1` | fd1067f, fb8f320 |
| Static IR drop, shift workload | shard 0.4%, engine 2.0% | placed databases only: shard VDD 0.26%, VSS 0.28%; engine VDD 0.61%, VSS 1.15% (at 1.25 times the power); the routed levels need a shift simulation of their own netlists | `make shift-ir` | 7092436 |
| Idle power | <= 15% of full load | 3.0% for the whole engine (6.16 of 204.8 mW at TT; shard 0.8%, the engine's own logic 31%) | `make idle-power` on both `6_final` databases | 7092436 |
| Shard power, peak decode window | recorded | 67.1 mW (41.9 mW in the SRAMs) | `signoff run` in `lde_shard_route_3` | fd1067f |
| Scan chains within a partition | equal within one flop | shard: 1,271 and 1,272 flops, shift simulation passes on all 8 chains (`lde_shard_route_3`); engine's own segments 572 and 573, shift simulation of the placed flat engine passes (first pass) | `make scan-chains scan-sim` | fd1067f, 43f3e3c |
| Every scan cell clocked in shift | all | shard 9,947 and engine 4,603 of all, on the routed databases (the earlier SDC left 9,731 of the shard's untimed) | `make check-shift-clocks` | fb8f320 |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size (frozen, see below), the engine testbench, coverage and mutants in CI, the four-state reset
simulation, constraints for every mode at both levels, and the project's own checks for the SLVT
share, hold-buffer area, gated flops, clock insertion, routing layers, floorplan targets, scan
clocking and the shard's shift simulation. At the shard, the third layout passes every sign-off
check but four: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and setup in every mode.

Changed in this pass, with the runs that judged them:
- Synthesis keeps every flop that the RTL names (`flow/common/synth.tcl`: no `opt_mem`, whose
  dropped constant bit made `memory_map` rename the others one place off, and `-keepdc` on every
  `opt`, so that no flop is merged or replaced by a constant). The shard's `rtl` check went from
  1,872 differing registers (`lde_shard_signoff_2`) to a pass (`lde_shard_signoff_3`), for 981 more
  cells (47,006).
- The shard's clock-rail step counts a buffer's distance twice past its rail's last via stack.
  VSS drop now passes; VDD still misses (below).
- The engine's clock tree balances levels across the clock gates and pads ahead of each gate
  instead of below it, with ICGx4 root gates and the enable re-clocking bounded by each register's
  input slack (`lde_engine_cts_4`): setup at the clock-tree stage -313.5 ps (was -365), hold met
  with 3,937 buffers (was 6,612), 28,194 cells, and 9 minutes for the stage (was 69).
- Stage keys hash paths relative to the checkout (`scripts/stamp.sh`).

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- Shard `ir`: VDD 0.464% against its 0.4% share at a strong clock buffer. Three layouts with
  different spreading of the clock buffers missed it (best 0.435%, `lde_shard_route_1`). The drop
  sits in the M1 and M2 rails between via stacks 5.4 um apart, so the next attempt is a denser M5
  strap pitch.
- Shard `slack`, `electrical` and `clocks` of `lde_shard_signoff_3`: hold -4.8 ps at six FF
  endpoints of the fill buffer, five pins at 342 ps against the 320 ps slew limit, and 15 port
  registers up to 53.7 ps off the mean clock arrival (47.2 ps allowed). They are for a scripted ECO
  on the routed database (`flow/lde_shard/eco.tcl` repairs slew, not yet hold), not run yet.
- Engine: not rebuilt to GDS in this pass. At its clock-tree stage the worst setup path is the
  scan inputs' functional-mode budget (`scan_in[0]`, -313.5 ps), then the phase 1 and 2 lockup
  latches (-98 ps), `s_axis_tvalid` (-87 ps) and one inferred gate's enable (-72 ps). The shard's
  new layout is larger (31,950 um2 against 31,256), so the engine's floorplan must take its new
  views. Its sign-off rows (`slack`, `clocks`, `electrical`, `ir`, `gatesim`, `rtl`, `equiv`) still
  carry the figures of `lde_engine_signoff_1` and the fixes made since.
- Flat timing (`lde_engine_flat_1`) failed in every mode for the engine's causes, and finds 32 scan
  flops in shard 0 that go untimed flat because the engine ties shard 0's `ring_in_valid` low, so
  that OpenSTA takes their clock gate's output as constant; the shard's own sign-off times them.
- The shift simulation of the flat routed engine and the shift IR of the routed levels wait for
  the engine's route (the shift IR figures below are from placed databases).

## RTL freeze

The RTL was frozen at commit 70aa9f9, from which the layouts of the first pass are built
(`lde_shard_route_1`, `lde_engine_route_1`). It changed once since, at commit 61ec082, for two
sign-off reports of that pass (listed with their reasons in `runs/runs.rst`): the shard's fill
buffer takes its gate enables from its own registers (shard `clocks`), and the shard's
simulation-only assertions wait for the first reset (engine `gatesim`). The bench (16 runs) and
coverage passed on the changed RTL (`signoff run signoff/lde_engine.toml --only
lock,design,bench,coverage`). Coverage of the engine bench at 70aa9f9 was 98.5% of lines and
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
`signoff run --early` on both levels. It took 29 minutes on a clean clone (commit f675178), 14 of
them in the mutants.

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
