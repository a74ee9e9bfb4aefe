# ASAP7 settings shared by both levels

# Synthesis at the slow corner, for delay
# No adder cells and no area pass inside Yosys's own synth, because the stock FAx1/HAxp5 map with
# RVT first is too slow for 943 ps at this size. The first threshold voltage named also gives the
# flops and the clock buffers. DFFHQx4, which has no scan twin, is barred on make's command line.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LDE_ROOT)/flow/common/synth.tcl
export LDE_CLOCK_GATE_MIN_FLOPS = 4

# Timing corners for repair
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Clock tree
# Port budgets follow the built tree, so the flow reads the SDC again after the tree and repairs
# timing then, in the clock tree hook
export SKIP_CTS_REPAIR_TIMING = 1
export LDE_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Reports
export SKIP_REPORT_METRICS = 1
