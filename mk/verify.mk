# Verification and CI targets, included by the Makefile

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CHECK_DIR := $(BUILD)/checks

.PHONY: model-test lanes-check reset-xsim function function-shard mutants early early-shard early-engine ci

# Reference model against a floating-point softmax, and the committed vectors against the model
model-test:
	python3 model/test_model.py

# Elaboration must refuse LANES = 12 (review finding R4)
lanes-check:
	scripts/lanes_check.sh 12

# Four-state reset simulation in Icarus (review finding R5)
reset-xsim:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xsim.sh

# Lock, design, testbench and coverage of both levels, and mutants at the engine; the shard is
# tested where it stands in the engine
function:
	$(SIGNOFF) run signoff/lde_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
		--out $(CHECK_DIR)/function_engine
function-shard:
	$(SIGNOFF) run signoff/lde_shard.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage \
		--out $(CHECK_DIR)/function_shard

# Constraints and taps before routing: the shard on its globally placed database from ci-flow,
# the engine on its synthesized netlist, with shard views taken from that same database
EARLY_SHARD_DB ?= $(SHARD_RESULTS)/3_3_place_gp.odb
early-shard:
	$(SIGNOFF) run signoff/lde_shard.toml -j $(SIGNOFF_CORES) \
		--early $(EARLY_SHARD_DB) --out $(CHECK_DIR)/early_shard
early-engine:
	$(MAKE) --no-print-directory shard-views SHARD_VIEW_STAGE=$(notdir $(EARLY_SHARD_DB))
	$(MAKE) --no-print-directory engine-synth
	$(SIGNOFF) run signoff/lde_engine.toml -j $(SIGNOFF_CORES) \
		--early $(ENGINE_RESULTS)/1_2_yosys.v --out $(CHECK_DIR)/early_engine
early: early-shard early-engine

# The README's test command
ci: model-test lanes-check reset-xsim function function-shard
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early-shard
	$(MAKE) --no-print-directory early-engine
