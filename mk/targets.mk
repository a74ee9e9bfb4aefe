# Targets of the specification that signoff does not measure, included by the Makefile

TARGETS_DIR := $(BUILD)/targets
TARGETS_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
TARGETS_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
TARGETS_SHARD_SDC ?= $(LDE_ROOT)/constraints/lde_shard.flow.sdc
TARGETS_ENGINE_SDC ?= $(LDE_ROOT)/constraints/lde_engine.flow.sdc

# Extracted parasitics where the final report wrote them, a placement estimate otherwise
TARGETS_SHARD_SPEF ?= $(wildcard $(TARGETS_SHARD_DB:.odb=.spef))
TARGETS_ENGINE_SPEF ?= $(wildcard $(TARGETS_ENGINE_DB:.odb=.spef))

# Tighter limits for a trial; the script refuses looser ones than the specification's
TARGETS_SLVT_MAX ?=
TARGETS_HOLD_MAX ?=
TARGETS_GATED_MIN ?=

TARGETS_RUN = run NUM_CORES=2 CORNERS=slow RUN_SCRIPT=$(LDE_ROOT)/scripts/report_targets.tcl \
	WORK_HOME=$(TARGETS_DIR) RESULTS_DIR=$(TARGETS_DIR)/work LOG_DIR=$(TARGETS_DIR)/logs \
	REPORTS_DIR=$(TARGETS_DIR)/work OBJECTS_DIR=$(TARGETS_DIR)/work \
	LDE_SLVT_MAX=$(TARGETS_SLVT_MAX) LDE_HOLD_AREA_MAX=$(TARGETS_HOLD_MAX) LDE_GATED_MIN=$(TARGETS_GATED_MIN)

# The report file is printed when the script got as far as its verdict, the log's errors otherwise
define targets_result
	status=$$?; \
	if [ -f $(TARGETS_DIR)/$(1).txt ]; then cat $(TARGETS_DIR)/$(1).txt; \
	else grep -E "^\[ERROR|^Error" $(TARGETS_DIR)/logs/report_targets_$(1).log; fi; \
	exit $$status
endef

# The engine counts each shard from the shard's database, and takes the shard's own insertion
# delay from the shard's report
TARGETS_SHARD = rm -f $(TARGETS_DIR)/lde_shard.txt; $(ORFS_SHARD) $(TARGETS_RUN) RUN_LOG_NAME_STEM=report_targets_lde_shard \
	LDE_TARGETS_DB=$(abspath $(TARGETS_SHARD_DB)) LDE_TARGETS_SDC=$(abspath $(TARGETS_SHARD_SDC)) \
	LDE_TARGETS_SPEF=$(abspath $(TARGETS_SHARD_SPEF)) LDE_TARGETS_REPORT=$(TARGETS_DIR)/lde_shard.txt \
	> /dev/null; $(call targets_result,lde_shard)
TARGETS_ENGINE = rm -f $(TARGETS_DIR)/lde_engine.txt; $(ORFS_ENGINE) $(TARGETS_RUN) RUN_LOG_NAME_STEM=report_targets_lde_engine \
	LDE_TARGETS_DB=$(abspath $(TARGETS_ENGINE_DB)) LDE_TARGETS_SDC=$(abspath $(TARGETS_ENGINE_SDC)) \
	LDE_TARGETS_SPEF=$(abspath $(TARGETS_ENGINE_SPEF)) LDE_TARGETS_REPORT=$(TARGETS_DIR)/lde_engine.txt \
	LDE_TARGETS_SHARD_DB=$(abspath $(TARGETS_SHARD_DB)) LDE_TARGETS_SHARD_REPORT=$(TARGETS_DIR)/lde_shard.txt \
	> /dev/null; $(call targets_result,lde_engine)

# Both levels run even when the first misses a target
.PHONY: report-targets report-targets-shard report-targets-engine
report-targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; ( $(TARGETS_SHARD) ) || status=1; ( $(TARGETS_ENGINE) ) || status=1; exit $$status

report-targets-shard:
	@mkdir -p $(TARGETS_DIR)
	@$(TARGETS_SHARD)

report-targets-engine:
	@mkdir -p $(TARGETS_DIR)
	@$(TARGETS_ENGINE)

# Clock arrival by segment, on the routed databases with their extraction: one session for each
# level and corner, the shard first, since the engine adds the shard's own tree to its pins.
# make clock-segments [SEGMENTS_CORNERS="slow fast"]
SEGMENTS_DIR := $(BUILD)/clock_segments
SEGMENTS_CORNERS ?= slow fast
SEGMENTS_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
SEGMENTS_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
SEGMENTS_SHARD_SPEF ?= $(SEGMENTS_SHARD_DB:.odb=.spef)
SEGMENTS_ENGINE_SPEF ?= $(SEGMENTS_ENGINE_DB:.odb=.spef)

SEGMENTS_RUN = run NUM_CORES=2 RUN_SCRIPT=$(LDE_ROOT)/scripts/clock_segments.tcl \
	WORK_HOME=$(SEGMENTS_DIR) RESULTS_DIR=$(SEGMENTS_DIR)/work LOG_DIR=$(SEGMENTS_DIR)/logs \
	REPORTS_DIR=$(SEGMENTS_DIR)/work OBJECTS_DIR=$(SEGMENTS_DIR)/work

.PHONY: clock-segments
clock-segments:
	@mkdir -p $(SEGMENTS_DIR)
	@for corner in $(SEGMENTS_CORNERS); do \
		$(ORFS_SHARD) $(SEGMENTS_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=clock_segments_lde_shard_$$corner \
			LDE_SEGMENTS_DB=$(abspath $(SEGMENTS_SHARD_DB)) LDE_SEGMENTS_SPEF=$(abspath $(SEGMENTS_SHARD_SPEF)) \
			LDE_SEGMENTS_SDC=$(LDE_ROOT)/constraints/lde_shard.flow.sdc \
			LDE_SEGMENTS_REPORT=$(SEGMENTS_DIR)/lde_shard_$$corner.txt > /dev/null \
		|| { grep -E "^\[ERROR|^Error" $(SEGMENTS_DIR)/logs/clock_segments_lde_shard_$$corner.log; exit 1; }; \
		$(ORFS_ENGINE) $(SEGMENTS_RUN) CORNERS=$$corner RUN_LOG_NAME_STEM=clock_segments_lde_engine_$$corner \
			LDE_SEGMENTS_DB=$(abspath $(SEGMENTS_ENGINE_DB)) LDE_SEGMENTS_SPEF=$(abspath $(SEGMENTS_ENGINE_SPEF)) \
			LDE_SEGMENTS_SDC=$(LDE_ROOT)/constraints/lde_engine.flow.sdc \
			LDE_SEGMENTS_SHARD_REPORT=$(SEGMENTS_DIR)/lde_shard_$$corner.txt \
			LDE_SEGMENTS_VIEW_CLOCK=$(SHARD_VIEWS)/lde_shard_$${corner}_clock.tcl \
			LDE_SEGMENTS_REPORT=$(SEGMENTS_DIR)/lde_engine_$$corner.txt > /dev/null \
		|| { grep -E "^\[ERROR|^Error" $(SEGMENTS_DIR)/logs/clock_segments_lde_engine_$$corner.log; exit 1; }; \
		sed -n '/clock segments at/,/^$$/p' $(SEGMENTS_DIR)/logs/clock_segments_lde_shard_$$corner.log \
			$(SEGMENTS_DIR)/logs/clock_segments_lde_engine_$$corner.log; \
		grep "^BOUNDARY" $(SEGMENTS_DIR)/lde_engine_$$corner.txt; \
	done
