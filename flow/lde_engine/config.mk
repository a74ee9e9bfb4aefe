# lde_engine flow settings for the ORFS engine; read by the project's Makefile from the root folder

export DESIGN_NAME = lde_engine
export DESIGN_NICKNAME = lde_engine
export PLATFORM = asap7
LDE_LEVEL_DIR = $(LDE_ROOT)/flow/lde_engine

include $(LDE_ROOT)/flow/common/asap7.mk

# Synthesis; the shards are macros from their own views
export VERILOG_FILES = $(LDE_ENGINE_SOURCES)
export SDC_FILE = $(LDE_ROOT)/constraints/lde_engine.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0

# Shard abstract, one Liberty view per corner
export ADDITIONAL_LEFS = $(LDE_SHARD_VIEWS)/lde_shard.lef
export ADDITIONAL_LIBS = $(LDE_SHARD_VIEWS)/lde_shard_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LDE_SHARD_VIEWS)/lde_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LDE_SHARD_VIEWS)/lde_shard_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LDE_SHARD_VIEWS)/lde_shard_typical.lib

# Floorplan
# The spine's own scan segment of chain k ends on u_shard0's scan_in[k], where the RTL's chain
# through the shards begins
export LDE_SCAN_SEGMENT_END = u_shard0
# and on a register of the core clock: a fabric register there left hclk to clk paths into
# u_shard0's scan_in without a hold bound in the functional mode
export LDE_SCAN_SEGMENT_AVOID = hclk
export PRE_FLOORPLAN_TCL = $(LDE_LEVEL_DIR)/size.tcl
export FOOTPRINT_TCL = $(LDE_LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LDE_LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
# Long-wire buffers can land over a shard, up to half a shard (84 um, 311 rows) from a row
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 700}
export POST_GLOBAL_PLACE_TCL = $(LDE_LEVEL_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(LDE_LEVEL_DIR)/place_repair.tcl

# Clock tree: settings in cts.mk, which only the clock-tree stage's key reads
include $(LDE_LEVEL_DIR)/cts.mk

# Final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(LDE_LEVEL_DIR)/final.tcl
