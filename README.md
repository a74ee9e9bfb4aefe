# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_shard routed (run lde_shard_route_3)](runs/lde_shard_6_final.png)

The design is **not signed off**. The shard's last full sign-off run (`lde_shard_route_3`) gave
SIGNOFF FAIL with 24 checks passing. Its fourth layout (`lde_shard_route_4`, M5 straps at half
the pitch) is routed clean, and its ECO stage (hold and slew repair on the routed database) had
not finished routing when this pass ended, so it has no full sign-off run yet. The engine's last
full run (`lde_engine_signoff_1`) failed; its rebuild met timing at the global route on views of
the shard's clock-tree database (`lde_engine_grt_1`) and has not been routed since. Every miss
stands in `signoff/pending` with its figure and cause (see *Status*). The table of runs is
`runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | open: setup passes; hold -0.65 ps at 3 FF endpoints before the ECO (`lde_shard_route_4`; -4.8 ps at 6 in `lde_shard_route_3`, closed in `_1` and `_2`) | `signoff run --only slack` in `lde_shard_route_4` | 2267f41 |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: func setup -262 ps (SS), hold -40 ps (FF); shift and capture hold -787 ps (SS) in the last sign-off; the rebuild meets setup (+0.2 ps) and hold at the global route's own estimate, on the shard's clock-tree views (`lde_engine_grt_1`) | `signoff run` in `lde_engine_signoff_1`; the flow's report | fb8f320, 2267f41 |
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
- The shard's M5 straps are at 2.7 um instead of 5.4 um, so that every rail reaches a via stack
  twice as often, since three layouts with different spreading of the clock buffers missed the VDD
  share with the drop in the rails between stacks. The shard was rebuilt on it
  (`lde_shard_route_4`): no global-route overflow, setup +6.2 ps at the global route's estimate,
  and a clean detailed route (0 violations) in 141 minutes at 8 threads beside other runs.
- The shard's flow has an ECO stage on the routed database (`make shard-eco-stage`, between the
  route and the final stage), which repairs slew and, new, hold on the extracted parasitics with
  10 ps of margin. On `lde_shard_route_4` it found one slew net and 290 fast-corner endpoints under
  the margin and put in 258 hold buffers.
- The engine's flow constraints bound the scan ports by the shift budget, the shards' `scan_in`
  hops are false for setup in the functional mode (reason in `doc/verification.rst`), the lockup
  latches of phases 1 to 3 follow the spine's raised target, and the global route puts the
  critical tenth of the nets on the upper layers. On views of the shard's clock-tree database the
  engine's global route met setup (+0.2 ps) and hold (+10.0 ps) at its own estimate, where the
  stock layer assignment left -198.9 ps at 474 endpoints (`lde_engine_grt_1`).

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- Shard `ir`: VDD 0.464% against its 0.4% share at a strong clock buffer in `lde_shard_route_3`.
  Three layouts with different spreading of the clock buffers missed it (best 0.435%,
  `lde_shard_route_1`). The fourth layout has the M5 straps at 2.7 um, but its `ir` check had not
  ended when the pass's runs stopped, so the grid change is not yet judged.
- Shard `slack`, `electrical` and `clocks`: before its ECO, `lde_shard_route_4` misses hold by
  0.65 ps at three FF endpoints, slew by 11.9 ps at one clock gate's enable, and port-register
  skew by 17.9 ps (SRAM read-data registers clocked early, 10 of 859). The ECO stage repairs hold
  and slew; its detailed route had not converged when the runs stopped, because its retry on a pin
  without an access point (DRT-1231) removed two whole scan-enable nets. The skew has no fix yet.
- Engine: not rebuilt to GDS in this pass. Its global route met setup and hold at its own
  estimate on views of the shard's clock-tree database (`lde_engine_grt_1`); it must be built again
  on the routed shard's views. The spine's clock tree still gets wire buffers from the design
  repair that follows the balancing steps. Its sign-off rows (`slack`, `clocks`, `electrical`,
  `ir`, `gatesim`, `rtl`, `equiv`) still carry the figures of `lde_engine_signoff_1` and the fixes
  made since, none of them yet run on a routed engine.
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
`signoff run --early` on both levels. It took 52 minutes on a clean clone of commit 2267f41 with an empty HOME, beside layout runs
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
