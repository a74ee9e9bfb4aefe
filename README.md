# Thrift-LDE

Thrift-LDE is the latent-attention decode engine of an LLM serving accelerator, built for ASAP7 at
943 ps. Eight hardened `lde_shard` partitions, each with six 256x128 SRAMs, hold the compressed
key-value latents of the context, 64 of the 512 dimensions each. They compute partial logits and
partial outputs and sum them on a ring that ends in the `lde_engine` spine, where an online softmax
returns normalized weights and the output unit streams BF16 results. Work arrives on a 256-bit
AXI4-Stream and an AHB-Lite register port; results leave on a 128-bit AXI4-Stream.

![lde_engine placed (run lde_engine_place_1)](runs/lde_engine_3_place.png)

The design is **not signed off**. It is placed at both levels, and the shard has its clock tree and a
global route with no overflow; detailed routing, GDS and the full sign-off runs are open (see *Status*).
The table of runs is `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Run or check | Commit |
|---|---|---|---|---|
| Placed setup slack, lde_shard, SS | WNS >= -47 ps (trial) | +8.3 ps, TNS 0 | `lde_shard_place_1` | eec3509 |
| Placed setup slack, lde_engine, SS | WNS >= -47 ps (trial) | -1.3 ps, TNS -2.9 ps (shard views from placement: estimate) | `lde_engine_place_1` | eec3509 |
| Throughput, logit_interval x lanes | <= 64 | 7.945 x 8 = 63.6 | bench `test=workload` | 17bb4bc |
| head_period (recorded) | none | 2,752 cycles (mean over the workload's 7 heads) | bench `test=workload` | 17bb4bc |
| Shard cells at first synthesis | plan 27,000, limit 54,000 (x1.5 for synthesis) | 45,682 at LANES = 8 | `lde_shard_first_synthesis` | eec3509 |
| Engine own cells | plan 15,000, limit 30,000 | 20,960 placed | `lde_engine_place_1` | eec3509 |
| SLVT share | <= 32% of cells | 13% shard, 9% engine (placed) | `lde_shard_place_1`, `lde_engine_place_1` | eec3509 |
| Setup and hold, every mode, SS and FF | closed | not run (no routed database) | | |
| Static IR drop | shard 0.4%, engine 2.0% | not run | | |
| Idle power, gated flops | <= 15%, >= 95% | not run | | |
| Hold buffers | < 8% of cell area | shard 3.3% at global route (3,779 cells); engine not run | `lde_shard_grt_1` | see runs |
| Scan chains within a partition | equal within one flop | shard: 8 chains of 1,243 and 1,244 flops (globally placed in CI, 9,947 scan flops); engine segments of 572 and 573 (placed) | `make check-floorplan` | 4ac6afd |

## Status

Closed: the specification with its review table, the reference model, the RTL of both levels at
full size, the engine testbench (15 items pass against the model), the four-state reset simulation,
constraints for every mode at both levels, and placement of both levels at slow-corner timing within
the trial target.

Open:
- The shard's clock tree is built (SRAM pins clocked about 60 ps ahead of their registers by a buffer
  per SRAM pair, run `lde_shard_cts_2`) and globally routed with no overflow and +2.9 ps at SS (run
  `lde_shard_grt_1`); detailed routing, GDS, LEF and Liberty per corner from the routed shard, the
  engine's clock tree and routing, and the full `signoff run` of both levels in every mode at SS and
  FF have not run.
- `fill_valid` reaches the shard's fill-buffer clock gates without a register; the flow delays those
  two gates' clocks, which costs about 1,000 hold buffers. The RTL fix is to register it.
- Scan: chain descriptions, the shift simulation through every chain, and the shift sign-off SDC
  that holds the flops' scan-enable pins rather than the clock gates' test enables.
- The project's own scripts for flat timing, SLVT share, hold-buffer area, idle power and shift IR.

## RTL freeze

The RTL is frozen at commit 70aa9f9, the last change to `rtl/`, from which every layout of this
pass is built. Coverage of the engine bench on that RTL is 98.5% of lines and 98.1% of branches at the
engine, and 98.8% and 98.2% over the shard's units, with no exclusion (`signoff run --only coverage`,
which CI runs). A later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit and in `runs/runs.rst`.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only its SIGNOFF PASS counts),
OpenROAD and ORFS in `$FLOW_HOME` with the asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.

The test command, which CI runs:

    make ci

It runs the model's own checks, the LANES elaboration check, the four-state reset simulation, `signoff
run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench,coverage` on the shard, the shard
flow through global placement with its constraint, placement, grid and floorplan checks, and
`signoff run --early` on both levels. It took 23 minutes on a clean clone (commit 881af67), 12 of them
in the mutants. `make help` lists the flow stages (`shard-synth` to
`shard-final`, `shard-views`, `engine-synth` to `engine-final`).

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
