# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_engine routed with its eight shards (run lde_engine_route_4)](runs/lde_engine_6_final.png)

The design is **not signed off**. Both levels were rebuilt in this pass and run through sign-off
in full. The shard's fifth layout (`lde_shard_signoff_5`) meets setup and hold in every mode and
corner and port-register skew, and misses clock-pin slew at TT on 21 registers and one port
buffer; its power and IR checks timed out there and pass when run again on their own. The engine
built on that shard's views (`lde_engine_signoff_3`, not ended at this record: drc outstanding) misses setup by 43 ps at the stream inputs, hold by 4.8 ps at the fill bus and by
101 ps at `rst_n` in the test modes, slew on the scan-mode select nets, port skew by 2 ps, one hold
bound and the random RTL comparison in cycle 0. Flat timing of both netlists (`lde_engine_flat_3`)
improved from -264 to -121 ps of setup. Every miss stands in `signoff/pending` with its figure and
cause. The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Setup and hold, lde_shard, every mode, SS/TT/FF | closed | met: setup +14.5 ps (SS), hold +10.5 ps (FF) | `signoff run` in `lde_shard_signoff_5` | see runs.rst |
| Setup and hold, lde_engine, every mode, SS and FF | closed | open: func setup -43.3 ps at `s_axis_tdata` (25 endpoints); func hold -4.8 ps at FF at the fill bus into `u_shard1` (17); shift and capture hold -100.7 ps at SS from `rst_n` into the core reset synchronizer (9); every other item met | `signoff run` in `lde_engine_signoff_3` | see runs.rst |
| Flat timing across the hierarchy | closed | open: func setup -87 ps at `s_axis_tdata` (SS); func hold -13 ps (FF) at the fill bus into `u_shard1`; shift and capture hold -74 ps into the synchronizers' first stages | `make flat-timing` in `lde_engine_flat_4` (layout of `lde_engine_route_4`) | a369230 |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,754 cycles (mean over the workload's heads) | bench in `lde_shard_signoff_5` | see runs.rst |
| Shard cells | plan 27,000, limit 54,000 | 46,618 synthesized, 52,738 routed | sign-off `size` in `lde_shard_signoff_5` | see runs.rst |
| Engine own cells | plan 15,000, limit 30,000 | sign-off `size` passes (`lde_engine_signoff_3`); 32,391 cells as routed, with 4,199 hold buffers (`report-targets`) | `signoff run`, `make report-targets` | see runs.rst |
| SLVT share | <= 32% of cells | shard 9.79%; engine's own 7.96%, as built 9.66% | `make report-targets` on `lde_shard_route_5`, `lde_engine_route_4` | see runs.rst |
| Hold buffers | < 8% of cell area | shard 3.70%; engine's own 6.59%, as built 3.89% | `make report-targets` | see runs.rst |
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
- The shard's fifth layout (`lde_shard_route_5`: port-enabled clock gates out of the RTL, chains
  ending on port registers, the ungated tree brought to the mean, 16 ps hold and 25% slew margins
  at the global route) was signed off in full (`lde_shard_signoff_5`). Slack passes in every mode
  and corner, and port-register skew now passes too (65.1 ps before). It fails clock-pin slew at
  TT at 21 `read_data[2]` registers, whose two leaf buffers the tree builder placed across an SRAM
  from them, and `port_buffers` at `scan_out[2]`: the scan stitcher found no output buffer on that
  port's net and joined the port to its chain end. An ECO that adds the buffer (`make shard-final
  SHARD_SKIP_ECO=0`, step `ports`) made the router work over the whole shard again, 694 violations
  after a 48-minute first pass, and was stopped (`lde_shard_eco_2`). The power and IR checks
  timed out at 60 minutes beside the engine's route; both configurations now triple the
  time-outs.
- The engine was built from synthesis on that shard's views and routed clean in 105 minutes
  (`lde_engine_route_4`). Its sign-off (`lde_engine_signoff_3`) passes crossings, exceptions,
  sdc, power and most of timing; the test-mode hold miss fell from -121.5 to -100.7 ps and moved
  to `rst_n`, whose hold the flow constraints set false; the functional hold miss fell from -19.9
  to -4.8 ps; port skew from 68.3 to 49.3 ps. New misses: the `scan_mode` net and the phase
  muxes' select inverters are unbuffered over 170 um (slew up to 0.92 ns), since the flow holds
  `scan_mode` constant and its design repair leaves such nets; 29 shard inputs over the views'
  100 ps edge limit.
- Flat timing (`lde_engine_flat_3`): the fill bus, 264 ps late before, is no longer among the
  worst paths.

Open, each with its reason (`signoff/pending` holds the sign-off rows):
- No ECO was made on either routed level: on this machine an ECO's detailed route reworks the
  whole layout, at the cost of a full route (`lde_shard_eco_1`, `lde_shard_eco_2`). The fixes
  wait for the next layouts: an output buffer added by the stitcher, leaf clock buffers next to
  their registers, `scan_mode` buffered and the select inverters placed at their muxes, the reset
  inputs in the test-mode hold repair, setup margin at the stream inputs, and a hold false path
  from hclk to the shards' scan inputs once chain ends are fixed.
- The engine's IR in `lde_engine_signoff_3` read the bump pads of the earlier floorplan (2.16 um
  off); `make pads` regenerated them, and power and IR were run again on their own and pass
  (`lde_engine_ir_3`), as did the shard's, whose full run had timed out (`lde_shard_power_5`).
- The engine's `rtl` check finds cycle-0 differences at the shards' `cmd_arg[15]` and `cmd_op[3]`:
  unreset registers only ever written with 0, which synthesis ties to 0. After reset no port shows
  it; the fix is an RTL change, not made in this pass.
- The engine's full sign-off had not ended at this record (drc and record outstanding; mutants
  passed).
- Flat timing's script let OpenSTA's warning that a constraint names no endpoint pass (the
  functional false path `-to` the shards' `scan_in` pins, hierarchical pins in the flat netlist),
  so the worst functional setup path of `lde_engine_flat_3` (-121 ps) was one that the constraints
  declare false. The script now applies such an exception `-through` the pins and fails on any
  warning while the constraints are read (seen to fail on an untranslated one); run again on the
  same layout (`lde_engine_flat_4`) the worst functional setup path is `s_axis_tdata`, -87 ps. It
  still lists a functional setup check at the first chain flop's scan input (`scan_in[1]`, -75 ps)
  that sign-off's functional timing does not; the cause was not traced.
- On the changed shard RTL the engine's mutant draw catches 27 of 30 and 20 of 20 in control
  logic; the survivors are argued invisible at every port in *Thrift-LDE verification*, with no
  test for them. The shard's survivors 26 and 111 need a bench of the shard alone; 24 needs a
  cycle-exact head latency, which the specification does not state.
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
it (`signoff run signoff/lde_engine.toml --only lock,design,bench,coverage,mutants`); no layout of
it is routed yet. Coverage of the engine bench at 70aa9f9 was 98.5% of lines and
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
`signoff run --early` on both levels. It took 57 minutes on a clean clone of commit 66200ae with an empty HOME, beside layout runs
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
