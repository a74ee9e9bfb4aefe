# lde_shard ECO on the routed database, between the route and the final stage
#   make shard-eco   the steps of SHARD_ECO_STEPS (flow/lde_shard/eco.tcl): output buffers at the
#                    ports, slew and hold repair, clock buffers spread over the supply rails. The
#                    changed nets alone are then routed in a session of their own, with every other
#                    net held as fixed wiring (eco_route.tcl), and checked on the database around
#                    them (eco_check.tcl).
#
# In the stage chain, the route stage keeps its own database as 5_route_unpatched.odb and the ECO
# writes 5_route.odb, which the final stage reads unchanged:
#   $(SHARD_KEYS)/route.done: ... do-5_route do-5_route.sdc, then
#       cp $(SHARD_RESULTS)/5_route.odb $(SHARD_RESULTS)/5_route_unpatched.odb
#   $(SHARD_KEYS)/eco.key: $(SHARD_KEYS)/route.key FORCE
#       @$(STAMP) $@ $< flow/lde_shard/eco.tcl
#   $(SHARD_KEYS)/eco.done: $(SHARD_KEYS)/eco.key $(SHARD_KEYS)/route.done
#       $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f mk/eco.mk shard-eco
#       cp $< $@
#   final.key then depends on eco.key, and final.done on eco.done.

ECO_DIR ?= $(SHARD_DIR)
LDE_ECO_IN ?= $(SHARD_RESULTS)/5_route_unpatched.odb
LDE_ECO_OUT ?= $(SHARD_RESULTS)/5_route.odb
ECO_SPEF_DIR ?= $(ECO_DIR)/eco_parasitics
ECO_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_CORES ?= 4
# Nets to reroute besides the changed ones (eco.tcl, FLW-947): those with a pin that the router
# found without an access point, and held nets at a rule violation of the new wiring. Each attempt
# adds to the list and the next one starts again from the routed database. ECO_RETRY_SEED names a
# list to start from, such as one kept from an earlier run on the same database.
ECO_RETRY_NETS ?= $(ECO_DIR)/eco_retry_nets.txt
ECO_RETRY_SEED ?=
ECO_ATTEMPTS ?= 1 2 3 4 5

# Parasitics of the routed database, then the ECO in a session of its own
.PHONY: shard-eco
shard-eco:
	@test -f $(LDE_ECO_IN) || { echo "shard-eco: no routed database $(LDE_ECO_IN)"; exit 1; }
	@test $(abspath $(LDE_ECO_IN)) != $(abspath $(LDE_ECO_OUT)) || { echo "shard-eco: LDE_ECO_IN is LDE_ECO_OUT"; exit 1; }
	rm -f $(LDE_ECO_OUT)
	mkdir -p $(ECO_SPEF_DIR) $(ECO_DIR)/logs
	FLAT_DB=$(abspath $(LDE_ECO_IN)) FLAT_OUT=$(ECO_SPEF_DIR) FLAT_CORNERS=slow FLAT_RULES=$(ECO_RULES) \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 1 scripts/extract_spef.tcl \
		> $(ECO_DIR)/logs/eco_parasitics.log 2>&1 || { tail -5 $(ECO_DIR)/logs/eco_parasitics.log; exit 1; }
	rm -f $(ECO_RETRY_NETS) $(ECO_DIR)/logs/5_eco_route.log $(ECO_DIR)/logs/5_eco_check.log
	$(if $(ECO_RETRY_SEED),cp $(ECO_RETRY_SEED) $(ECO_RETRY_NETS))
	for attempt in $(ECO_ATTEMPTS); do \
		$(ORFS_SHARD) run RUN_SCRIPT=$(LDE_ROOT)/flow/lde_shard/eco.tcl RUN_LOG_NAME_STEM=5_eco \
			LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports OBJECTS_DIR=$(ECO_DIR)/objects \
			RESULTS_DIR=$(ECO_DIR)/results NUM_CORES=$(ECO_CORES) \
			LDE_ECO_IN=$(abspath $(LDE_ECO_IN)) LDE_ECO_OUT=$(abspath $(LDE_ECO_OUT)) \
			LDE_ECO_SPEF=$(ECO_SPEF_DIR)/lde_shard_slow.spef LDE_ECO_STEPS="$(SHARD_ECO_STEPS)" LDE_ECO_RETRY_NETS=$(abspath $(ECO_RETRY_NETS)) \
			LDE_PYTHON=$(PYTHON_EXE) LDE_OPENROAD=$(OPENROAD) \
			> /dev/null && break; \
		cp $(ECO_DIR)/logs/5_eco.log $(ECO_DIR)/logs/5_eco_attempt$$attempt.log; \
		test ! -f $(ECO_DIR)/logs/5_eco_route.log || \
			cp $(ECO_DIR)/logs/5_eco_route.log $(ECO_DIR)/logs/5_eco_route_attempt$$attempt.log; \
		grep -q "FLW-0947" $(ECO_DIR)/logs/5_eco.log || { grep "ERROR" $(ECO_DIR)/logs/5_eco.log; exit 1; }; \
		echo "shard-eco: attempt $$attempt stopped (FLW-947), nets rerouted in full: `sort -u $(ECO_RETRY_NETS) | tr '\n' ' '`"; \
	done
	@grep "^eco:" $(ECO_DIR)/logs/5_eco.log
	@test -f $(LDE_ECO_OUT) || { echo "shard-eco: no database written"; exit 1; }
