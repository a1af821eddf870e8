FLOW_WORK = build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/firebug/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/firebug/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.py flow/pdn.tcl flow/rows.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_replace.tcl flow/firebug.sdc $(wildcard constraints/*.sdc)
PLACE_INPUTS = flow/post_global_place.tcl flow/scan_stitch.tcl
SLOW_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR_IHP)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach size,256x64 256x32 256x48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
PLATFORM_DIR_IHP = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: synth floorplan place flow-ci flow-check flow-picture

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

place: $(FLOW_WORK)/place-$(FLOW_VARIANT).stamp
	$(ORFS) place

# CI: through global placement, then constraints, supplies and the floorplan targets.
flow-ci: $(FLOW_WORK)/place-$(FLOW_VARIANT).stamp
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory flow-check FLOW_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
flow-check:
	set -e; for sdc in flow/firebug.sdc constraints/func.sdc constraints/shift.sdc constraints/bist.sdc; do \
	  log=$(FLOW_WORK)/check-$$(basename $$sdc .sdc).log; \
	  CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_SDC=$$sdc SLOW_LIBS="$(SLOW_LIBS)" \
	    openroad -no_splash -exit flow/ci_check.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  if sed -n '/^CHECK CONSTRAINTS/,/^CHECK END/p' $$log | grep -E 'STA-[0-9]+|Warning|unconstrained endpoints|Startpoint'; then \
	    echo "constraint check failed: $$sdc (see $$log)"; exit 1; fi; \
	  if grep -E 'PSM-0069|unconnected supply|ERROR' $$log; then echo "supply check failed (see $$log)"; exit 1; fi; \
	done
	openroad -no_splash -python -exit flow/check_floorplan.py $(FLOW_CHECK_ODB) flow/config.mk

flow-picture: $(FLOW_RESULTS)/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/3_place.def > $(FLOW_WORK)/write_def.tcl
	openroad -no_splash -exit $(FLOW_WORK)/write_def.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/3_place.def $(FLOW_WORK)/placed.png
