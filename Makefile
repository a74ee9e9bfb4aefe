# Thrift-LDE build
# Every flow run starts in this folder, because the constraints and hooks name files from here.

LDE_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(LDE_ROOT)/build
STAMP := $(LDE_ROOT)/scripts/stamp.sh
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3

# The platform's list, and DFFHQx4, which has no scan twin. Given on make's command line, because
# the platform sets its own list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: help
help:
	@echo "Flow targets (NUM_CORES=$(NUM_CORES)):"
	@echo "  shard-synth shard-floorplan shard-place shard-cts shard-grt shard-route shard-eco-stage"
	@echo "  shard-final"
	@echo "                     lde_shard stages, in build/lde_shard"
	@echo "  shard-views        lde_shard abstract: LEF and one Liberty view per corner"
	@echo "  engine-synth engine-floorplan engine-place engine-cts engine-grt engine-route"
	@echo "  engine-eco-stage engine-final"
	@echo "                     lde_engine stages on the shard abstract, in build/lde_engine"
	@echo "  ci-flow            lde_shard through global placement, with the constraint, placement,"
	@echo "                     grid and floorplan checks"
	@echo "  check-floorplan    floorplan targets of both placed levels (check-floorplan-shard, -engine)"
	@echo "  report-targets     SLVT share, hold-buffer area, gated flops, clock insertion of both"
	@echo "                     routed levels (report-targets-shard, -engine)"
	@echo "  check-shift-clocks every scan cell clocked in the shift mode (SHIFT_STAGE=6_final)"
	@echo "  clock-segments     clock arrival at each segment boundary of the routed levels, one"
	@echo "                     session a level and corner (SEGMENTS_CORNERS=\"slow fast\")"
	@echo "  power-reports      IR drop of the decode and shift workloads at both levels, idle power and"
	@echo "                     gated flops, into build/power/reports with excerpts and drop maps in runs/"
	@echo "                     (POWER_SHARD_DB, POWER_ENGINE_DB, POWER_SHARD_RUN, POWER_ENGINE_RUN)"
	@echo "  pads pads-check    bump pad feed points for the engine's grid analysis (committed), and"
	@echo "                     their comparison with a fresh run"
	@echo "  pins               the engine's pin table for the integration notes (committed; RUN=name)"
	@echo "  report-shard report-engine   timing and cell mix of a placed stage (STAGE=3_place)"
	@echo "  picture            layout picture into runs/ (LEVEL=lde_shard STAGE=3_place)"
	@echo "  congestion         congestion map of a global route into runs/ (LEVEL=lde_shard)"
	@echo "  signoff            both levels to GDS, sign-off's full run of each, and the project's checks"
	@echo "  handoff            views, netlists, parasitics, constraints and chains for chip integration,"
	@echo "                     from the final databases, in build/handoff with its MANIFEST"
	@echo "  clean-shard clean-engine"

.PHONY: FORCE
FORCE:

# ==============================================================================
# lde_shard
# ==============================================================================
SHARD_DIR := $(BUILD)/lde_shard
SHARD_RESULTS := $(SHARD_DIR)/results
SHARD_KEYS := $(SHARD_DIR)/keys

# The shard's RTL
SHARD_UNITS := lde_pkg lde_shard lde_shard_ctrl lde_page_buf lde_query_buf lde_dot_array \
	lde_value_array lde_ring_stop lde_sram_256x128 lde_clock_gate lde_sync
SHARD_SOURCES ?= $(addprefix rtl/,$(addsuffix .sv,$(SHARD_UNITS)))

# ORFS runs a stage's steps as sibling targets of one make call, so it is held to one job even
# under make -j (make ci)
ORFS_SHARD = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LDE_ROOT)/flow/lde_shard/config.mk \
	LDE_ROOT=$(LDE_ROOT) LDE_SHARD_SOURCES="$(abspath $(SHARD_SOURCES))" \
	RESULTS_DIR=$(SHARD_RESULTS) LOG_DIR=$(SHARD_DIR)/logs \
	REPORTS_DIR=$(SHARD_DIR)/reports OBJECTS_DIR=$(SHARD_DIR)/objects \
	WORK_HOME=$(SHARD_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

SHARD_COMMON := flow/lde_shard/config.mk flow/common/asap7.mk constraints/lde_shard.flow.sdc

# Stage keys: each holds a hash of its inputs and of the previous stage's key
$(SHARD_KEYS)/synth.key: FORCE
	@$(STAMP) $@ $(SHARD_SOURCES) $(SHARD_COMMON) flow/common/synth.tcl -- "$(DONT_USE)"
$(SHARD_KEYS)/floorplan.key: $(SHARD_KEYS)/synth.key FORCE
	@$(STAMP) $@ $< flow/lde_shard/size.tcl flow/lde_shard/floorplan.tcl flow/lde_shard/pdn.tcl \
		scripts/scan_swap.tcl scripts/scan_stitch.tcl
$(SHARD_KEYS)/place.key: $(SHARD_KEYS)/floorplan.key FORCE
	@$(STAMP) $@ $< flow/lde_shard/place.tcl flow/lde_shard/place_repair.tcl \
		scripts/scan_stitch.tcl
$(SHARD_KEYS)/cts.key: $(SHARD_KEYS)/place.key FORCE
	@$(STAMP) $@ $< flow/lde_shard/cts.tcl flow/lde_shard/cts_repair.tcl flow/lde_shard/clock_rails.tcl
# The global route's repair margins for hold and slew are set in flow/lde_shard/grt.tcl
$(SHARD_KEYS)/grt.key: $(SHARD_KEYS)/cts.key FORCE
	@$(STAMP) $@ $< flow/lde_shard/grt.tcl
$(SHARD_KEYS)/route.key: $(SHARD_KEYS)/grt.key FORCE
	@$(STAMP) $@ $<
# The ECO on the routed database (mk/eco.mk): hold, slew and the clock buffers on the rails
# A skipped ECO passes the router's database on, so its scripts are no input then
ECO_INPUTS := flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_check.tcl mk/eco.mk \
	scripts/eco_def.py scripts/extract_spef.tcl
SHARD_ECO_INPUTS = $(if $(filter 1,$(SHARD_SKIP_ECO)),,$(ECO_INPUTS) flow/lde_shard/clock_rails.tcl)
$(SHARD_KEYS)/eco.key: $(SHARD_KEYS)/route.key FORCE
	@$(STAMP) $@ $< $(SHARD_ECO_INPUTS) -- "skip $(SHARD_SKIP_ECO)$(if $(filter 1,$(SHARD_SKIP_ECO)),, steps $(SHARD_ECO_STEPS))"
$(SHARD_KEYS)/final.key: $(SHARD_KEYS)/eco.key FORCE
	@$(STAMP) $@ $<

# Synthesis
.PHONY: shard-synth
shard-synth: $(SHARD_KEYS)/synth.done
$(SHARD_KEYS)/synth.done: $(SHARD_KEYS)/synth.key
	$(ORFS_SHARD) clean_synth
	$(ORFS_SHARD) synth
	cp $< $@

# Floorplan, SRAMs, pins, taps and grid
.PHONY: shard-floorplan
shard-floorplan: $(SHARD_KEYS)/floorplan.done
$(SHARD_KEYS)/floorplan.done: $(SHARD_KEYS)/floorplan.key $(SHARD_KEYS)/synth.done
	$(ORFS_SHARD) do-floorplan
	cp $< $@

# Placement
.PHONY: shard-place
shard-place: $(SHARD_KEYS)/place.done
$(SHARD_KEYS)/place.done: $(SHARD_KEYS)/place.key $(SHARD_KEYS)/floorplan.done
	$(ORFS_SHARD) do-place
	cp $< $@

# Clock tree and timing repair
.PHONY: shard-cts
shard-cts: $(SHARD_KEYS)/cts.done
$(SHARD_KEYS)/cts.done: $(SHARD_KEYS)/cts.key $(SHARD_KEYS)/place.done
	$(ORFS_SHARD) do-cts
	cp $< $@

# Global routing, judged by its overflow and congestion before detailed routing starts
.PHONY: shard-grt
shard-grt: $(SHARD_KEYS)/grt.done
$(SHARD_KEYS)/grt.done: $(SHARD_KEYS)/grt.key $(SHARD_KEYS)/cts.done
	$(ORFS_SHARD) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(LDE_ROOT)/flow/lde_shard/grt.tcl
	cp $< $@

# Detailed routing; the router's database is kept as 5_route_unpatched.odb for the ECO
.PHONY: shard-route
shard-route: $(SHARD_KEYS)/route.done
$(SHARD_KEYS)/route.done: $(SHARD_KEYS)/route.key $(SHARD_KEYS)/grt.done
	$(ORFS_SHARD) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SHARD_RESULTS)/5_route.odb $(SHARD_RESULTS)/5_route_unpatched.odb
	cp $< $@

# ECO on the routed database, which writes 5_route.odb afresh from 5_route_unpatched.odb.
# SHARD_ECO_STEPS names its steps (flow/common/eco.tcl): ports buffers every output port that a
# non-buffer drives, slew and hold repair on the extracted wire, rails the clock buffers on the
# supply rails. Only the changed nets are routed, against the fixed wiring of every other net: the
# hold step's 12 buffers on lde_shard_route_6 routed in minutes without a new violation
# (runs/lde_shard_eco_3.rst), where the router given the whole database had worked through the
# entire shard for two nets (runs/lde_shard_eco_2.rst). The router's database still goes on
# unchanged by default, because the final stage and sign-off have not been run on an ECO's output.
# SHARD_SKIP_ECO=0 runs the ECO.
SHARD_SKIP_ECO ?= 1
SHARD_ECO_STEPS ?= ports
.PHONY: shard-eco-stage
shard-eco-stage: $(SHARD_KEYS)/eco.done
$(SHARD_KEYS)/eco.done: $(SHARD_KEYS)/eco.key $(SHARD_KEYS)/route.done
ifeq ($(SHARD_SKIP_ECO),1)
	cp $(SHARD_RESULTS)/5_route_unpatched.odb $(SHARD_RESULTS)/5_route.odb
else
	$(MAKE) --no-print-directory shard-eco ECO_CORES=$(NUM_CORES)
endif
	cp $< $@

# Final database, its report and the GDS
.PHONY: shard-final
shard-final: $(SHARD_KEYS)/final.done
$(SHARD_KEYS)/final.done: $(SHARD_KEYS)/final.key $(SHARD_KEYS)/eco.done
	$(ORFS_SHARD) do-finish do-gds
	cp $< $@

# Abstract for the engine
# SHARD_VIEW_STAGE names the database the views come from: the latest one by default
SHARD_VIEW_STAGE ?= $(lastword $(sort $(notdir $(wildcard $(SHARD_RESULTS)/3_place.odb $(SHARD_RESULTS)/4_cts.odb $(SHARD_RESULTS)/5_route.odb $(SHARD_RESULTS)/6_final.odb))))
SHARD_VIEWS := $(SHARD_DIR)/views

# A level's views, one ORFS session a corner: $(call WRITE_VIEWS,ORFS command,database,folder,SDC)
WRITE_VIEWS = for corner in slow fast typical; do \
		$(1) run CORNERS=$$corner RUN_SCRIPT=$(LDE_ROOT)/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=write_views_$$corner LDE_VIEW_DB=$(2) LDE_VIEW_DIR=$(3) LDE_VIEW_SDC=$(4) \
			> /dev/null || exit 1; \
	done

.PHONY: shard-views
shard-views:
	@test -n "$(SHARD_VIEW_STAGE)" || { echo "shard-views: no placed lde_shard database"; exit 1; }
	mkdir -p $(SHARD_VIEWS)
	$(call WRITE_VIEWS,$(ORFS_SHARD),$(SHARD_RESULTS)/$(SHARD_VIEW_STAGE),$(SHARD_VIEWS),$(LDE_ROOT)/constraints/lde_shard.flow.sdc)
	@ls -l $(SHARD_VIEWS)

.PHONY: clean-shard
clean-shard:
	rm -rf $(SHARD_DIR)

# ==============================================================================
# lde_engine
# ==============================================================================
ENGINE_DIR := $(BUILD)/lde_engine
ENGINE_RESULTS := $(ENGINE_DIR)/results
ENGINE_KEYS := $(ENGINE_DIR)/keys

# The engine's own RTL; the shard is a macro here, so its units stay out
ENGINE_UNITS := lde_pkg lde_engine lde_ahb_regs lde_cdc lde_fill_dist lde_seq lde_softmax lde_out \
	lde_clock_ctrl lde_reset_ctrl lde_clock_gate lde_clock_mux lde_sync lde_lockup_latch
ENGINE_SOURCES ?= $(addprefix rtl/,$(addsuffix .sv,$(ENGINE_UNITS)))

ORFS_ENGINE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LDE_ROOT)/flow/lde_engine/config.mk \
	LDE_ROOT=$(LDE_ROOT) LDE_ENGINE_SOURCES="$(abspath $(ENGINE_SOURCES))" \
	LDE_SHARD_VIEWS=$(SHARD_VIEWS) \
	RESULTS_DIR=$(ENGINE_RESULTS) LOG_DIR=$(ENGINE_DIR)/logs \
	REPORTS_DIR=$(ENGINE_DIR)/reports OBJECTS_DIR=$(ENGINE_DIR)/objects \
	WORK_HOME=$(ENGINE_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

ENGINE_COMMON := flow/lde_engine/config.mk flow/common/asap7.mk constraints/lde_engine.flow.sdc \
	$(SHARD_VIEWS)/lde_shard.lef $(SHARD_VIEWS)/lde_shard_slow.lib $(SHARD_VIEWS)/lde_shard_fast.lib

$(ENGINE_KEYS)/synth.key: FORCE
	@$(STAMP) $@ $(ENGINE_SOURCES) $(ENGINE_COMMON) flow/common/synth.tcl -- "$(DONT_USE)"
$(ENGINE_KEYS)/floorplan.key: $(ENGINE_KEYS)/synth.key FORCE
	@$(STAMP) $@ $< flow/lde_engine/size.tcl flow/lde_engine/floorplan.tcl flow/lde_engine/pdn.tcl \
		scripts/scan_swap.tcl scripts/scan_stitch.tcl
$(ENGINE_KEYS)/place.key: $(ENGINE_KEYS)/floorplan.key FORCE
	@$(STAMP) $@ $< flow/lde_engine/place.tcl flow/lde_engine/place_repair.tcl \
		scripts/scan_stitch.tcl
# Scan ports' nets rebuilt down the middle channel before the tree (flow/lde_engine/scan_wires.tcl).
# Off by default: tried to a routed layout on lde_engine_route_10's placement, it cleared the slew
# limit but not the scan ports' setup (runs/lde_engine_route_10.rst).
ENGINE_SCAN_WIRES ?= 0
ENGINE_SCAN_WIRES_INPUTS = $(if $(filter 1,$(ENGINE_SCAN_WIRES)),flow/lde_engine/scan_wires.tcl \
	flow/lde_engine/cts_scan_wires.tcl)
$(ENGINE_KEYS)/cts.key: $(ENGINE_KEYS)/place.key FORCE
	@$(STAMP) $@ $< flow/lde_engine/cts.mk flow/lde_engine/cts.tcl flow/lde_engine/cts_repair.tcl \
		flow/lde_engine/clock_balance.tcl flow/lde_engine/test_hold.tcl \
		$(SHARD_VIEWS)/lde_shard_slow_clock.tcl $(SHARD_VIEWS)/lde_shard_fast_clock.tcl \
		$(ENGINE_SCAN_WIRES_INPUTS)
# The global route's repair: design repair in full, timing repair within a bounded number of
# passes (grt.tcl), since it once stalled for 45 minutes on clock-skew misses that no buffering
# mends (runs/lde_engine_route_1.rst). ENGINE_GRT_SKIP_REPAIR=1 skips both.
ENGINE_GRT_SKIP_REPAIR ?= 0
# Layer assignment by timing and wire resistance: with the stock assignment the fill bus to the far
# shards ran on M2 to M6 and left M7 all but empty (0.01%), and setup missed by 199 ps at 520
# endpoints; with the critical tenth of the nets raised, 85 endpoints missed by 18 ps
ENGINE_GRT_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
ENGINE_GRT_RESISTANCE_AWARE ?= 1
# Slew margin of the global route's design repair: 26 placement buffers on long spine nets passed
# the global route's estimate and missed the 320 ps limit on the routed wire (lde_engine_signoff_2).
# At a margin of 15, 5 spine buffers still reached 322 to 371 ps, and 29 shard inputs 105 to 261 ps
# against their views' 100 ps (lde_engine_signoff_3).
ENGINE_GRT_SLEW_MARGIN ?= 30
# Shard pins and port groups balanced on the global route's parasitics (flow/lde_engine/grt.tcl)
ENGINE_GRT_BALANCE ?= 0
$(ENGINE_KEYS)/grt.key: $(ENGINE_KEYS)/cts.key FORCE
	@$(STAMP) $@ $< flow/lde_engine/grt.tcl flow/lde_engine/clock_balance.tcl -- "$(ENGINE_GRT_SKIP_REPAIR) $(ENGINE_GRT_ARGS) $(ENGINE_GRT_RESISTANCE_AWARE) $(ENGINE_GRT_SLEW_MARGIN) $(ENGINE_GRT_BALANCE)"
$(ENGINE_KEYS)/route.key: $(ENGINE_KEYS)/grt.key FORCE
	@$(STAMP) $@ $<
ENGINE_ECO_INPUTS = $(if $(filter 1,$(ENGINE_SKIP_ECO)),,$(ECO_INPUTS) flow/lde_engine/eco_clock.tcl \
	flow/lde_engine/clock_balance.tcl flow/lde_engine/eco.sdc $(ENGINE_ECO_RETRY_SEED) \
	$(if $(filter moves,$(ENGINE_ECO_STEPS)),$(ENGINE_ECO_MOVES)))
$(ENGINE_KEYS)/eco.key: $(ENGINE_KEYS)/route.key FORCE
	@$(STAMP) $@ $< $(ENGINE_ECO_INPUTS) -- "skip $(ENGINE_SKIP_ECO)$(if $(filter 1,$(ENGINE_SKIP_ECO)),, steps $(ENGINE_ECO_STEPS) hold margin $(ENGINE_ECO_HOLD_MARGIN))"
# The engine's GDS takes in the shard's
$(ENGINE_KEYS)/final.key: $(ENGINE_KEYS)/eco.key FORCE
	@$(STAMP) $@ $< flow/lde_engine/final.tcl $(SHARD_RESULTS)/6_final.gds

.PHONY: engine-synth
engine-synth: $(ENGINE_KEYS)/synth.done
$(ENGINE_KEYS)/synth.done: $(ENGINE_KEYS)/synth.key
	$(ORFS_ENGINE) clean_synth
	$(ORFS_ENGINE) synth
	cp $< $@

.PHONY: engine-floorplan
engine-floorplan: $(ENGINE_KEYS)/floorplan.done
$(ENGINE_KEYS)/floorplan.done: $(ENGINE_KEYS)/floorplan.key $(ENGINE_KEYS)/synth.done
	$(ORFS_ENGINE) do-floorplan
	cp $< $@

.PHONY: engine-place
engine-place: $(ENGINE_KEYS)/place.done
$(ENGINE_KEYS)/place.done: $(ENGINE_KEYS)/place.key $(ENGINE_KEYS)/floorplan.done
	$(ORFS_ENGINE) do-place
	cp $< $@

.PHONY: engine-cts
engine-cts: $(ENGINE_KEYS)/cts.done
# Hold into the synchronizers' first stages in the test modes, in a session of its own with the
# shift mode's constraints (flow/lde_engine/test_hold.tcl); it writes 4_cts.odb anew
$(ENGINE_KEYS)/cts.done: $(ENGINE_KEYS)/cts.key $(ENGINE_KEYS)/place.done
	$(ORFS_ENGINE) do-cts $(if $(filter 1,$(ENGINE_SCAN_WIRES)),PRE_CTS_TCL=$(LDE_ROOT)/flow/lde_engine/cts_scan_wires.tcl)
	$(ORFS_ENGINE) run RUN_SCRIPT=$(LDE_ROOT)/flow/lde_engine/test_hold.tcl RUN_LOG_NAME_STEM=4_2_test_hold
	cp $< $@

# Global routing, judged by its overflow and timing before detailed routing starts
.PHONY: engine-grt
engine-grt: $(ENGINE_KEYS)/grt.done
$(ENGINE_KEYS)/grt.done: $(ENGINE_KEYS)/grt.key $(ENGINE_KEYS)/cts.done
	$(ORFS_ENGINE) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(LDE_ROOT)/flow/lde_engine/grt.tcl \
		SKIP_INCREMENTAL_REPAIR=$(ENGINE_GRT_SKIP_REPAIR) GLOBAL_ROUTE_ARGS="$(ENGINE_GRT_ARGS)" \
		ENABLE_RESISTANCE_AWARE=$(ENGINE_GRT_RESISTANCE_AWARE) SLEW_MARGIN=$(ENGINE_GRT_SLEW_MARGIN) \
		LDE_GRT_BALANCE=$(ENGINE_GRT_BALANCE)
	cp $< $@

.PHONY: engine-route
engine-route: $(ENGINE_KEYS)/route.done
$(ENGINE_KEYS)/route.done: $(ENGINE_KEYS)/route.key $(ENGINE_KEYS)/grt.done
	$(ORFS_ENGINE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route_unpatched.odb
	cp $< $@

# ECO on the routed database (flow/common/eco.tcl), as at the shard, with only the changed nets
# rerouted against the fixed wiring of the others. The router's database of lde_engine_route_10
# routes clean, so by default the stage passes it on unchanged (ENGINE_SKIP_ECO = 1).
# ENGINE_SKIP_ECO=0 runs the steps that ENGINE_ECO_STEPS names. moves shifts the cells of
# ENGINE_ECO_MOVES by hand; flow/lde_engine/eco_moves.txt mends the one spacing that the router
# left on lde_engine_route_9 (commit 0da369f), and names cells of that layout only. portclocks
# pads the port groups' gates on the extracted wire (flow/lde_engine/eco_clock.tcl) and hold
# repairs hold on it; on lde_engine_route_8 the two met hold in every mode and took the fill
# stream's setup from -28.3 ps to a pass (lde_engine_eco_5), but their many rerouted nets left
# corner spacings to held nets that sign-off's routing and drc checks failed
# (lde_engine_signoff_9). slew cut the nine shard-crossing nets of that layout, and the held
# session routed their pieces on M2 and M3, which made slew worse (793 ps against 461). setup
# (ENGINE_ECO_SETUP_PASSES passes) resized 1,114 cells on lde_engine_route_5 and still missed.
# shardclocks moves the shard pins to the spine's mean less the shard insertion. The engine's
# clock buffers are held.
ENGINE_SKIP_ECO ?= 1
ENGINE_ECO_STEPS ?= moves
.PHONY: engine-eco-stage
engine-eco-stage: $(ENGINE_KEYS)/eco.done
$(ENGINE_KEYS)/eco.done: $(ENGINE_KEYS)/eco.key $(ENGINE_KEYS)/route.done
ifeq ($(ENGINE_SKIP_ECO),1)
	cp $(ENGINE_RESULTS)/5_route_unpatched.odb $(ENGINE_RESULTS)/5_route.odb
else
	$(MAKE) --no-print-directory engine-eco ECO_CORES=$(NUM_CORES)
endif
	cp $< $@

.PHONY: engine-final
engine-final: $(ENGINE_KEYS)/final.done
$(ENGINE_KEYS)/final.done: $(ENGINE_KEYS)/final.key $(ENGINE_KEYS)/eco.done
	$(ORFS_ENGINE) do-finish do-gds ADDITIONAL_GDS=$(SHARD_RESULTS)/6_final.gds
	cp $< $@

# Bump pads of the engine's M9 mesh, the grid's feed points for sign-off. The file is generated from
# the floorplan and committed, so that sign-off's configuration reads without a build; pads-check
# fails when the committed file differs from one generated afresh.
BUMPS := signoff/lde_engine.bumps.toml
.PHONY: pads pads-check
pads: $(ENGINE_KEYS)/floorplan.done scripts/bump_pads.tcl
	LDE_DB=$(ENGINE_RESULTS)/2_floorplan.odb LDE_PADS=$(BUMPS) LDE_PADS_CSV=$(ENGINE_DIR)/bumps.csv \
		$(OPENROAD) -exit -no_splash scripts/bump_pads.tcl
pads-check: $(ENGINE_KEYS)/floorplan.done scripts/bump_pads.tcl
	LDE_DB=$(ENGINE_RESULTS)/2_floorplan.odb LDE_PADS=$(ENGINE_DIR)/bumps.toml \
		$(OPENROAD) -exit -no_splash scripts/bump_pads.tcl
	cmp $(BUMPS) $(ENGINE_DIR)/bumps.toml

# Pin map of the engine for the integration notes, committed. RUN names the run that built the
# database, for the table's header.
PINS := doc/lde_engine_pins.inc
PINS_DB ?= $(ENGINE_RESULTS)/6_final.odb
.PHONY: pins
pins: scripts/pin_table.tcl
	@test -n "$(RUN)" || { echo "pins: give RUN, the run that built $(PINS_DB)"; exit 1; }
	LDE_DB=$(PINS_DB) LDE_PINS=$(PINS) LDE_RUN=$(RUN) \
		$(OPENROAD) -exit -no_splash -threads 1 scripts/pin_table.tcl

.PHONY: clean-engine
clean-engine:
	rm -rf $(ENGINE_DIR)

# ==============================================================================
# Checks
# ==============================================================================
# Floorplan targets of each level's placed database
SHARD_CHECK_DB ?= $(SHARD_RESULTS)/3_place.odb
ENGINE_CHECK_DB ?= $(ENGINE_RESULTS)/3_place.odb
.PHONY: check-floorplan check-floorplan-shard check-floorplan-engine
check-floorplan: check-floorplan-shard check-floorplan-engine
check-floorplan-shard:
	$(ORFS_SHARD) run RUN_SCRIPT=$(LDE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LDE_DB=$(abspath $(SHARD_CHECK_DB))
check-floorplan-engine:
	$(ORFS_ENGINE) run RUN_SCRIPT=$(LDE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LDE_DB=$(abspath $(ENGINE_CHECK_DB))

# Every scan flop and lockup latch clocked in the shift mode (design review, finding S1), on a
# database with its clock tree: make check-shift-clocks [SHIFT_STAGE=6_final]
SHIFT_STAGE ?= 6_final
.PHONY: check-shift-clocks check-shift-clocks-shard check-shift-clocks-engine
check-shift-clocks: check-shift-clocks-shard check-shift-clocks-engine
check-shift-clocks-shard:
	$(ORFS_SHARD) run RUN_SCRIPT=$(LDE_ROOT)/scripts/check_shift_clocks.tcl \
		RUN_LOG_NAME_STEM=check_shift_clocks LDE_DB=$(SHARD_RESULTS)/$(SHIFT_STAGE).odb \
		LDE_SDC=$(LDE_ROOT)/constraints/lde_shard.shift.sdc
check-shift-clocks-engine:
	$(ORFS_ENGINE) run RUN_SCRIPT=$(LDE_ROOT)/scripts/check_shift_clocks.tcl \
		RUN_LOG_NAME_STEM=check_shift_clocks LDE_DB=$(ENGINE_RESULTS)/$(SHIFT_STAGE).odb \
		LDE_SDC=$(LDE_ROOT)/constraints/lde_engine.shift.sdc

# CI: lde_shard through global placement. Fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro and an unconnected supply, and on the floorplan targets.
.PHONY: ci-flow ci-place
ci-flow: ci-place
	$(MAKE) --no-print-directory ci-checks
ci-place: $(SHARD_KEYS)/floorplan.done
	$(ORFS_SHARD) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The grid is checked on the floorplan's database, so make ci runs it beside the placement
.PHONY: ci-checks ci-checks-grid ci-checks-placed
ci-checks: ci-checks-grid ci-checks-placed
ci-checks-grid:
	$(ORFS_SHARD) run RUN_SCRIPT=$(LDE_ROOT)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_grid \
		LDE_DB=$(SHARD_RESULTS)/2_floorplan.odb LDE_CHECKS=grid
ci-checks-placed:
	$(ORFS_SHARD) run RUN_SCRIPT=$(LDE_ROOT)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
		LDE_DB=$(SHARD_RESULTS)/3_3_place_gp.odb LDE_SDC=$(LDE_ROOT)/constraints/lde_shard.flow.sdc \
		LDE_CHECKS="constraints placement"
	$(MAKE) --no-print-directory check-floorplan-shard SHARD_CHECK_DB=$(SHARD_RESULTS)/3_3_place_gp.odb

# Timing and cell mix of a placed database: make report-shard STAGE=3_place
STAGE ?= 3_place
.PHONY: report-shard report-engine
report-shard:
	$(ORFS_SHARD) run RUN_SCRIPT=$(LDE_ROOT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
		LDE_DB=$(SHARD_RESULTS)/$(STAGE).odb LDE_SDC=$(LDE_ROOT)/constraints/lde_shard.flow.sdc > /dev/null
	@grep -A3 "^corner\|^cells" $(SHARD_DIR)/logs/report_$(STAGE).log
report-engine:
	$(ORFS_ENGINE) run RUN_SCRIPT=$(LDE_ROOT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$(STAGE) \
		LDE_DB=$(ENGINE_RESULTS)/$(STAGE).odb LDE_SDC=$(LDE_ROOT)/constraints/lde_engine.flow.sdc > /dev/null
	@grep -A3 "^corner\|^cells" $(ENGINE_DIR)/logs/report_$(STAGE).log

# Congestion map of a level's global route for the run records: make congestion LEVEL=lde_shard
.PHONY: congestion
congestion:
	$(PYTHON_EXE) scripts/congestion_image.py $(BUILD)/$(LEVEL)/results/route.guide \
		runs/$(LEVEL)_5_1_grt_congestion.png $(if $(filter lde_engine,$(LEVEL)),--top M7)

# Layout pictures for the run records: make picture LEVEL=lde_shard STAGE=3_place
LEVEL ?= lde_shard
PICTURE_STRAPS ?= $(if $(filter lde_engine,$(LEVEL)),none,M6)
.PHONY: picture
picture:
	mkdir -p $(BUILD)/flow
	LDE_DB=$(BUILD)/$(LEVEL)/results/$(STAGE).odb LDE_RECTS=$(BUILD)/flow/$(LEVEL)_$(STAGE).rects \
		LDE_STRAPS="$(PICTURE_STRAPS)" $(OPENROAD) -exit -no_splash scripts/layout_image.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/flow/$(LEVEL)_$(STAGE).rects runs/$(LEVEL)_$(STAGE).png

# ==============================================================================
# Sign-off of both levels from a clean checkout
# ==============================================================================
# Every level to GDS, the shard's views, sign-off's full run of each level, and the project's own
# checks of what sign-off does not measure. Each step stops the target on a failure; a sign-off
# run stops it on FAIL, and goes on at OPEN, where every miss stands in signoff/pending.
SIGNOFF_OWN_CHECKS ?= check-floorplan-shard check-floorplan-engine check-shift-clocks report-targets \
	reset-xsim flat-spef flat-timing scan-sim idle-power power-reports
.PHONY: signoff signoff-shard signoff-engine
signoff: signoff-shard signoff-engine
	$(MAKE) --no-print-directory $(SIGNOFF_OWN_CHECKS) SHARD_CHECK_DB=$(SHARD_RESULTS)/6_final.odb \
		ENGINE_CHECK_DB=$(ENGINE_RESULTS)/6_final.odb
# The full runs record their main figures in runs/signoff.csv (--record), which is committed with
# the run's record; sign-off's record check compares later runs with it
signoff-shard: $(SHARD_KEYS)/final.done
	$(MAKE) --no-print-directory shard-views
	$(SIGNOFF) run signoff/lde_shard.toml -j $(SIGNOFF_CORES) --record
signoff-engine: signoff-shard
	$(MAKE) --no-print-directory engine-final pads-check
	$(SIGNOFF) run signoff/lde_engine.toml -j $(SIGNOFF_CORES) --record

# ==============================================================================
# Verification and CI
# ==============================================================================
include mk/verify.mk
include mk/targets.mk
include mk/flat.mk
include mk/scan.mk
include mk/eco.mk
include mk/power.mk
include mk/handoff.mk
