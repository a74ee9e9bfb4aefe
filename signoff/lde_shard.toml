include = "signoff/lde_shard.limits.toml"
design = "designs/lde_shard.json"
# Every tool time-out counts six times: the power check's Verilator build of the flat shard had
# not ended after 60 minutes beside the engine's detailed route (lde_shard_signoff_5)
patience = 6

[files]
synth = "build/lde_shard/results/1_2_yosys.v"
odb = "build/lde_shard/results/6_final.odb"
gds = "build/lde_shard/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# The command broadcast carries the spine's 16-bit argument. A shard reads its low byte only: the
# slot counter modulo 256 picks a token in its two 128-token pages, and HEAD and UPPROJ use bits 0
# and 1 (the interface, shard commands).
[[allow]]
what = "unread_input"
names = ["cmd_arg[8]", "cmd_arg[9]", "cmd_arg[10]", "cmd_arg[11]", "cmd_arg[12]", "cmd_arg[13]",
  "cmd_arg[14]", "cmd_arg[15]"]
reason = "the shard's commands read only the low byte of the 16-bit argument"

# The shard alone at its ports, from the interface's shard timing: each partial to the cycle with
# ring_first, and the ring input up to seven partials behind without it
[[extra_bench]]
top = "lde_shard_tb"
files = ["tb/lde_shard_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=first +seed=1", "+test=ring +seed=1", "+test=ring +seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by placement; the RTL ties scan_out low"

# Port budgets of the partition, from the engine's timing: every shard port is registered on both
# sides, and the outside (far register, engine wire and repeaters) gets 60% of the period.
# Scan ports are timed at clk in the functional mode with a quarter of the period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.236]
output_ns = [0.0, 0.236]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]

# Tester budget for every timed port in the test modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads at every port, clocks included, as at the engine
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
# SRAM power is the specification's estimate (Targets): 4 mW for each active macro. In the peak
# window every one of the six is active: one page buffer and one W_UV slice are read while the
# other two take their fill.
macro_mw.fakeram_256x128 = 4.0
