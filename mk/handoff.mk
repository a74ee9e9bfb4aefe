# Hand-off views for chip integration, included by the Makefile

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SHARD_RESULTS ?= $(SHARD_RESULTS)
HANDOFF_SHARD_VIEWS ?= $(SHARD_VIEWS)
HANDOFF_ENGINE_RESULTS ?= $(ENGINE_RESULTS)
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_LEVELS := lde_shard lde_engine
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture

# Expected files of each level
HANDOFF_VIEWS = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner)_clock.tcl)
HANDOFF_LEVEL_FILES = $(addprefix $(1)/,$(call HANDOFF_VIEWS,$(1)) $(1).gds $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES) flow,$(1).$(mode).sdc) sdc.tcl $(1).chains)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_LEVEL_FILES,$(level))) \
	lde_engine/lde_engine_flat.v lde_engine/lde_engine_flat.chains

.PHONY: handoff handoff-files handoff-abstract handoff-engine-views handoff-gds handoff-netlists \
	handoff-sdc handoff-chains handoff-manifest

# Each run starts from an empty folder, so that no file of an earlier run passes for one of this run
handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-manifest

handoff-files: handoff-abstract handoff-engine-views handoff-gds handoff-netlists handoff-sdc handoff-chains

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) logs work):
	mkdir -p $@

# Shard abstract
# The views must come from the final database, which their clock files name
handoff-abstract: | $(HANDOFF_DIR)/lde_shard
	@for corner in $(HANDOFF_CORNERS); do \
		grep -q "from 6_final.odb:" $(HANDOFF_SHARD_VIEWS)/lde_shard_$${corner}_clock.tcl || { \
			echo "handoff: $(HANDOFF_SHARD_VIEWS) holds no $$corner view of the final lde_shard"; exit 1; }; \
	done
	cp $(addprefix $(HANDOFF_SHARD_VIEWS)/,$(call HANDOFF_VIEWS,lde_shard)) $(HANDOFF_DIR)/lde_shard/

# Engine timing model and LEF, on the shard views that the engine was built with
# write_views.tcl falls back on a placement estimate without the database's SPEF, which a
# hand-off must not do
handoff-engine-views: | $(HANDOFF_DIR)/lde_engine $(HANDOFF_DIR)/logs
	@test -s $(HANDOFF_ENGINE_RESULTS)/6_final.spef || { \
		echo "handoff: no $(HANDOFF_ENGINE_RESULTS)/6_final.spef beside the final database"; exit 1; }
	$(call WRITE_VIEWS,$(ORFS_ENGINE) LDE_SHARD_VIEWS=$(HANDOFF_SHARD_VIEWS) LOG_DIR=$(HANDOFF_DIR)/logs,$(HANDOFF_ENGINE_RESULTS)/6_final.odb,$(HANDOFF_DIR)/lde_engine,$(LDE_ROOT)/constraints/lde_engine.flow.sdc)

# Layout of each level; the engine's holds the eight shards
handoff-gds: | $(HANDOFF_DIR)/lde_shard $(HANDOFF_DIR)/lde_engine
	cp $(HANDOFF_SHARD_RESULTS)/6_final.gds $(HANDOFF_DIR)/lde_shard/lde_shard.gds
	cp $(HANDOFF_ENGINE_RESULTS)/6_final.gds $(HANDOFF_DIR)/lde_engine/lde_engine.gds
	$(PYTHON_EXE) scripts/gds_blocks.py $(HANDOFF_DIR)/lde_shard/lde_shard.gds --top lde_shard
	$(PYTHON_EXE) scripts/gds_blocks.py $(HANDOFF_DIR)/lde_engine/lde_engine.gds --top lde_engine \
		--block lde_shard=8

# Netlists and parasitics, as flat timing extracts them, at every corner of sign-off
handoff-netlists: | $(HANDOFF_DIR)/logs
	$(MAKE) --no-print-directory flat-spef FLAT_DIR=$(HANDOFF_DIR) FLAT_CORNERS="$(HANDOFF_CORNERS)" \
		FLAT_SHARD_DB=$(HANDOFF_SHARD_RESULTS)/6_final.odb FLAT_ENGINE_DB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb
	mv $(HANDOFF_DIR)/extract_lde_shard.log $(HANDOFF_DIR)/extract_lde_engine.log $(HANDOFF_DIR)/logs/
	cat $(HANDOFF_DIR)/lde_shard/lde_shard.v $(HANDOFF_DIR)/lde_engine/lde_engine.v \
		> $(HANDOFF_DIR)/lde_engine/lde_engine_flat.v

# Constraints of each mode and the flow's, with the mean-arrival procedures beside them
handoff-sdc: | $(HANDOFF_DIR)/lde_shard $(HANDOFF_DIR)/lde_engine
	for level in $(HANDOFF_LEVELS); do \
		cp $(HANDOFF_SDC_HELPER) $(HANDOFF_DIR)/$$level/sdc.tcl || exit 1; \
		for mode in $(HANDOFF_MODES) flow; do \
			sed 's|^source $(HANDOFF_SDC_HELPER)$$|source [file join [file dirname [info script]] sdc.tcl]|' \
				constraints/$$level.$$mode.sdc > $(HANDOFF_DIR)/$$level/$$level.$$mode.sdc || exit 1; \
		done; \
	done
	@! grep -Hn '^\s*source ' $(HANDOFF_DIR)/*/*.sdc | grep -v 'source \[file join \[file dirname \[info script\]\] sdc.tcl\]$$' \
		|| { echo "handoff: an SDC sources a file that is not copied beside it"; exit 1; }

# Chain descriptions, as the shift simulation reads them
handoff-chains: | $(HANDOFF_DIR)/lde_shard $(HANDOFF_DIR)/lde_engine $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	$(MAKE) --no-print-directory scan-chains SCAN_DIR=$(HANDOFF_DIR)/work \
		SCAN_SHARD_DB=$(HANDOFF_SHARD_RESULTS)/6_final.odb SCAN_ENGINE_DB=$(HANDOFF_ENGINE_RESULTS)/6_final.odb \
		> $(HANDOFF_DIR)/logs/scan_chains.log 2>&1 || { tail -5 $(HANDOFF_DIR)/logs/scan_chains.log; exit 1; }
	@grep "^scan_chains: PASS\|from .*chains" $(HANDOFF_DIR)/logs/scan_chains.log
	mv $(HANDOFF_DIR)/work/lde_shard.chains $(HANDOFF_DIR)/lde_shard/
	mv $(HANDOFF_DIR)/work/lde_engine.chains $(HANDOFF_DIR)/work/lde_engine_flat.chains $(HANDOFF_DIR)/lde_engine/

handoff-manifest:
	HANDOFF_SOURCES="$(abspath $(HANDOFF_SHARD_RESULTS)/6_final.odb $(HANDOFF_ENGINE_RESULTS)/6_final.odb)" \
		scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DIR)/work
