# The bump pads' feed points are generated from the floorplan by 'make pads'
# (scripts/bump_pads.tcl): every M9 strap under a 16 um pad gets a point (design review, R8).
include = ["signoff/lde_engine.limits.toml", "signoff/lde_engine.bumps.toml"]
# Every tool time-out counts six times: the shard's power check timed out at 60 minutes beside
# layout runs (lde_shard_signoff_5), and the engine's flat activity build is larger
patience = 6
design = "designs/lde_engine.json"

# The four test clocks are phases of one tester clock, a quarter period apart, which the shift and
# capture SDCs time together
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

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

# Latches: the lockup latches at the three phase changes of every chain
[[allow]]
what = "latch"
names = ["g_chain[*].u_lockup*.u_latch"]
reason = "lockup latches where a scan chain crosses from one test-clock phase to the next"

# Inputs that the engine does not read: the AHB-Lite slave takes single transfers and ignores
# burst and protection, tells transfers from idle by htrans[1], and no register has a writable bit
# in 27 to 22 (the command word has no field there; the interface, registers)
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]",
  "ahb_hprot[3]", "ahb_htrans[0]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]"]
reason = "AHB-Lite burst, protection and htrans[0] are not used, and no register bit lies in 27 to 22"

# Crossings between clk and hclk (lde_cdc, lde_reset_ctrl, lde_ahb_regs)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.active_clk", "u_cdc.read_gray", "u_cdc.request", "u_cdc.write_gray",
  "u_seq.error_count"]
reason = "the command FIFO's Gray pointers, the status handshake's request and acknowledge, the step-active level and the two bits of the Gray-coded error count, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fifo_words"]
reason = "FIFO words with their error-count tags, read in clk only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.send_done", "u_cdc.send_error", "u_seq.step_count", "u_seq.perf_logits", "u_seq.perf_logit_cycles",
  "u_seq.perf_head_cycles", "u_seq.perf_fill_wait"]
reason = "status and step values held while the request is raised, taken in hclk when the synchronized request arrives"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.data_phase"]
modes = ["func"]
reason = "the raw fabric reset clears the data-phase flag, which holds HREADYOUT low until the synchronized reset ends (the interface, the first access after reset); on release the flag takes 0 or the address phase, both answered correctly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "u_reset_ctrl.core_rst_n"]
modes = ["func"]
reason = "each reset reaches its domains through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in the test modes scan_mode bypasses the reset synchronizers and the tester drives both resets directly, on the test clock (the specification, resets)"

[[inserted]]
hold = { scan_en = 0, "u_shard0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segment is stitched after placement, between scan_in and the first shard's scan inputs, which the shard leaves unread with scan_en = 0 (its own sign-off compares it so); the RTL ties scan_out low"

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
