# Idle standard-cell power and shift IR drop, targets of the specification that signoff does not measure

POWER_DIR := $(BUILD)/power
POWER_THREADS := 2

# Typical corner, as in signoff's power check, in the threshold voltages that the flow uses
POWER_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,L R SL, \
	$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib*)))
POWER_SRAM_LIB := $(POWER_LIB_DIR)/fakeram_256x128.lib

# Shard pin loads at the engine, from the typical view where there is one
POWER_SHARD_LIB ?= $(firstword $(wildcard $(SHARD_VIEWS)/lde_shard_typical.lib) $(SHARD_VIEWS)/lde_shard_slow.lib)

# Idle power
# A database's SPEF is the one that the flow wrote beside it, if any; otherwise parasitics are
# extracted from its wires, or estimated from placement
IDLE_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
IDLE_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
IDLE_SHARD_SPEF ?= $(wildcard $(IDLE_SHARD_DB:.odb=.spef))
IDLE_ENGINE_SPEF ?= $(wildcard $(IDLE_ENGINE_DB:.odb=.spef))
IDLE_RATIO_MAX ?= 0.15
# A window of one's own in place of the testbench's idle figures, in ns
IDLE_FROM_NS ?=
IDLE_TO_NS ?=

.PHONY: idle-power
idle-power:
	FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) PYTHON_EXE=$(PYTHON_EXE) LDE_THREADS=$(POWER_THREADS) LDE_LIBS="$(POWER_LIBS)" LDE_SRAM_LIB=$(POWER_SRAM_LIB) \
		LDE_SHARD_DB=$(IDLE_SHARD_DB) LDE_ENGINE_DB=$(IDLE_ENGINE_DB) LDE_SHARD_SPEF=$(IDLE_SHARD_SPEF) \
		LDE_ENGINE_SPEF=$(IDLE_ENGINE_SPEF) LDE_SHARD_LIB=$(POWER_SHARD_LIB) LDE_RATIO_MAX=$(IDLE_RATIO_MAX) \
		LDE_IDLE_FROM_NS=$(IDLE_FROM_NS) LDE_IDLE_TO_NS=$(IDLE_TO_NS) LDE_OUT=$(POWER_DIR)/idle \
		scripts/idle_power.sh

# Shift IR drop
SHIFT_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
SHIFT_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
SHIFT_SHARD_SPEF ?= $(wildcard $(SHIFT_SHARD_DB:.odb=.spef))
SHIFT_ENGINE_SPEF ?= $(wildcard $(SHIFT_ENGINE_DB:.odb=.spef))
# The shift simulation of the flat netlist, and its scopes of a shard and of the engine
SHIFT_VCD ?= $(BUILD)/scan/shift_activity.vcd
SHIFT_SHARD_SCOPE ?= lde_scan_tb/dut/u_shard0
SHIFT_ENGINE_SCOPE ?= lde_scan_tb/dut
SHIFT_SCALE ?= 1.25
# Supply of the typical corner
SHIFT_SUPPLY_V ?= 0.70
SHIFT_SRAM_MW ?= 0.5
# Each level's share of the drop at the workload's own power, from its sign-off limits
SHIFT_SHARD_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/lde_shard.limits.toml)
SHIFT_ENGINE_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/lde_engine.limits.toml)
# The engine's M7 straps over a shard (flow/lde_engine/pdn.tcl): pitch, and VSS beside VDD
SHIFT_FEED_PITCH_UM ?= 5.4
SHIFT_FEED_OFFSET_UM ?= 1.088
# Bump pad feed points, from 'make pads' on the same floorplan
SHIFT_SOURCES ?= $(ENGINE_DIR)/bumps.csv

SHIFT_COMMON = FLOW_HOME=$(FLOW_HOME) LDE_PYTHON=$(PYTHON_EXE) LDE_LIBS="$(POWER_LIBS)" LDE_VCD=$(SHIFT_VCD) LDE_SCALE=$(SHIFT_SCALE) \
	LDE_SUPPLY_V=$(SHIFT_SUPPLY_V) LDE_SRAM_MW=$(SHIFT_SRAM_MW) LDE_OUT=$(POWER_DIR)/shift

SHIFT_SHARD_RUN = ( mkdir -p $(POWER_DIR)/shift; \
	$(SHIFT_COMMON) LDE_LEVEL=lde_shard LDE_DB=$(SHIFT_SHARD_DB) LDE_SPEF=$(SHIFT_SHARD_SPEF) \
	LDE_EXTRA_LIBS=$(POWER_SRAM_LIB) LDE_SDC=constraints/lde_shard.shift.sdc LDE_SCOPE=$(SHIFT_SHARD_SCOPE) \
	LDE_LIMIT_PCT=$(SHIFT_SHARD_LIMIT_PCT) LDE_FEED_PITCH_UM=$(SHIFT_FEED_PITCH_UM) \
	LDE_FEED_OFFSET_UM=$(SHIFT_FEED_OFFSET_UM) \
	$(OPENROAD) -exit -no_splash -threads $(POWER_THREADS) scripts/shift_ir.tcl > $(POWER_DIR)/shift/lde_shard.log 2>&1; \
	status=$$?; grep -h '^shift_ir:\|ERROR\|^Error' $(POWER_DIR)/shift/lde_shard.log; exit $$status )

# The shard's own run gives the power that each shard carries here
SHIFT_ENGINE_RUN = ( mkdir -p $(POWER_DIR)/shift; \
	$(SHIFT_COMMON) LDE_LEVEL=lde_engine LDE_DB=$(SHIFT_ENGINE_DB) LDE_SPEF=$(SHIFT_ENGINE_SPEF) \
	LDE_EXTRA_LIBS=$(POWER_SHARD_LIB) LDE_SDC=constraints/lde_engine.shift.sdc LDE_SCOPE=$(SHIFT_ENGINE_SCOPE) \
	LDE_LIMIT_PCT=$(SHIFT_ENGINE_LIMIT_PCT) LDE_SOURCES=$(SHIFT_SOURCES) \
	LDE_SHARD_FIGURES=$(POWER_DIR)/shift/lde_shard.figures LDE_LAYER_RC=flow/lde_engine/final.tcl \
	$(OPENROAD) -exit -no_splash -threads $(POWER_THREADS) scripts/shift_ir.tcl > $(POWER_DIR)/shift/lde_engine.log 2>&1; \
	status=$$?; grep -h '^shift_ir:\|ERROR\|^Error' $(POWER_DIR)/shift/lde_engine.log; exit $$status )

# Both levels are reported when the shard fails
.PHONY: shift-ir shift-ir-shard shift-ir-engine
shift-ir:
	@status=0; $(SHIFT_SHARD_RUN) || status=1; $(SHIFT_ENGINE_RUN) || status=1; exit $$status
shift-ir-shard:
	@$(SHIFT_SHARD_RUN)
shift-ir-engine:
	@$(SHIFT_ENGINE_RUN)
