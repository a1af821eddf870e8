KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_DRC = $(KIT_KLAYOUT)/tech/drc/run_drc.py
CHIP_GDS = $(FLOW_RESULTS)/firebug_chip.gds

# Front-end fill is made once, from the base variant's GDS, and then kept as it is, so that a
# metal-only ECO leaves every layer below Metal1 unchanged. Delete the file to make it again.
FILL_FRONT ?= $(FLOW_WORK)/results/ihp-sg13g2/firebug/base/fill_front.gds

.PHONY: chip-gds chip-density chip-gds-test

chip-gds: $(CHIP_GDS)

# SEAL RING
# The kit's PCell lays its length along x, so the die width goes in as the height.
%/sealring.gds: %/6_final.def
	set -- $$(awk '$$1 == "UNITS" {unit = $$4} $$1 == "DIEAREA" {print $$7 / unit, $$8 / unit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	  klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$2 -rd height=$$1 -rd output=$(abspath $@)

# FILL
$(FILL_FRONT): | $(dir $(FILL_FRONT))6_final.gds $(dir $(FILL_FRONT))sealring.gds
	$(PYTHON_EXE) flow/fill_front.py $(dir $@)6_final.gds $(dir $@)sealring.gds $@

$(CHIP_GDS): $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/sealring.gds $(FILL_FRONT) flow/chip_gds.py
	$(PYTHON_EXE) flow/chip_gds.py --front $(FILL_FRONT) $(FLOW_RESULTS)/6_final.gds \
	  $(FLOW_RESULTS)/sealring.gds $@ > $(FLOW_RESULTS)/chip_gds.log 2>&1 \
	  || { cat $(FLOW_RESULTS)/chip_gds.log; exit 1; }
	cat $(FLOW_RESULTS)/chip_gds.log

# DENSITY
# The kit's density deck, on 3 threads. It exits with 1 on any marker.
chip-density: $(CHIP_GDS)
	$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $<) --topcell=firebug_chip --density_only \
	  --density_thr=3 --run_dir=$(abspath $(FLOW_WORK))/density > $(FLOW_WORK)/density.log 2>&1 \
	  || { grep -E 'Density %|Violated' $(FLOW_WORK)/density.log; exit 1; }
	grep -E 'Density %' $(FLOW_WORK)/density.log

# The same deck must fail on the chip with its seal ring but without fill.
chip-gds-test: chip-density
	$(PYTHON_EXE) flow/chip_gds.py --no-metal-fill $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/sealring.gds \
	  $(FLOW_WORK)/chip-unfilled.gds
	! $(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(FLOW_WORK))/chip-unfilled.gds --topcell=firebug_chip \
	  --density_only --density_thr=3 --run_dir=$(abspath $(FLOW_WORK))/density-unfilled \
	  > $(FLOW_WORK)/density-unfilled.log 2>&1
	grep 'Violated rules are' $(FLOW_WORK)/density-unfilled.log | grep "'AFil.g'" | grep "'GFil.g'" | grep "'M1.j'"
