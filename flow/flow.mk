FLOW_WORK = build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/firebug/$(FLOW_VARIANT)
FLOW_PLACED = $(FLOW_RESULTS)/3_6_place_repair_timing.odb
FLOW_CHECK_ODB ?= $(FLOW_PLACED)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.py flow/pdn.tcl flow/rows.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl flow/firebug.sdc $(wildcard constraints/*.sdc)
PLACE_INPUTS = flow/post_global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/connect.tcl \
  flow/pre_place_repair.tcl
SLOW_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach size,256x64 256x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR_IHP)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach size,256x64 256x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_fast_1p32V_m55C.lib)
PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2
TYP_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR_IHP)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach size,256x64 256x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

.PHONY: synth floorplan place flow-ci flow-early flow-check flow-check-test flow-picture flow-timing

$(FLOW_WORK)/floorplan/floorplan.mk: flow/floorplan.py
	python3 flow/floorplan.py $(FLOW_WORK)/floorplan

synth: $(FLOW_WORK)/floorplan/floorplan.mk
	$(ORFS) synth

# A changed script restarts the flow from its own stage; ORFS redoes the later stages.
$(FLOW_WORK)/floorplan-$(FLOW_VARIANT).stamp: $(FLOORPLAN_INPUTS) | $(FLOW_WORK)/floorplan/floorplan.mk
	python3 flow/floorplan.py $(FLOW_WORK)/floorplan
	$(ORFS) clean_floorplan
	touch $@

$(FLOW_WORK)/place-$(FLOW_VARIANT).stamp: $(PLACE_INPUTS) $(FLOW_WORK)/floorplan-$(FLOW_VARIANT).stamp
	$(ORFS) clean_place
	touch $@

floorplan: $(FLOW_WORK)/floorplan-$(FLOW_VARIANT).stamp
	$(ORFS) floorplan

# Placement ends with setup repair and legalization (3_6), since ORFS otherwise repairs only
# after the clock tree. The clock tree step reads 3_place.odb, so the repaired database takes
# its place.
place: $(FLOW_WORK)/place-$(FLOW_VARIANT).stamp
	$(ORFS) place
	$(ORFS) 3_6_place_repair_timing
	cp -p $(FLOW_PLACED) $(FLOW_RESULTS)/3_place.odb

# CI: through global placement, then constraints, supplies and the floorplan targets.
flow-ci: $(FLOW_WORK)/place-$(FLOW_VARIANT).stamp
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk flow-check flow-check-test \
	  FLOW_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_CHECK_STAGE=global

flow-early: $(FLOW_PLACED)
	signoff run signoff/firebug.toml --early $<

flow-check:
	set -e; for sdc in flow/firebug.sdc constraints/func.sdc constraints/shift.sdc constraints/bist.sdc; do \
	  log=$(FLOW_WORK)/check-$$(basename $$sdc .sdc).log; \
	  CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_SDC=$$sdc SLOW_LIBS="$(SLOW_LIBS)" \
	    openroad -no_splash -exit flow/ci_check.tcl > $$log 2>&1 || { grep -E 'CHECK FAIL|ERROR|unconnected' $$log; exit 1; }; \
	  if sed -n '/^CHECK CONSTRAINTS/,/^CHECK END/p' $$log | grep -E 'STA-[0-9]+'; then \
	    echo "$$sdc names objects that do not exist (see $$log)"; exit 1; fi; \
	done
	openroad -no_splash -python -exit flow/check_floorplan.py $(FLOW_CHECK_ODB) flow/config.mk $(FLOW_CHECK_STAGE)

flow-picture: $(FLOW_PLACED)
	openroad -no_splash -python -exit flow/picture.py $< $(FLOW_WORK)/placed-$(FLOW_VARIANT).png
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/placed-$(FLOW_VARIANT).png

# The floorplan check must fail on a wrong layer setting and on moved pads and macros.
flow-check-test: $(FLOW_CHECK_ODB)
	! openroad -no_splash -python -exit flow/check_floorplan.py $< tests/cases/floorplan_bad_layers.mk $(FLOW_CHECK_STAGE) \
	  > $(FLOW_WORK)/check-bad-layers.log 2>&1
	grep -q 'MAX_ROUTING_LAYER TopMetal1 lies above Metal5' $(FLOW_WORK)/check-bad-layers.log
	openroad -no_splash -python -exit tests/cases/floorplan_faults.py $< $(FLOW_WORK)/faults.odb
	! openroad -no_splash -python -exit flow/check_floorplan.py $(FLOW_WORK)/faults.odb flow/config.mk $(FLOW_CHECK_STAGE) \
	  > $(FLOW_WORK)/check-faults.log 2>&1
	grep -q 'south pads are out of the table' $(FLOW_WORK)/check-faults.log
	grep -q 'u_lvl0_b2.u_macro is MX, not R0' $(FLOW_WORK)/check-faults.log

TIMING_ODB ?= $(FLOW_PLACED)
TIMING_SPEF ?=
TIMING_REPORT = $(FLOW_WORK)/timing-$(FLOW_VARIANT)-$(basename $(notdir $(TIMING_ODB))).rpt
flow-timing: $(TIMING_ODB)
	REPORT_ODB=$< REPORT_SPEF="$(TIMING_SPEF)" REPORT_SDC=constraints/func.sdc SLOW_LIBS="$(SLOW_LIBS)" \
	  openroad -no_splash -exit flow/report_timing.tcl > $(TIMING_REPORT) 2>&1
	grep -E '^(tns|wns|worst slack|Design area)' $(TIMING_REPORT)

# CLOCK TREE, ROUTING AND FINISH
CTS_INPUTS = flow/post_cts.tcl flow/gate_balance.tcl flow/clock_wires.tcl flow/clock_drivers.tcl flow/decap.tcl flow/decap_topup.tcl flow/mode_hold.tcl
ROUTE_INPUTS = flow/macro_antenna.tcl flow/grt_capacity.tcl

$(FLOW_WORK)/cts-$(FLOW_VARIANT).stamp: $(CTS_INPUTS) $(FLOW_WORK)/place-$(FLOW_VARIANT).stamp
	$(ORFS) clean_cts
	touch $@

$(FLOW_WORK)/route-$(FLOW_VARIANT).stamp: $(ROUTE_INPUTS) $(FLOW_WORK)/cts-$(FLOW_VARIANT).stamp
	$(ORFS) clean_route
	touch $@

.PHONY: cts route finish
# The tree step repairs hold against the flow's constraints only. Each test mode then gets a hold
# repair of its own on the tree's database, once after each new tree.
cts: $(FLOW_WORK)/cts-$(FLOW_VARIANT).stamp place
	$(ORFS) cts
	$(MAKE) --no-print-directory -f flow/flow.mk $(FLOW_RESULTS)/4_cts_modes.stamp

$(FLOW_RESULTS)/4_cts_modes.stamp: $(FLOW_RESULTS)/4_cts.odb flow/mode_hold.tcl
	set -e; for mode in shift bist; do \
	  MODE_ODB=$(FLOW_RESULTS)/4_cts.odb MODE_SDC=constraints/$$mode.sdc SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	    HOLD_SLACK_MARGIN=0.05 DONT_USE_CELLS='sg13g2_IOPad*' \
	    openroad -no_splash -threads $(NUM_CORES) -exit flow/mode_hold.tcl > $(FLOW_WORK)/mode-hold-$(FLOW_VARIANT)-$$mode.log 2>&1; \
	  grep -E '^worst slack|RSZ-00(32|46|64)' $(FLOW_WORK)/mode-hold-$(FLOW_VARIANT)-$$mode.log; \
	done
	touch $@

# CLOCK TREE REPORT
# Levels, cells and insertion delay per clock at the slow and fast corners, one corner a session,
# and the clock power at the typical corner with the data held still.
TREE_ODB ?= $(FLOW_RESULTS)/4_cts.odb
TREE_SDC ?= constraints/func.sdc
TREE_REPORT = $(FLOW_WORK)/clock-tree-$(FLOW_VARIANT)-$(basename $(notdir $(TREE_ODB)))
TREE_RUN = TREE_ODB=$(TREE_ODB) TREE_SDC=$(TREE_SDC) openroad -no_splash -threads 1 -exit flow/clock_tree_report.tcl

.PHONY: flow-clock-tree
flow-clock-tree: $(TREE_ODB)
	@set -e; \
	TREE_CORNER=slow TREE_LIBS="$(SLOW_LIBS)" $(TREE_RUN) > $(TREE_REPORT)-slow.log 2>&1 || { grep -h 'TREE FAIL\|ERROR' $(TREE_REPORT)-slow.log; exit 1; }; \
	TREE_CORNER=fast TREE_LIBS="$(FAST_LIBS)" $(TREE_RUN) > $(TREE_REPORT)-fast.log 2>&1 || { grep -h 'TREE FAIL\|ERROR' $(TREE_REPORT)-fast.log; exit 1; }; \
	TREE_CORNER=typ TREE_LIBS="$(TYP_LIBS)" TREE_POWER=1 $(TREE_RUN) > $(TREE_REPORT)-typ.log 2>&1 || { grep -h 'TREE FAIL\|ERROR' $(TREE_REPORT)-typ.log; exit 1; }; \
	grep -h -E '^TREE|^worst slack' $(TREE_REPORT)-slow.log $(TREE_REPORT)-fast.log; \
	grep -h -E '^TREE .*(corner|slew)|^(Clock|Sequential|Macro|Total) ' $(TREE_REPORT)-typ.log

# Routing stops at the detailed route. The fill step follows the repair.
route: $(FLOW_WORK)/route-$(FLOW_VARIANT).stamp cts
	$(ORFS) 5_2_route

# FILL
# The fill step first runs a second repair round (flow/fill_repair.tcl), so it runs again when the
# repaired database or the repair scripts change. Checksums decide, as for the repair.
FILL_INPUTS = flow/fill_repair.tcl flow/skew_eco.tcl flow/repair_steps.tcl flow/clock_drivers.tcl flow/port_clocks.tcl flow/useful_skew.tcl flow/config.mk flow/firebug.sdc $(wildcard constraints/*.sdc)
FILL_SUMS = $(FLOW_RESULTS)/5_route.md5

.PHONY: fill
fill: route-repair
	@set -e; \
	if md5sum --check --status $(FILL_SUMS) 2>/dev/null; then \
	  echo "fill: repaired database, scripts and output unchanged since the last fill"; \
	  exit 0; \
	fi; \
	rm -f $(FILL_SUMS); \
	md5sum $(FLOW_RESULTS)/5_2_route.odb $(FILL_INPUTS) > $(FILL_SUMS).new; \
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc; \
	$(MAKE) --no-print-directory -f flow/flow.mk skew-eco; \
	md5sum $(FLOW_RESULTS)/5_route.odb >> $(FILL_SUMS).new; \
	mv $(FILL_SUMS).new $(FILL_SUMS)

# SETUP SKEW ECO
# The last setup misses get one clock stage each on the filled database (flow/skew_eco.tcl), which
# then replaces 5_route.odb; the fill round's own output is kept as 5_route_unskewed.odb.
SKEW_ECO_DIR = $(FLOW_WORK)/skew-eco
SKEW_ECO_MODES = func shift bist
SKEW_ECO_RUN = SKEW_ECO_DIR=$(abspath $(SKEW_ECO_DIR)) SKEW_ECO_ODB=$(abspath $(FLOW_RESULTS))/5_route.odb \
  SKEW_ECO_MODES="$(SKEW_ECO_MODES)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)"

.PHONY: skew-eco
skew-eco:
	@set -e; \
	rm -rf $(SKEW_ECO_DIR); mkdir -p $(SKEW_ECO_DIR); \
	cp -p $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_unskewed.odb; \
	$(SKEW_ECO_RUN) SKEW_ECO_ROLE=extract $(ORFS) run RUN_SCRIPT=flow/skew_eco.tcl RUN_LOG_NAME_STEM=5_6_skew_eco_extract; \
	for mode in $(SKEW_ECO_MODES); do for corner in slow fast; do \
	  $(SKEW_ECO_RUN) SKEW_ECO_ROLE=mode SKEW_ECO_MODE=$$mode SKEW_ECO_CORNER=$$corner SKEW_ECO_SDC=constraints/$$mode.sdc \
	    $(ORFS) run RUN_SCRIPT=flow/skew_eco.tcl RUN_LOG_NAME_STEM=5_6_skew_eco_$${mode}_$$corner; \
	done; done; \
	$(SKEW_ECO_RUN) SKEW_ECO_ROLE=edit $(ORFS) run RUN_SCRIPT=flow/skew_eco.tcl RUN_LOG_NAME_STEM=5_6_skew_eco_edit; \
	mv $(SKEW_ECO_DIR)/skewed.odb $(FLOW_RESULTS)/5_route.odb

finish: fill
	$(ORFS) finish

.PHONY: flow-congestion
flow-congestion: $(FLOW_RESULTS)/5_1_grt.odb
	openroad -no_splash -python -exit flow/congestion.py $(FLOW_RESULTS)/route.guide $< $(FLOW_WORK)/congestion-$(FLOW_VARIANT).png
	$(PYTHON_EXE) flow/congestion.py $(FLOW_WORK)/congestion-$(FLOW_VARIANT).png

DETOURS_DEF ?= $(FLOW_RESULTS)/6_final.def
DETOURS_WORK ?= $(FLOW_WORK)/detours
DETOURS_LEFS = $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_io.lef \
  $(foreach size,256x64 256x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
DETOURS = python3 flow/detours.py
DETOURS_REPORT = $(DETOURS_WORK)/detours-$(FLOW_VARIANT)-$(basename $(notdir $(DETOURS_DEF))).txt

# The small case holds one net with 701 um of excess. The report must also stop on a truncated
# DEF, on a bad coordinate and on a DEF without wiring, before it is run on the design.
.PHONY: flow-detours
flow-detours: $(DETOURS_DEF)
	mkdir -p $(DETOURS_WORK)
	$(DETOURS) tests/cases/detours_small.def $(DETOURS_LEFS) --histogram 50 > $(DETOURS_WORK)/small.txt
	grep -q '^nets over 500 um beyond HPWL *1  (excess 701 um)$$' $(DETOURS_WORK)/small.txt
	grep -q '^ *1001 *300 *701 *2 *1001  50 to 400 *around$$' $(DETOURS_WORK)/small.txt
	grep -q '^  x *50 to *100 *1 #$$' $(DETOURS_WORK)/small.txt
	! grep -q ' near$$' $(DETOURS_WORK)/small.txt
	sed '/^END NETS/,$$d' tests/cases/detours_small.def > $(DETOURS_WORK)/truncated.def
	! $(DETOURS) $(DETOURS_WORK)/truncated.def $(DETOURS_LEFS) > $(DETOURS_WORK)/truncated.log 2>&1
	grep -q 'section NETS is not closed' $(DETOURS_WORK)/truncated.log
	sed 's/( 50000 \* )/( 50k * )/' tests/cases/detours_small.def > $(DETOURS_WORK)/garbled.def
	! $(DETOURS) $(DETOURS_WORK)/garbled.def $(DETOURS_LEFS) > $(DETOURS_WORK)/garbled.log 2>&1
	grep -q "'50k' is not a coordinate" $(DETOURS_WORK)/garbled.log
	grep -v -e '+ ROUTED' -e '^ *NEW ' tests/cases/detours_small.def > $(DETOURS_WORK)/unrouted.def
	! $(DETOURS) $(DETOURS_WORK)/unrouted.def $(DETOURS_LEFS) > $(DETOURS_WORK)/unrouted.log 2>&1
	grep -q 'no routed signal net' $(DETOURS_WORK)/unrouted.log
	$(DETOURS) $< $(DETOURS_LEFS) --histogram 50 > $(DETOURS_REPORT)
	cat $(DETOURS_REPORT)
