# Verification and CI targets, included by the Makefile

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
CHECK_DIR := $(BUILD)/checks

.PHONY: model-test lanes-check reset-xsim function function-shard mutants early early-shard early-engine ci

# Reference model against a floating-point softmax, and the committed vectors against the model
model-test:
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 model/test_model.py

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

# Constraints and taps before routing: the shard on its globally placed database from ci-place,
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

# The README's test command. Its steps run side by side in three lanes, one step of a lane at a
# time, and each step gets its lane's cores for its tools, 15 in all:
#   engine   the engine's function checks
#   flow     the shard's synthesis and floorplan, its placement, then the engine's early run on
#            shard views of that placement
#   shard    the short checks, the shard's function checks, the grid check once the floorplan
#            stands, then the placed checks and the shard's early run
CI_ENGINE_STEPS := function
CI_FLOW_STEPS := shard-floorplan ci-place early-engine
CI_SHARD_STEPS := model-test lanes-check reset-xsim function-shard ci-checks-grid ci-checks-placed early-shard
CI_STEPS := $(addprefix ci-step-,$(CI_ENGINE_STEPS) $(CI_FLOW_STEPS) $(CI_SHARD_STEPS))
$(addprefix ci-step-,$(CI_ENGINE_STEPS)): CI_CORES = 6
$(addprefix ci-step-,$(CI_FLOW_STEPS)): CI_CORES = 6
$(addprefix ci-step-,$(CI_SHARD_STEPS)): CI_CORES = 3

ci:
	$(MAKE) --no-print-directory -j 3 --keep-going --output-sync=recurse ci-steps

.PHONY: ci-steps $(CI_STEPS)
ci-steps: $(CI_STEPS)
$(CI_STEPS): ci-step-%:
	@echo "ci: $* started at $$(date -u +%T) on $(CI_CORES) cores"
	$(MAKE) --no-print-directory $* NUM_CORES=$(CI_CORES) SIGNOFF_CORES=$(CI_CORES)
	@echo "ci: $* passed at $$(date -u +%T)"

# Flow lane
ci-step-ci-place: ci-step-shard-floorplan
ci-step-early-engine: ci-step-ci-place

# Shard lane, where the order-only prerequisites keep one step running at a time
ci-step-lanes-check: | ci-step-model-test
ci-step-reset-xsim: | ci-step-lanes-check
ci-step-function-shard: | ci-step-reset-xsim
ci-step-ci-checks-grid: ci-step-shard-floorplan | ci-step-function-shard
ci-step-ci-checks-placed: ci-step-ci-place | ci-step-ci-checks-grid
ci-step-early-shard: ci-step-ci-place | ci-step-ci-checks-placed
