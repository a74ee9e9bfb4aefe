# lde_engine clock-tree settings, included by config.mk

# The stock tree builder, with its insertion-delay balancing: with -no_insertion_delay the gated
# subtrees came out 350 ps later than the ungated registers. The shard branches and phase muxes
# stay off the tree (cts.tcl) and are built and balanced after it (cts_repair.tcl).
export PRE_CTS_TCL = $(LDE_LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LDE_LEVEL_DIR)/cts_repair.tcl

# Levels balanced across the clock gates, so that gated and ungated registers sit at one depth
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list {$(CTS_BUF_LIST)}
