# Scan chain descriptions and shift simulations, included by the Makefile

SCAN_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
SCAN_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_WINDOW ?= 32

.PHONY: scan-chains scan-chains-shard scan-chains-engine scan-sim scan-sim-shard scan-sim-engine

# Chain descriptions (the engine's also with the shard cells in place), and each level's netlist
# from the same database
scan-chains: scan-chains-shard scan-chains-engine
scan-chains-shard:
	LDE_SCAN_DB=$(abspath $(SCAN_SHARD_DB)) LDE_SCAN_OUT=$(SCAN_DIR)/lde_shard.chains \
		LDE_SCAN_NETLIST=$(SCAN_DIR)/lde_shard.v \
		$(OPENROAD) -exit -no_splash -threads 1 scripts/scan_chains.tcl
scan-chains-engine: scan-chains-shard
	LDE_SCAN_DB=$(abspath $(SCAN_ENGINE_DB)) LDE_SCAN_OUT=$(SCAN_DIR)/lde_engine.chains \
		LDE_SCAN_FLAT_OUT=$(SCAN_DIR)/lde_engine_flat.chains \
		LDE_SCAN_SHARD_CHAINS=$(SCAN_DIR)/lde_shard.chains LDE_SCAN_NETLIST=$(SCAN_DIR)/lde_engine.v \
		$(OPENROAD) -exit -no_splash -threads 1 scripts/scan_chains.tcl

# The shard alone in Icarus, which shows unknowns, and in Verilator; the flat engine in Verilator,
# with the activity of its last shifts for the shift workload's IR analysis
scan-sim: scan-sim-shard scan-sim-engine
scan-sim-shard: scan-chains-shard
	for simulator in icarus verilator; do \
		FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/scan_shift_sim.py --level lde_shard \
			--chains $(SCAN_DIR)/lde_shard.chains --netlist $(SCAN_DIR)/lde_shard.v \
			--work $(SCAN_DIR)/sim_shard_$$simulator --simulator $$simulator \
			--threads $(SCAN_THREADS) || exit 1; \
	done
scan-sim-engine: scan-chains
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/scan_shift_sim.py --level lde_engine \
		--chains $(SCAN_DIR)/lde_engine.chains --netlist $(SCAN_DIR)/lde_engine.v \
		--shard-netlist $(SCAN_DIR)/lde_shard.v --work $(SCAN_DIR)/sim_engine \
		--window $(SCAN_WINDOW) --vcd $(SCAN_DIR)/shift_activity.vcd --threads $(SCAN_THREADS)
