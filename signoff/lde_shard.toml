include = "signoff/lde_shard.limits.toml"
design = "designs/lde_shard.json"

[files]
synth = "build/lde_shard/results/1_2_yosys.v"
odb = "build/lde_shard/results/6_final.odb"
gds = "build/lde_shard/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by placement; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/lde_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_shard.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lde_shard.capture.sdc"]

# Shard 0 in the engine's peak decode window
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
