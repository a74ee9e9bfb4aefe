# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_shard routed (run lde_shard_route_2)](runs/lde_shard_6_final.png)

The design is **not signed off**. Both levels are routed with no violation and streamed to GDS, and
each has had its first full sign-off run: the shard's is SIGNOFF OPEN (23 checks pass, and rtl, ir,
clocks and electrical stand in `signoff/pending`), the engine's is SIGNOFF FAIL, its misses listed in
`signoff/pending` with their causes (see *Status*). The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | closed: setup +13.6 ps (func, SS), hold +4.0 ps (FF), extracted | `signoff run` in `lde_shard_route_1` | 28b73ff |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: func setup -262 ps (SS), hold -40 ps (FF); shift and capture hold -787 ps (SS) | `signoff run` in `lde_engine_signoff_1` | fb8f320 |
| Flat timing across the hierarchy | closed | open: func -262 ps setup, -64 ps hold; shift and capture -787 ps hold; 32 untimed shard-0 flops | `make flat-timing` in `lde_engine_flat_1` | fb8f320 |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_route_1` | 70aa9f9 |
| Shard cells | plan 27,000, limit 54,000 | 45,993 synthesized, 51,290 placed | `lde_shard_route_1` | 28b73ff |
| Engine own cells | plan 15,000, limit 30,000 | about 23,400 after the tree | `lde_engine_cts_1` | 8310243 |
| SLVT share | <= 32% of cells | shard 15.0%; engine as built 14.8% (engine after its tree) | `make report-targets`, `lde_engine_cts_1` | 8310243 |
| Hold buffers | < 8% of cell area | shard 3.3%; engine own 6.4%, as built 3.5% (after its tree) | `make report-targets`, `lde_engine_cts_1` | 8310243 |
| Flops behind clock gates | >= 95% | 99.3% of the engine as built (shard 97.8% of its own) | `make report-targets`, `lde_engine_cts_1` | 8310243 |
| Static IR drop, decode workload | shard 0.4%, engine 2.0% | shard: VDD 0.435% (open), VSS 0.389%; engine: VSS 22.7% (open, a grid defect), VDD passes | `signoff run` in `lde_shard_route_1`, `lde_engine_signoff_1` | 28b73ff, fb8f320 |
| Static IR drop, shift workload | shard 0.4%, engine 2.0% | placed databases only: shard VDD 0.26%, VSS 0.28%; engine VDD 0.61%, VSS 1.15% (at 1.25 times the power); the routed levels need a shift simulation of their own netlists | `make shift-ir` | 7092436 |
| Idle power | <= 15% of full load | 3.0% for the whole engine (6.16 of 204.8 mW at TT; shard 0.8%, the engine's own logic 31%) | `make idle-power` on both `6_final` databases | 7092436 |
| Shard power, peak decode window | recorded | 65.9 mW (41.9 mW in the SRAMs) | `signoff run` in `lde_shard_route_1` | 28b73ff |
| Scan chains within a partition | equal within one flop | shard: 1,243 and 1,244 flops; engine's own segments 572 and 573; shift simulation passes on all 8 chains of the routed shard and of the placed flat engine | `make scan-chains scan-sim` | 43f3e3c |
| Every scan cell clocked in shift | all | shard 9,947 and engine 4,603 of all, on the routed databases (the earlier SDC left 9,731 of the shard's untimed) | `make check-shift-clocks` | fb8f320 |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size (frozen, see below), the engine testbench, coverage and mutants in CI, the four-state reset
simulation, constraints for every mode at both levels, the shard's layout to GDS with DRC, LVS,
routing, equivalence, gate-level simulation, power and timing in every mode passing sign-off, and
the project's own checks for the SLVT share, hold-buffer area, gated flops, clock insertion, routing
layers, floorplan targets and scan clocking.

Second pass, in progress: the fixes below are committed and both levels are being rebuilt from
them; no sign-off run has yet been made on the rebuilt layouts, so every figure in this file
still names the first pass's runs.
- RTL at 61ec082 (see *RTL freeze*): shard `clocks` and engine `gatesim`.
- Synthesis keeps the RTL's word and bit names of unpacked arrays (`flow/common/synth.tcl`: the
  coarse section without memory widening), for `rtl` at both levels; the shard synthesizes to
  46,025 cells (45,993 before).
- Shard: the strong buffers of the ungated clock tree spread over the VDD via stacks at the
  clock-tree stage (`flow/lde_shard/clock_rails.tcl`, for `ir`), and the global route's design
  repair keeps a 15% slew margin (`electrical`).
- Engine: the shard grid's halo is 0.5 um at the pin edges, so that every spine VSS strap reaches
  the last row's rail (102 vias on it under a shard against 6, read on the floorplan; `ir`); the
  clock tree balances every leaf group of the spine to one target, moving late groups and gates to
  earlier nets of their gated trees and padding early ones (`flow/lde_engine/cts_balance.tcl`),
  and balances the fabric domain to the core in the test modes with buffers on the hclk mux's test
  input (`slack`, `clocks`); repair_design after the root gates move and in the global route
  (`electrical`); u_shard0's scan inputs held at 0 in the functional comparison (`rtl`,
  `equiv`). The balancing was tried only at the clock-tree stage on trial shard views (see
  `runs/lde_engine_cts_2.rst`).
- The shard's rebuild on all of this reached GDS with no global-route overflow and no router
  violation (`runs/lde_shard_route_2.rst`); a partial sign-off run on it (`--only
  clocks,electrical,slack`) passed slack in every mode (setup +10.8 ps, hold +5.1 ps), clocks and
  electrical, so the shard's clocks and electrical rows left `signoff/pending`. Its full sign-off run, views and the engine's rebuild on them are
  the next steps.

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- Shard `ir`: VDD drops 0.435% against its 0.4% share at the clock root. A scripted ECO on the
  routed shard (`flow/lde_shard/eco.tcl`, `make shard-eco`) spreads the root buffers over the
  rails; a scratch grid analysis of a copy with its moves read 0.33%, but no run has yet finished its
  detailed route (one stopped at DRT-1231 on a pin it had not touched, one was killed for memory
  beside the engine's route), so it is not yet part of the flow.
- Shard `electrical`: one net of 84 loads over the slew limit; the same ECO repairs it.
- Shard `clocks`: the fill buffer's registers sit 63 ps off the mean clock arrival (47 ps allowed),
  and 9 clock pins see 107 ps of slew, both from the delay buffers ahead of the two fill-buffer
  clock gates, whose enable `fill_valid` comes straight from the port. The fix is an RTL change,
  a register on `fill_valid`, with this report as its reason; it needs a new layout.
- Shard `rtl`: synthesis names the bits of unpacked arrays as one vector, so sign-off pairs the
  RTL's registers with the wrong netlist registers (equivalence with the synthesized netlist and
  gate-level simulation pass). The fix is in synthesis and needs a new layout.
- Engine (`lde_engine_signoff_1`, the first full run): lock, size, placement, design, grid,
  parasitics, corners, macros, coverage, bench, power, exceptions, lvs, sdc and routing pass.
  Structure and crossings failed for want of entries (the lockup latches, unread AHB inputs, the
  CDC's schemes), now listed and passing with `--only structure,crossings`; constrained failed on
  two exceptions that removed crossing bounds, now changed (not yet rerun). Open, in
  `signoff/pending`: slack and clocks (the spine's registers spread 575 to 1,051 ps across gated
  subtrees that the tree builder balances only coarsely, and the fabric tree is not balanced to the
  core's in test), electrical (the skipped global-route repair), ir (VSS: the spine's M5 VSS straps
  stop short of its last row under the upper shards), gatesim (an assertion in the shard RTL from
  random starts), rtl and equiv (register names of unpacked arrays; the first shard's scan inputs).
- Flat timing (`lde_engine_flat_1`) fails in every mode for the same causes, and finds 32 scan
  flops in shard 0 that go untimed flat because the engine ties shard 0's `ring_in_valid` low.
- The shift IR of the routed levels needs the shift simulation rerun on their own netlists (the
  flat engine takes about 35 minutes to build in Verilator).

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
