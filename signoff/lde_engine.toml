# The bump pads' feed points are generated from the floorplan by 'make pads'
# (scripts/bump_pads.tcl): every M9 strap under a 16 um pad gets a point (design review, R8).
include = ["signoff/lde_engine.limits.toml", "signoff/lde_engine.bumps.toml"]
design = "designs/lde_engine.json"

[files]
synth = "build/lde_engine/results/1_2_yosys.v"
odb = "build/lde_engine/results/6_final.odb"
gds = "build/lde_engine/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# Hardened partition, placed eight times
[[macro]]
name = "lde_shard"
lef = "build/lde_shard/views/lde_shard.lef"
gds = "build/lde_shard/results/6_final.gds"
lib = { slow = "build/lde_shard/views/lde_shard_slow.lib", typical = "build/lde_shard/views/lde_shard_typical.lib", fast = "build/lde_shard/views/lde_shard_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segment is stitched after placement; the RTL ties scan_out low"

# Scan ports in the functional mode: scan_en is held at 0, so scan_in reaches only the scan inputs
# of the first flops and scan_out copies the last flop of each chain. They keep a quarter of the
# period outside, as in the implementation constraints.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.236]
output_ns = [0.0, 0.236]

[[mode]]
name = "func"
sdc = ["constraints/lde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_engine.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lde_engine.capture.sdc"]

# Peak decode: heads 1 and 2 of the 256-token step, compute at full rate with the next head's fill running
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each shard adds the power of its own sign-off run, SRAMs at 4 mW each included
