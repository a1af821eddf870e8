# REPAIR AFTER DETAILED ROUTING
# The routed database is kept as 5_2_route_unrepaired.odb and the repaired one takes the name
# 5_2_route.odb, so that fill and finish continue from it. The stage runs two rounds, each on
# parasitics extracted from the routes as they stand. Repairs are judged on placement estimates
# for the nets they change, and the reroute takes some of the gain back: release-7's fill round
# read +0.30 ns before its reroute, and extraction after it read +0.10 ns, the same as sign-off's
# own extraction of that database. A second round here starts from the rerouted database, so that
# the fill round has fewer paths left to mend.
REPAIR_THREADS ?= $(NUM_CORES)
REPAIR_MODE_SDCS = constraints/func.sdc constraints/shift.sdc constraints/bist.sdc
REPAIR_INPUTS = flow/route_repair.tcl flow/repair_steps.tcl flow/clock_drivers.tcl flow/port_clocks.tcl flow/useful_skew.tcl flow/repair.mk flow/config.mk flow/firebug.sdc $(wildcard constraints/*.sdc)
REPAIR_ROUTED = $(FLOW_RESULTS)/5_2_route.odb
REPAIR_SOURCE = $(FLOW_RESULTS)/5_2_route_unrepaired.odb
REPAIR_OUTPUT = $(FLOW_RESULTS)/5_2_route_repaired.odb
REPAIR_SUMS = $(FLOW_RESULTS)/5_2_route_repair.md5
REPAIR_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/firebug/$(FLOW_VARIANT)
REPAIR_RUN = $(ORFS) NUM_CORES=$(REPAIR_THREADS) run RUN_SCRIPT=flow/route_repair.tcl

.PHONY: route-repair route-repair-test

# Timestamps cannot tell the repaired database from a new route of the same name, so the last
# run's checksums decide. They cover the unrepaired source, the scripts, the constraints and the
# output. A 5_2_route.odb that is not the last output is a new route and becomes the source.
route-repair: route
	@set -e; \
	if md5sum --check --status $(REPAIR_SUMS) 2>/dev/null; then \
	  echo "route-repair: source, scripts and output unchanged since the last repair"; \
	  exit 0; \
	fi; \
	if ! grep -qxF "$$(md5sum $(REPAIR_ROUTED))" $(REPAIR_SUMS) 2>/dev/null; then \
	  cp -p $(REPAIR_ROUTED) $(REPAIR_SOURCE); \
	fi; \
	rm -f $(REPAIR_SUMS) $(REPAIR_OUTPUT); \
	REPAIR_MODE_SDCS="$(REPAIR_MODE_SDCS)" ROUTE_REPAIR_LOAD=$(notdir $(REPAIR_SOURCE)) ROUTE_REPAIR_STEM=route_repair \
	  $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_4_route_repair; \
	mv $(REPAIR_OUTPUT) $(REPAIR_ROUTED); \
	REPAIR_MODE_SDCS="$(REPAIR_MODE_SDCS)" ROUTE_REPAIR_LOAD=$(notdir $(REPAIR_ROUTED)) ROUTE_REPAIR_STEM=route_second \
	  $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_5_route_second; \
	mv $(REPAIR_OUTPUT) $(REPAIR_ROUTED); \
	md5sum $(REPAIR_SOURCE) $(REPAIR_INPUTS) $(REPAIR_ROUTED) > $(REPAIR_SUMS)

# The stage must stop before any change on a mode constraint that it cannot clear.
route-repair-test: $(REPAIR_SOURCE)
	rm -f $(REPAIR_OUTPUT)
	! REPAIR_MODE_SDCS="constraints/func.sdc tests/cases/route_repair_stale.sdc" \
	  ROUTE_REPAIR_LOAD=$(notdir $(REPAIR_SOURCE)) ROUTE_REPAIR_STEM=route_repair \
	  $(REPAIR_RUN) RUN_LOG_NAME_STEM=5_4_route_repair_test > /dev/null
	grep -q 'set_max_fanout cannot be cleared between modes' $(REPAIR_LOGS)/5_4_route_repair_test.log
	test ! -e $(REPAIR_OUTPUT)
