# Idle standard-cell power and IR drop of both workloads, targets of the specification that signoff
# does not measure

POWER_DIR := $(BUILD)/power
POWER_THREADS ?= 2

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

# IR drop of each workload at both levels
# Both workloads read the same pair of databases
POWER_SHARD_DB ?= $(SHARD_RESULTS)/6_final.odb
POWER_ENGINE_DB ?= $(ENGINE_RESULTS)/6_final.odb
POWER_SHARD_SPEF ?= $(wildcard $(POWER_SHARD_DB:.odb=.spef))
POWER_ENGINE_SPEF ?= $(wildcard $(POWER_ENGINE_DB:.odb=.spef))
POWER_REPORTS := $(POWER_DIR)/reports
POWER_SCALE ?= 1.25
# Supply of the typical corner
POWER_SUPPLY_V ?= 0.70
# Each level's share of the drop at the workload's own power, from its sign-off limits
POWER_SHARD_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/lde_shard.limits.toml)
POWER_ENGINE_LIMIT_PCT ?= $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/lde_engine.limits.toml)
# The engine's M7 straps over a shard (flow/lde_engine/pdn.tcl): pitch, and VSS beside VDD
POWER_FEED_PITCH_UM ?= 5.4
POWER_FEED_OFFSET_UM ?= 1.088
# Bump pad feed points, from 'make pads' on the same floorplan
POWER_SOURCES ?= $(ENGINE_DIR)/bumps.csv

# Decode: the peak window of the testbench's workload on the netlists, from make idle-power. Every
# SRAM counts as active, although two of a shard's six are idle at any time.
DECODE_VCD ?= $(POWER_DIR)/idle/busy.vcd
DECODE_IDLE_VCD ?= $(POWER_DIR)/idle/idle.vcd
DECODE_LOG ?= $(POWER_DIR)/idle/workload.log
DECODE_SHARD_SCOPE ?= lde_engine_tb/dut/u_shard0
DECODE_ENGINE_SCOPE ?= lde_engine_tb/dut
DECODE_SRAM_MW ?= 4.0

# Shift: the last shifts of the flat netlist's shift simulation, from make scan-sim-engine.
# Shift holds every SRAM's ce_in low.
SHIFT_VCD ?= $(BUILD)/scan/shift_activity.vcd
SHIFT_SHARD_SCOPE ?= lde_scan_tb/dut/u_shard0
SHIFT_ENGINE_SCOPE ?= lde_scan_tb/dut
SHIFT_SRAM_MW ?= 0.5

decode-ir-shard decode-ir-engine: IR_WORKLOAD = decode
decode-ir-shard decode-ir-engine: IR_MODE = func
decode-ir-shard decode-ir-engine: IR_VCD = $(DECODE_VCD)
decode-ir-shard decode-ir-engine: IR_SRAM_MW = $(DECODE_SRAM_MW)
decode-ir-shard: IR_SCOPE = $(DECODE_SHARD_SCOPE)
decode-ir-engine: IR_SCOPE = $(DECODE_ENGINE_SCOPE)
shift-ir-shard shift-ir-engine: IR_WORKLOAD = shift
shift-ir-shard shift-ir-engine: IR_MODE = shift
shift-ir-shard shift-ir-engine: IR_VCD = $(SHIFT_VCD)
shift-ir-shard shift-ir-engine: IR_SRAM_MW = $(SHIFT_SRAM_MW)
shift-ir-shard: IR_SCOPE = $(SHIFT_SHARD_SCOPE)
shift-ir-engine: IR_SCOPE = $(SHIFT_ENGINE_SCOPE)

IR_OUT = $(POWER_REPORTS)/$(IR_WORKLOAD)
IR_COMMON = FLOW_HOME=$(FLOW_HOME) LDE_PYTHON=$(PYTHON_EXE) LDE_LIBS="$(POWER_LIBS)" LDE_WORKLOAD=$(IR_WORKLOAD) \
	LDE_VCD=$(IR_VCD) LDE_SCOPE=$(IR_SCOPE) LDE_SRAM_MW=$(IR_SRAM_MW) LDE_SCALE=$(POWER_SCALE) \
	LDE_SUPPLY_V=$(POWER_SUPPLY_V) LDE_OUT=$(IR_OUT)

# The session's log keeps everything; the make output gets its own lines and errors
define power_session
	mkdir -p $(IR_OUT); rm -f $(IR_OUT)/$(1).figures; \
	$(2) $(OPENROAD) -exit -no_splash -threads $(POWER_THREADS) $(3) > $(IR_OUT)/$(1).log 2>&1; \
	status=$$?; grep -h '^workload_ir:\|^idle_power:\|ERROR\|^Error' $(IR_OUT)/$(1).log; exit $$status
endef

.PHONY: decode-ir decode-ir-shard decode-ir-engine shift-ir shift-ir-shard shift-ir-engine
decode-ir: decode-ir-engine
shift-ir: shift-ir-engine

decode-ir-shard shift-ir-shard:
	@$(call power_session,lde_shard,$(IR_COMMON) LDE_LEVEL=lde_shard LDE_DB=$(POWER_SHARD_DB) \
		LDE_SPEF=$(POWER_SHARD_SPEF) LDE_EXTRA_LIBS=$(POWER_SRAM_LIB) LDE_SDC=constraints/lde_shard.$(IR_MODE).sdc \
		LDE_LIMIT_PCT=$(POWER_SHARD_LIMIT_PCT) LDE_FEED_PITCH_UM=$(POWER_FEED_PITCH_UM) \
		LDE_FEED_OFFSET_UM=$(POWER_FEED_OFFSET_UM),scripts/workload_ir.tcl)

# Each shard carries the power of the shard's own run
decode-ir-engine: decode-ir-shard
shift-ir-engine: shift-ir-shard
decode-ir-engine shift-ir-engine:
	@$(call power_session,lde_engine,$(IR_COMMON) LDE_LEVEL=lde_engine LDE_DB=$(POWER_ENGINE_DB) \
		LDE_SPEF=$(POWER_ENGINE_SPEF) LDE_EXTRA_LIBS=$(POWER_SHARD_LIB) LDE_SDC=constraints/lde_engine.$(IR_MODE).sdc \
		LDE_LIMIT_PCT=$(POWER_ENGINE_LIMIT_PCT) LDE_SOURCES=$(POWER_SOURCES) \
		LDE_SHARD_FIGURES=$(IR_OUT)/lde_shard.figures LDE_LAYER_RC=flow/lde_engine/final.tcl,scripts/workload_ir.tcl)

# Idle and full-load power of the decode dumps, on the same databases
power-idle-shard power-idle-engine: IR_WORKLOAD = idle
DECODE_WINDOW = $(shell sed -n 's/^FIGURE \(peak\|idle\)_\(start\|end\)_ns \([0-9.]*\)$$/\3/p' $(DECODE_LOG) 2>/dev/null)
IDLE_COMMON = FLOW_HOME=$(FLOW_HOME) LDE_PYTHON=$(PYTHON_EXE) LDE_LIBS="$(POWER_LIBS)" LDE_OUT=$(IR_OUT) \
	LDE_BUSY_VCD=$(DECODE_VCD) LDE_IDLE_VCD=$(DECODE_IDLE_VCD) \
	LDE_BUSY_NS="$(wordlist 1,2,$(DECODE_WINDOW))" LDE_IDLE_NS="$(wordlist 3,4,$(DECODE_WINDOW))"

.PHONY: power-idle-shard power-idle-engine power-window
power-window:
	@test $(words $(DECODE_WINDOW)) -eq 4 || { echo "power-reports: no peak and idle window in $(DECODE_LOG)"; exit 1; }
power-idle-shard: power-window
	@$(call power_session,lde_shard,$(IDLE_COMMON) LDE_LEVEL=lde_shard LDE_DB=$(POWER_SHARD_DB) \
		LDE_SPEF=$(POWER_SHARD_SPEF) LDE_SDC=constraints/lde_shard.func.sdc LDE_EXTRA_LIBS=$(POWER_SRAM_LIB) \
		LDE_SCOPE=$(DECODE_SHARD_SCOPE),scripts/idle_power.tcl)
power-idle-engine: power-window
	@$(call power_session,lde_engine,$(IDLE_COMMON) LDE_LEVEL=lde_engine LDE_DB=$(POWER_ENGINE_DB) \
		LDE_SPEF=$(POWER_ENGINE_SPEF) LDE_SDC=constraints/lde_engine.func.sdc LDE_EXTRA_LIBS=$(POWER_SHARD_LIB) \
		LDE_SCOPE=$(DECODE_ENGINE_SCOPE),scripts/idle_power.tcl)

# Gated flops of both levels, from report-targets on the same databases. Its report is read even
# when another of its targets fails.
.PHONY: power-gated
power-gated:
	-@$(MAKE) --no-print-directory report-targets TARGETS_SHARD_DB=$(POWER_SHARD_DB) \
		TARGETS_ENGINE_DB=$(POWER_ENGINE_DB) > /dev/null

# Reports of both workloads under build/power/reports, their excerpts and the engine's drop maps in
# runs/. POWER_SHARD_RUN and POWER_ENGINE_RUN name the layouts in the excerpts.
POWER_SHARD_RUN ?= $(POWER_SHARD_DB)
POWER_ENGINE_RUN ?= $(POWER_ENGINE_DB)
# Tighter limits for a trial; the report refuses looser ones than the specification's
POWER_GATED_MIN ?= 0.95
.PHONY: power-reports
power-reports: decode-ir shift-ir power-idle-shard power-idle-engine power-gated
	$(PYTHON_EXE) scripts/power_report.py --reports $(POWER_REPORTS) --targets $(TARGETS_DIR) \
		--shard-db $(POWER_SHARD_DB) --engine-db $(POWER_ENGINE_DB) \
		--shard-run "$(POWER_SHARD_RUN)" --engine-run "$(POWER_ENGINE_RUN)" \
		--idle-max $(IDLE_RATIO_MAX) --gated-min $(POWER_GATED_MIN) --runs runs
