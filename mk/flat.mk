# Flat timing of lde_engine with its eight lde_shard copies, included by the Makefile
#   make flat-spef       netlist and parasitics of each level, one SPEF a corner
#   make -j2 flat-timing every mode at the slow and the fast corner, one OpenSTA session each

FLAT_DIR := $(BUILD)/flat
FLAT_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
FLAT_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
FLAT_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FLAT_CORNERS := slow fast
FLAT_MODES ?= func shift capture
STA ?= sta

# Liberty of each corner: the kit's three threshold flavours and the SRAM, which has only a
# typical view (the shard's constraints derate it)
FLAT_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
FLAT_LIBS_slow ?= $(call FLAT_KIT_LIBS,SS)
FLAT_LIBS_fast ?= $(call FLAT_KIT_LIBS,FF)

# Development settings, for databases that are placed but not routed: FLAT_ESTIMATE=1 writes the
# placement estimate in place of an extraction, FLAT_REQUIRE_SPEF=0 lets a level go without
# parasitics and FLAT_CLOCKS=ideal times a level that has no clock tree yet.
# FLAT_PERIOD_SCALE below 1 tightens every clock, FLAT_SHARD_COPIES leaves copies without
# parasitics, and FLAT_UNANNOTATED_LIMIT is the number of loaded nets allowed without them.
FLAT_ESTIMATE ?= 0
FLAT_REQUIRE_SPEF ?= 1
FLAT_CLOCKS ?= propagated
FLAT_PERIOD_SCALE ?= 1
FLAT_SHARD_COPIES ?= $(addprefix u_shard,0 1 2 3 4 5 6 7)
FLAT_UNANNOTATED_LIMIT ?= 0

# Netlist and parasitics of each level
.PHONY: flat-spef flat-spef-shard flat-spef-engine
flat-spef: flat-spef-shard flat-spef-engine
flat-spef-shard:
	@FLAT_DB=$(abspath $(FLAT_SHARD_DB)) FLAT_OUT=$(FLAT_DIR)/lde_shard FLAT_CORNERS="$(FLAT_CORNERS)" \
		FLAT_RULES=$(FLAT_RULES) FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_ESTIMATE_LIBS="$(FLAT_LIBS_slow)" \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 1 scripts/extract_spef.tcl \
		> $(FLAT_DIR)/extract_lde_shard.log 2>&1 || { tail -5 $(FLAT_DIR)/extract_lde_shard.log; exit 1; }
	@grep "^netlist\|^extracted\|^estimated" $(FLAT_DIR)/extract_lde_shard.log
flat-spef-engine:
	@FLAT_DB=$(abspath $(FLAT_ENGINE_DB)) FLAT_OUT=$(FLAT_DIR)/lde_engine FLAT_CORNERS="$(FLAT_CORNERS)" \
		FLAT_RULES=$(FLAT_RULES) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
		FLAT_ESTIMATE_LIBS="$(FLAT_LIBS_slow) $(SHARD_VIEWS)/lde_shard_slow.lib" \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 1 scripts/extract_spef.tcl \
		> $(FLAT_DIR)/extract_lde_engine.log 2>&1 || { tail -5 $(FLAT_DIR)/extract_lde_engine.log; exit 1; }
	@grep "^netlist\|^extracted\|^estimated" $(FLAT_DIR)/extract_lde_engine.log
flat-spef-shard flat-spef-engine: | $(FLAT_DIR)
$(FLAT_DIR):
	mkdir -p $@

# One OpenSTA session for each mode and corner, so that no session holds two corners. Sessions
# run side by side as make's -j allows. Each records its exit status, and flat-timing and
# flat-timing-CORNER fail when any session failed or gave no result.
FLAT_SESSIONS = $(foreach corner,$(1),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))
FLAT_RESULTS = status=0; for session in $(1); do \
		corner=$${session%%-*}; mode=$${session\#*-}; log=$(FLAT_DIR)/$$corner/$$mode.log; \
		if grep "^FLAT $$mode $$corner " $$log 2>/dev/null; then \
			test "$$(cat $(FLAT_DIR)/$$corner/$$mode.status)" = 0 || status=1; \
		else \
			echo "FLAT $$mode $$corner no result, see $$log"; status=1; \
		fi; \
	done; exit $$status
.PHONY: flat-timing flat-timing-slow flat-timing-fast
flat-timing: $(addprefix flat-session-,$(call FLAT_SESSIONS,$(FLAT_CORNERS)))
	@$(call FLAT_RESULTS,$(call FLAT_SESSIONS,$(FLAT_CORNERS)))
flat-timing-slow: $(addprefix flat-session-,$(call FLAT_SESSIONS,slow))
flat-timing-fast: $(addprefix flat-session-,$(call FLAT_SESSIONS,fast))
flat-timing-slow flat-timing-fast:
	@$(call FLAT_RESULTS,$(call FLAT_SESSIONS,$(subst flat-timing-,,$@)))

.PHONY: $(addprefix flat-session-,$(call FLAT_SESSIONS,$(FLAT_CORNERS)))
$(addprefix flat-session-,$(call FLAT_SESSIONS,$(FLAT_CORNERS))): flat-session-%:
	@mkdir -p $(FLAT_DIR)/$(word 1,$(subst -, ,$*))
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_ROOT=$(LDE_ROOT) FLAT_LIBS="$(FLAT_LIBS_$(word 1,$(subst -, ,$*)))" \
	FLAT_LIBERTY_COPIES=$(FLAT_DIR)/liberty/$$corner \
	FLAT_SHARD_NETLIST=$(FLAT_DIR)/lde_shard/lde_shard.v FLAT_ENGINE_NETLIST=$(FLAT_DIR)/lde_engine/lde_engine.v \
	FLAT_SHARD_SPEF=$(FLAT_DIR)/lde_shard/lde_shard_$$corner.spef \
	FLAT_ENGINE_SPEF=$(FLAT_DIR)/lde_engine/lde_engine_$$corner.spef \
	FLAT_ENGINE_SDC=$(LDE_ROOT)/constraints/lde_engine.$$mode.sdc \
	FLAT_SHARD_SDC=$(LDE_ROOT)/constraints/lde_shard.$$mode.sdc \
	FLAT_REQUIRE_SPEF=$(FLAT_REQUIRE_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PERIOD_SCALE=$(FLAT_PERIOD_SCALE) \
	FLAT_SHARD_COPIES="$(FLAT_SHARD_COPIES)" FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_REPORT=$(FLAT_DIR)/$$corner/$$mode.rpt \
	$(STA) -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_DIR)/$$corner/$$mode.log 2>&1; \
	echo $$? > $(FLAT_DIR)/$$corner/$$mode.status
