# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_engine routed with its eight shards (run lde_engine_route_5)](runs/lde_engine_6_final.png)

The design is **not signed off**. Both levels have been through sign-off in full: the shard's
fifth layout (`lde_shard_signoff_5`) and the engine built on it (`lde_engine_signoff_4`, which
passes drc, crossings, exceptions, power, IR, LVS and most of timing). Their misses were mended in
the flow and the RTL and checked in a sixth shard layout (`lde_shard_route_6`) and a fifth engine
layout on the same shard views (`lde_engine_route_5`), each routed clean and signed off in part:
the shard now meets slack and the electrical checks and misses port skew at one chain start and
clock slew at one pin; the engine closes the stream-input setup, the reset's test-mode hold, the
latches' clock slew, the scan-mode selects and the missing hold bound, and misses setup at a scan
input by 59.5 ps, test-mode hold into a synchronizer by 42.9 ps, port skew by 3 ps and slew on
one long wire. Fixes for the scan-input setup, the long wire and the shard's chain start are
in the flow but in no layout yet; the rest is open with its cause. Flat timing of both netlists
(`lde_engine_flat_4`) reads -87 ps of setup on the earlier engine. Every miss stands in
`signoff/pending` with its figure and cause. The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | met: setup +20.4 ps (SS), hold +0.8 ps (SS) on `lde_shard_route_6`; +14.5 and +10.5 ps in the full run on `lde_shard_route_5` | `signoff run` in `lde_shard_signoff_6_partial` and `lde_shard_signoff_5` | see runs.rst |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: in the full run on `lde_engine_route_4`, func setup -43.3 ps at `s_axis_tdata`, func hold -4.8 ps (FF), test-mode hold -100.7 ps at `rst_n`; on `lde_engine_route_5` (partial run), func setup -59.5 ps at `scan_in[0]` into a scan input (7 endpoints), func hold -3.7 ps (FF) inside the fill distributor, test-mode hold -42.9 ps into a synchronizer's first stage | `signoff run` in `lde_engine_signoff_4` and `lde_engine_signoff_5_partial` | see runs.rst |
| Flat timing across the hierarchy | closed | open: func setup -87 ps at `s_axis_tdata` (SS); func hold -13 ps (FF) at the fill bus into `u_shard1`; shift and capture hold -74 ps into the synchronizers' first stages | `make flat-timing` in `lde_engine_flat_4` (layout of `lde_engine_route_4`) | a369230 |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_signoff_5` | see runs.rst |
| Shard cells | plan 27,000, limit 54,000 | 46,618 synthesized, 52,738 routed | sign-off `size` in `lde_shard_signoff_5` | see runs.rst |
| Engine own cells | plan 15,000, limit 30,000 | sign-off `size` passes (`lde_engine_signoff_4`, `lde_engine_signoff_5_partial`); 31,613 cells as routed in `lde_engine_route_5`, with 3,148 hold buffers (`report-targets`) | `signoff run`, `make report-targets` | see runs.rst |
| SLVT share | <= 32% of cells | shard 9.85% (`lde_shard_route_6`); engine's own 9.18%, as built 9.75% (`lde_engine_route_5`) | `make report-targets` | see runs.rst |
| Hold buffers | < 8% of cell area | shard 3.63% (`lde_shard_route_6`); engine's own 4.91%, as built 3.78% (`lde_engine_route_5`) | `make report-targets` | see runs.rst |
| Flops behind clock gates | >= 95% | shard 96.93% of its own; 99.28% of the engine as built | `make report-targets` | see runs.rst |
| Static IR drop, decode workload | shard 0.4%, engine 2.0% | closed: shard VDD 0.174%, VSS 0.172% (`lde_shard_power_5`); engine VDD 0.914%, VSS 0.983% at the bump pads (`lde_engine_ir_3`) | `signoff run --only power,ir` on `lde_shard_route_5`, `lde_engine_route_4` | see runs.rst |
| Static IR drop, shift workload | shard 0.5%, engine 2.5% at 1.25 times the shift power | closed: shard VDD 0.073%, VSS 0.084%; engine VDD 0.278%, VSS 0.275% | `make shift-ir` in `lde_engine_scan_sim_2` | see runs.rst |
| Idle power | <= 15% of full load | 2.7% for the whole engine (5.92 of 217.0 mW at TT; the top's own cells 4.71 of 15.35 mW, a shard 0.15 of 25.21 mW) | `make idle-power` in `lde_engine_scan_sim_2` | see runs.rst |
| Scan chains within a partition | equal within one flop | shard: 1,271 and 1,272 flops; the flat routed engine's 8 chains of 10,762 and 10,754 cells (586 of the top, 3 lockup latches, a shard chain in each of the 8 shards) pass the shift simulation with the four phases | `make scan-sim` in `lde_engine_scan_sim_2` | see runs.rst |
| Every scan cell clocked in shift | all | shard 10,171 and engine 4,712 of all, on the routed databases | `make check-shift-clocks` | see runs.rst |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size (frozen, see below), the engine testbench, coverage and mutants in CI, the four-state reset
simulation, constraints for every mode at both levels, and the project's own checks for the SLVT
share, hold-buffer area, gated flops, clock insertion, routing layers, floorplan targets, scan
clocking and the shift simulations of the shard and the flat engine.

This pass, with the runs that judged it:
- The engine's full sign-off on `lde_engine_route_4` ended (`lde_engine_signoff_4`): drc passes
  on its 609 windows; it fails `levels` (the shard's own report says FAIL), `record` (no engine row
  in `runs/signoff.csv` yet; `make signoff` now records) and `rtl` on a pending row that this
  draw did not need; slack, clocks, electrical and constrained stay open as in
  `lde_engine_signoff_3`.
- Flat timing's script applies an exception `-to` hierarchical pins `-through` them and fails on
  any warning while the constraints are read. Before, OpenSTA dropped the functional false path
  into the shards' `scan_in` with a warning that the script let pass, so `lde_engine_flat_3`'s
  worst setup path (-121 ps) was a declared-false hop; `lde_engine_flat_4` reads -87 ps at
  `s_axis_tdata` on the same layout.
- The shard's sixth layout (`lde_shard_route_6`): the stitcher adds the missing port buffer on
  `scan_out`, and the tree step moves leaf clock buffers to their registers. Routed clean in 149
  minutes; partial sign-off: slack (+20.4 ps setup, +0.8 ps hold) and electrical pass; open: port
  skew 64.9 ps at the first flop of chain 7 (a port register by its `scan_in`) and clock slew
  65.4 ps at TT at one register hung on a mid-level tree net. The full run was not made.
- The engine's fixes (one RTL change after the freeze, see below; the stitcher; the tree step;
  the flow constraints) on the same shard views (`lde_engine_route_5`), routed clean in 129
  minutes; partial sign-off as above.

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- No layout carries the fixes made after `lde_shard_route_6` and `lde_engine_route_5` (commits
  a5dfa6d and f1e861b): chains start on the port register nearest their `scan_in` pin, the engine
  times `scan_in` at the functional quarter period as sign-off does, and `scan_mode` gets a
  repeater. Not yet addressed: the test-mode hold into the synchronizers' first stages (the flow's
  functional constraints keep the two domains apart), the register on a mid-level tree net in the
  shard, the shard inputs' 100 ps edge (166.5 ps), and port skew at the fill distributor's skid
  registers (50.0 ps against 47.2).
- The engine is not yet built on the views of `lde_shard_route_6`, and neither new layout has a
  full sign-off run; the next pass builds the shard with the chain-start fix, the engine on its
  views, and signs both off in full.
- No ECO was made on either routed level. Given the whole routed database, the router reworked
  the layout at the cost of a full route (`lde_shard_eco_1`, `lde_shard_eco_2`). The shard's ECO
  now routes only its changed nets against the fixed wiring of the others, and on a copy of
  `lde_shard_route_6` its hold step routed 12 buffers in minutes without a new violation
  (`lde_shard_eco_3`). No ECO database has been through the final stage and sign-off yet.
- Flat timing lists a functional setup check at the first chain flop's scan input (`scan_in[1]`,
  -75 ps in `lde_engine_flat_4`) that sign-off's functional timing of that layout did not; the
  cause was not traced.
- The engine's mutant draw catches 27 of 30 and 20 of 20 in control logic. Its three survivors
  change nothing at the engine's ports. One of them, a root gate's test enable stuck at 1, keeps
  that gate open while the engine is idle, which the four-state reset simulation now checks outside
  sign-off's draw; the other two break no specified behaviour (*Thrift-LDE verification*). With the
  shard's own bench, the shard's draw catches 30 of 30 and 20 of 20.
- Idle power takes about 85 minutes, most of it compiling the testbench's workload; on this
  pass's layouts its build was stopped twice by memory beside the sign-off runs before the third
  run passed.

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
`signoff run --early` on both levels. The steps run side by side in three lanes (`make -j 3`), one
step of a lane at a time, and each step's tools get the cores of its lane, 15 in all. The engine's
function checks have 6. The shard's synthesis, floorplan and placement, and then the engine's early
run on shard views of that placement, have 6. The short checks, the shard's function checks, the
grid check once the floorplan exists, the placed checks and the shard's early run share the other 3.
Each step's output is printed as one block when the step ends. A failed step fails `make ci` once
the steps that do not wait for it have run. CI took 31 minutes on a clean clone of commit 19f71d0
with an empty HOME, while layout and sign-off runs of other work held the load average between 12
and 32 (22 on average) on the machine's 15 cores. It took 24 minutes on a clean clone of 1591c26,
which has the same make files, at a load average of 10 to 20 (16 on average). Both are over the 20
minutes that CI aims at. In each run the two early runs, which ended it, waited for the shard's
placement (16 and 11 minutes), and the engine's function checks took 27 and 20 minutes. Timed one at
a time in a checkout of eecf113, at a load average near 17 (11 to 31), the same steps added up to 67
minutes. Before, when CI ran them one after another, it took 57 minutes on a clean clone of f1e861b
beside an engine layout run, and 29 on an idle machine at f675178.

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
