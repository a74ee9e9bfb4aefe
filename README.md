# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_shard routed (run lde_shard_route_4)](runs/lde_shard_6_final.png)

The design is **not signed off**. The shard's fourth layout (`lde_shard_route_4`, final stage on
the router's database) gave SIGNOFF FAIL in its full run (`lde_shard_signoff_4`) only because a
pending row had nothing left to cover: its IR drop now passes (VDD 0.223%), and hold (-0.65 ps at
three endpoints), one slew pin and port-register skew stay open. The engine was rebuilt to GDS on
that shard's views (`lde_engine_route_2`) and meets functional setup at every register in its
sign-off (`lde_engine_signoff_2`); hold at the fill bus and in the test modes, slew at 26 pins and
a scan-chain crossing remain, and flat timing finds the fill bus 264 ps slower than the shard's
views say (`lde_engine_flat_2`). Every miss stands in `signoff/pending` with its figure and cause
(see *Status*). The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | open: setup +23.6 ps; hold -0.65 ps at 3 FF endpoints (the ECO that repairs it could not be routed, `lde_shard_eco_1`) | `signoff run` in `lde_shard_signoff_4` | 01476f1 |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: func setup passes at every register, `scan_out[4]` -45.7 ps; func hold -13.1 ps (SS), -19.9 ps (FF) at the fill bus; shift and capture hold -121.5 ps (SS) at the fabric domain's inputs | `signoff run` in `lde_engine_signoff_2` | 2abe2af |
| Flat timing across the hierarchy | closed | open: func setup -264 ps (fill bus into the far shards, which the views pass), hold -30 ps; shift and capture hold -116 ps; 32 untimed shard-0 flops | `make flat-timing` in `lde_engine_flat_2` | 2abe2af |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_route_1` | 70aa9f9 |
| Shard cells | plan 27,000, limit 54,000 | 47,000 synthesized, 51,304 placed | `lde_shard_route_3` | fd1067f |
| Engine own cells | plan 15,000, limit 30,000 | 28,194 after the tree (the detailed placer's count) | `lde_engine_cts_4` | 9001e61 |
| SLVT share | <= 32% of cells | shard 11.45% (`lde_shard_route_4`); engine as built 11.2% (`lde_engine_route_2`) | `make report-targets` | 2abe2af |
| Hold buffers | < 8% of cell area | shard 2.39%; engine's own 4.49%, as built 2.51% (`lde_engine_route_2`) | `make report-targets` | 2abe2af |
| Flops behind clock gates | >= 95% | shard 97.7% of its own; 99.3% of the engine as built (`lde_engine_route_2`) | `make report-targets` | 2abe2af |
| Static IR drop, decode workload | shard 0.4%, engine 2.0% | closed: shard VDD 0.223%, VSS 0.217% (`lde_shard_signoff_4`); engine VDD 1.64%, VSS 1.60% at the bump pads (`lde_engine_signoff_2`) | `signoff run` | 01476f1, 2abe2af |
| Static IR drop, shift workload | shard 0.4%, engine 2.0% | placed databases only: shard VDD 0.26%, VSS 0.28%; engine VDD 0.61%, VSS 1.15% (at 1.25 times the power); the routed levels need a shift simulation of their own netlists | `make shift-ir` | 7092436 |
| Idle power | <= 15% of full load | 3.0% for the whole engine (6.16 of 204.8 mW at TT; shard 0.8%, the engine's own logic 31%) | `make idle-power` on both `6_final` databases | 7092436 |
| Shard power, peak decode window | recorded | 67.1 mW (41.9 mW in the SRAMs) | `signoff run` in `lde_shard_route_3` | fd1067f |
| Scan chains within a partition | equal within one flop | shard: 1,271 and 1,272 flops, shift simulation passes on all 8 chains in Icarus and Verilator (`lde_shard_route_4`); engine's own segments 586 (`lde_engine_route_2`), shift simulation of the placed flat engine passes (first pass), of the routed flat engine not finished | `make scan-chains scan-sim` | fd1067f, 43f3e3c |
| Every scan cell clocked in shift | all | shard 9,947 and engine 4,603 of all, on the routed databases (the earlier SDC left 9,731 of the shard's untimed) | `make check-shift-clocks` | fb8f320 |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size (frozen, see below), the engine testbench, coverage and mutants in CI, the four-state reset
simulation, constraints for every mode at both levels, and the project's own checks for the SLVT
share, hold-buffer area, gated flops, clock insertion, routing layers, floorplan targets, scan
clocking and the shard's shift simulation. At the shard, the fourth layout (`lde_shard_signoff_4`)
passes every sign-off check but three: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions, ir and setup in every mode.

Changed in this pass, with the runs that judged them:
- The shard's IR drop is closed: with the M5 straps at 2.7 um, VDD drops 0.223% and VSS 0.217%
  against the 0.4% share (`lde_shard_signoff_4`; 0.464% in `lde_shard_route_3`).
- The shard's ECO (hold and slew repair on the routed database) legalizes its buffers and restarts
  from the routed database when the router stops on a pin without an access point (DRT-1231). It
  still stopped three times on scan-enable pins that it had not touched, about 40 minutes into
  each attempt (`lde_shard_eco_1`), so the final stage takes the router's database by default
  (`SHARD_SKIP_ECO=1`) and the ECO's misses stay open.
- The engine was rebuilt to GDS on the routed shard's views (`lde_engine_route_2`): no global-route
  overflow, a clean detailed route in 133 minutes. Its sign-off (`lde_engine_signoff_2`) passes
  functional setup at every register (-262 ps in `lde_engine_signoff_1`), equivalence (its pending
  row is removed), crossings but one chain end, and bench, coverage, mutants, power, parasitics
  and corners. The test modes' hold fell from -787 ps to -121.5 ps.
- The scan stitcher no longer ends a chain on a synchronizer's first stage, which the engine's
  routed chain 2 did (`crossings`); not yet rebuilt. The engine's bump pads were generated again
  from its floorplan, which `make pads-check` had shown stale since the grid change.
- The bench catches one more mutant of the shard's draw (a Booth digit in the value array); the
  draw's three other survivors cannot show at the engine's ports, with the reasons in
  `doc/verification.rst`.

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- Shard, fifth layout (`lde_shard_route_5`, routed clean with hold and slew margins of 16 ps and
  25% at the global route, no ECO): a partial sign-off passes `slack` (setup +14.5 ps, hold
  +10.5 ps) and slew (worst 297.3 ps), so the `slack` row is removed. `electrical` now fails on
  `scan_out[2]`, which its chain end drives with no output buffer, and `clocks` (65.1 ps in
  `lde_shard_signoff_4`, from two early chain ends and eight late ungated registers with a
  synchronous reset) had not been judged on it. The full sign-off `lde_shard_signoff_5` had not
  ended at this record.
- Engine `slack`: `scan_out[4]` misses its output budget by 45.7 ps, hold misses at the fill bus
  into `u_shard1` (-19.9 ps at FF) and, in the test modes, at the fabric domain's inputs
  (-121.5 ps at SS). `electrical`: 26 pins over the slew limit (373 ps) on placement buffers of long
  spine nets. `crossings`: one chain end, fixed in the stitcher, not yet rebuilt.
- Flat timing (`lde_engine_flat_2`): the fill bus into the far shards is 264 ps late flat, where
  the engine's sign-off with the shard's views passes it by 16.9 ps. One net of 17.3 kOhm and
  74 fF drives seven shards, and the slow edge at its far end is not seen through the views. The
  fix is repeaters on the fill bus and a transition limit at the shards' inputs. The 32 shard-0
  flops that go untimed flat (their clock gate's enable `ring_in_valid` is tied low at shard 0)
  remain a listed weakness; the shard's own sign-off times them.
- The sign-off of the rebuilt engine ran in two parts: the first full run was ended by the
  machine's memory limit after `corners`, and the rest ran with `--only` in a folder of its own
  (`runs/lde_engine_signoff_2.txt`). There `ir` (VDD 1.64%, VSS 1.60% against 2.0%, fed at the bump
  pads), `gatesim`, `rtl`, `lvs`, `routing` and `sdc` pass, and their pending rows are removed.
  `exceptions` fails on the functional mode's false setup path through the scan inputs, which
  matches no path on this layout, and `constrained` on the chain-end crossing above; both stand in
  `signoff/pending`. The engine's `drc` and `mutants` had not ended when this pass landed, so they
  are not judged on the rebuild.
- Not run on the rebuilt engine in this pass: the shift simulation of the flat routed netlist
  (its Verilator build of the flat engine had not ended after 90 minutes), the shift IR of both
  routed levels, which needs that simulation's activity, and the idle power. The figures in the
  table below for those are from earlier databases.
- The shard's mutant survivors 26 and 111 would show at the shard's own ports with its ring input
  held back by three slots, which needs a bench of the shard alone; survivor 24 needs a
  cycle-exact head latency, which the specification does not state.

## RTL freeze

The RTL was frozen at commit 70aa9f9, from which the layouts of the first pass are built
(`lde_shard_route_1`, `lde_engine_route_1`). It changed once since, at commit 61ec082, for two
sign-off reports of that pass (listed with their reasons in `runs/runs.rst`): the shard's fill
buffer takes its gate enables from its own registers (shard `clocks`), and the shard's
simulation-only assertions wait for the first reset (engine `gatesim`). The bench (16 runs) and
coverage passed on the changed RTL (`signoff run signoff/lde_engine.toml --only
lock,design,bench,coverage`). It changed again at commit 1d953a3 for the shard's `clocks` report of
`lde_shard_signoff_4`: the shard's probability pair, command and ring input registers load on every
cycle, so that no clock gate takes its enable straight from a port. On that RTL the engine's lock,
design, bench, coverage (98.5% of lines, 98.1% of branches) and mutants (27 of 30, 20 of 20 in
control logic) pass, and so do the shard's bench and coverage (98.8%, 98.2%). Coverage of the engine bench at 70aa9f9 was 98.5% of lines and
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
