# lde_shard flow settings for the ORFS engine; read by the project's Makefile from the root folder

export DESIGN_NAME = lde_shard
export DESIGN_NICKNAME = lde_shard
export PLATFORM = asap7
LDE_LEVEL_DIR = $(LDE_ROOT)/flow/lde_shard

include $(LDE_ROOT)/flow/common/asap7.mk

# Synthesis
export VERILOG_FILES = $(LDE_SHARD_SOURCES)
export SDC_FILE = $(LDE_ROOT)/constraints/lde_shard.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL = 0

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# size.tcl sets DIE_AREA and CORE_AREA from the synthesized netlist, floorplan.tcl places the
# SRAMs and pins, pdn.tcl builds the grid
export LDE_UTILIZATION = 0.53
export PRE_FLOORPLAN_TCL = $(LDE_LEVEL_DIR)/size.tcl
export FOOTPRINT_TCL = $(LDE_LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LDE_LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LDE_LEVEL_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(LDE_LEVEL_DIR)/place_repair.tcl

# Clock tree
export PRE_CTS_TCL = $(LDE_LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LDE_LEVEL_DIR)/cts_repair.tcl
