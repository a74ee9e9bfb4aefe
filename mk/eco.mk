# ECO on a routed database, between the route and the final stage, at either level
#   make shard-eco    the steps of SHARD_ECO_STEPS: output buffers at the ports, slew and hold
#                     repair, clock buffers spread over the supply rails
#   make engine-eco   the steps of ENGINE_ECO_STEPS: slew and hold repair, and a few passes of
#                     setup repair when asked for, with the engine's clock tree held
# Both run flow/common/eco.tcl. The changed nets alone are then routed in a session of their own,
# with every other net held as fixed wiring (eco_route.tcl), and checked on the database around
# them (eco_check.tcl).
#
# In the stage chain, the route stage keeps its own database as 5_route_unpatched.odb and the ECO
# writes 5_route.odb, which the final stage reads unchanged:
#   $(KEYS)/route.done: ... do-5_route do-5_route.sdc, then
#       cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_unpatched.odb
#   $(KEYS)/eco.key: $(KEYS)/route.key FORCE
#       @$(STAMP) $@ $< flow/common/eco.tcl ...
#   $(KEYS)/eco.done: $(KEYS)/eco.key $(KEYS)/route.done
#       $(MAKE) ... shard-eco (or engine-eco)
#       cp $< $@
#   final.key then depends on eco.key, and final.done on eco.done.

ECO_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_CORES ?= 4
# Nets to reroute besides the changed ones (eco.tcl, FLW-947): those with a pin that the router
# found without an access point, and held nets at a violation that the router leaves. A violation
# that the rule check finds at the new wiring is kept out of the routing instead (eco_keepouts.txt).
# Each attempt adds to these lists and the next one starts again from the routed database.
# ECO_RETRY_SEED names a list of nets to start from, such as one kept from an earlier run on the
# same database (lines from # on are comments).
ECO_RETRY_SEED ?=
# The routed database's nets that the engine's ECO reroutes in full from its first attempt. The
# list flow/lde_engine/eco_retry_nets.txt is the one that the attempts of lde_engine_eco_4 wrote on
# lde_engine_route_8's router database, and it serves only there: on another database a name that
# is missing stops the ECO (FLW-948).
ENGINE_ECO_RETRY_SEED ?=
# Cells that the moves step shifts by hand (flow/common/eco.tcl)
ENGINE_ECO_MOVES ?= flow/lde_engine/eco_moves.txt
SHARD_ECO_MOVES ?=
# Longest piece (um, driver to load) into which the slew step cuts a 2-pin net over the limit
ECO_MAX_WIRE ?= 80
ECO_ATTEMPTS ?= 1 2 3 4 5
# Passes of the detailed route. On the engine about 20 shorts on M2 stood from the fourth pass on,
# and the router's next kind of pass, which widens its windows around them, grew past 19 GB
# (lde_engine_eco_1). It came as the sixth pass in one run and the seventh in another, and the
# router takes the last pass index given as inclusive, so the route stops after the fifth; its
# report of what is left then names the held nets for a retry.
ECO_ROUTE_ITERATIONS ?= 4

SHARD_ECO_DIR ?= $(SHARD_DIR)
SHARD_ECO_IN ?= $(SHARD_RESULTS)/5_route_unpatched.odb
SHARD_ECO_OUT ?= $(SHARD_RESULTS)/5_route.odb
SHARD_ECO_HELD_CELLS ?=

ENGINE_ECO_DIR ?= $(ENGINE_DIR)
ENGINE_ECO_IN ?= $(ENGINE_RESULTS)/5_route_unpatched.odb
ENGINE_ECO_OUT ?= $(ENGINE_RESULTS)/5_route.odb
ENGINE_ECO_HELD_CELLS ?= clkbuf_*
ENGINE_ECO_SETUP_PASSES ?= 3
# Hold margin of the engine's ECO, on the extracted routed wire. At the flow's 10 ps the hold
# step on lde_engine_route_7 added 836 cells and the held route of their 1,572 nets did not
# converge (lde_engine_eco_2). The estimate's error that the flow's margin allows for is gone on
# the extracted wire, so the ECO keeps a smaller margin.
ENGINE_ECO_HOLD_MARGIN ?= 4

# Parasitics of the routed database, then the ECO in a session of its own, attempt after attempt:
# $(call ECO_RUN,ORFS command,level,folder,input,output,steps,held cells,setup passes,retry seed)
define ECO_RUN
@test -f $(4) || { echo "$(2) eco: no routed database $(4)"; exit 1; }
@test $(abspath $(4)) != $(abspath $(5)) || { echo "$(2) eco: the input is the output"; exit 1; }
rm -f $(5)
mkdir -p $(3)/eco_parasitics $(3)/logs
FLAT_DB=$(abspath $(4)) FLAT_OUT=$(3)/eco_parasitics FLAT_CORNERS=slow FLAT_RULES=$(ECO_RULES) \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 1 scripts/extract_spef.tcl \
		> $(3)/logs/eco_parasitics.log 2>&1 || { tail -5 $(3)/logs/eco_parasitics.log; exit 1; }
rm -f $(3)/eco_retry_nets.txt $(3)/eco_keepouts.txt $(3)/logs/5_eco_route*.log $(3)/logs/5_eco_check*.log
$(if $(9),grep -v '^#' $(9) > $(3)/eco_retry_nets.txt)
for attempt in $(ECO_ATTEMPTS); do \
		$(1) run RUN_SCRIPT=$(LDE_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_eco \
			LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports OBJECTS_DIR=$(3)/objects \
			RESULTS_DIR=$(3)/results NUM_CORES=$(ECO_CORES) \
			LDE_ECO_IN=$(abspath $(4)) LDE_ECO_OUT=$(abspath $(5)) \
			LDE_ECO_SPEF=$(3)/eco_parasitics/$(2)_slow.spef LDE_ECO_STEPS="$(6)" \
			LDE_ECO_HELD_CELLS="$(7)" LDE_ECO_SETUP_PASSES=$(8) \
			LDE_ECO_RETRY_NETS=$(abspath $(3))/eco_retry_nets.txt LDE_ECO_KEEPOUTS=$(abspath $(3))/eco_keepouts.txt \
			DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) \
			LDE_ECO_MAX_WIRE=$(ECO_MAX_WIRE) LDE_ECO_MOVES=$(abspath $(10)) \
			LDE_PYTHON=$(PYTHON_EXE) LDE_OPENROAD=$(OPENROAD) \
			> /dev/null && break; \
		cp $(3)/logs/5_eco.log $(3)/logs/5_eco_attempt$$attempt.log; \
		test ! -f $(3)/logs/5_eco_route.log || \
			mv $(3)/logs/5_eco_route.log $(3)/logs/5_eco_route_attempt$$attempt.log; \
		grep -q "FLW-0947" $(3)/logs/5_eco.log || { grep "ERROR" $(3)/logs/5_eco.log; exit 1; }; \
		echo "$(2) eco: attempt $$attempt stopped (FLW-947), nets rerouted in full: `sort -u $(3)/eco_retry_nets.txt 2>/dev/null | tr '\n' ' '`boxes kept out: `cat $(3)/eco_keepouts.txt 2>/dev/null | wc -l`"; \
	done
@grep "^eco:" $(3)/logs/5_eco.log
@test -f $(5) || { echo "$(2) eco: no database written"; exit 1; }
endef

.PHONY: shard-eco engine-eco
shard-eco:
	$(call ECO_RUN,$(ORFS_SHARD),lde_shard,$(SHARD_ECO_DIR),$(SHARD_ECO_IN),$(SHARD_ECO_OUT),$(SHARD_ECO_STEPS),$(SHARD_ECO_HELD_CELLS),0,$(ECO_RETRY_SEED),$(SHARD_ECO_MOVES))
engine-eco:
	$(call ECO_RUN,$(ORFS_ENGINE) HOLD_SLACK_MARGIN=$(ENGINE_ECO_HOLD_MARGIN),lde_engine,$(ENGINE_ECO_DIR),$(ENGINE_ECO_IN),$(ENGINE_ECO_OUT),$(ENGINE_ECO_STEPS),$(ENGINE_ECO_HELD_CELLS),$(ENGINE_ECO_SETUP_PASSES),$(ENGINE_ECO_RETRY_SEED),$(ENGINE_ECO_MOVES))
