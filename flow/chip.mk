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

# FILL SPACING
# The front-end fill on a small layout with two pockets 0.5 um apart, and the same run with its
# removal step disabled, which its own last check must stop.
FILL_CASES = $(FLOW_WORK)/fill-cases

.PHONY: fill-front-test

fill-front-test: flow/fill_front.py tests/cases/fill_faults.py
	rm -rf $(FILL_CASES)
	$(PYTHON_EXE) tests/cases/fill_faults.py layouts $(FILL_CASES)
	$(PYTHON_EXE) flow/fill_front.py $(FILL_CASES)/fill_case.gds $(FILL_CASES)/fill_case_seal.gds \
	  $(FILL_CASES)/fill.gds > $(FILL_CASES)/fill.log
	grep -q 'closer than 0.8 um to a box of another polygon: 2 removed' $(FILL_CASES)/fill.log
	$(PYTHON_EXE) tests/cases/fill_faults.py check $(FILL_CASES)/fill.gds
	! $(PYTHON_EXE) tests/cases/fill_faults.py check $(FILL_CASES)/fill_close.gds > $(FILL_CASES)/close.log
	grep -q 'close pair at (11.800, 10.800)' $(FILL_CASES)/close.log
	! $(PYTHON_EXE) tests/cases/fill_faults.py unguarded $(FILL_CASES)/fill_case.gds \
	  $(FILL_CASES)/fill_case_seal.gds $(FILL_CASES)/fill_unguarded.gds > $(FILL_CASES)/unguarded.log 2>&1
	grep -q '^2 GatPoly fill pairs are still closer than 0.8 um' $(FILL_CASES)/unguarded.log

# EXTRA RULES
# The kit's full deck with its extra rules, density aside, once on the finished chip. The runner
# passes its density thread count to every deck, and the extra rules are one deck, so that count
# sets their threads: at one thread they ran for over 100 minutes on this die without a result.
# The target stays out of make signoff. The runner exits with 1 on any marker and carries on past
# a crashed part, so its exit status is ignored and drc_markers.py judges the whole run folder.
DRC_EXTRA_DIR = $(FLOW_WORK)/drc-extra
DRC_EXTRA_PARTS = 3
DRC_EXTRA_THREADS ?= 8
DRC_EXTRA_OPEN = flow/drc_extra_open.txt

.PHONY: chip-drc-extra chip-drc-extra-test

chip-drc-extra: $(CHIP_GDS) flow/drc_markers.py
	rm -rf $(DRC_EXTRA_DIR)
	mkdir -p $(DRC_EXTRA_DIR)
	-$(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $<) --topcell=firebug_chip --no_density \
	  --mp=$(DRC_EXTRA_PARTS) --density_thr=$(DRC_EXTRA_THREADS) --run_dir=$(abspath $(DRC_EXTRA_DIR)) \
	  > $(DRC_EXTRA_DIR)/kit.log 2>&1
	$(PYTHON_EXE) flow/drc_markers.py $(DRC_EXTRA_DIR) --gds $< \
	  $(if $(wildcard $(DRC_EXTRA_OPEN)),--open $(DRC_EXTRA_OPEN)) > $(DRC_EXTRA_DIR)/markers.txt \
	  || { cat $(DRC_EXTRA_DIR)/markers.txt; exit 1; }
	cat $(DRC_EXTRA_DIR)/markers.txt

# The same steps on two small layouts, and on copies of the faulty run that each break one thing.
DRC_CASES = $(FLOW_WORK)/drc-cases

chip-drc-extra-test: flow/drc_markers.py tests/cases/drc_faults.py
	rm -rf $(DRC_CASES)
	$(PYTHON_EXE) tests/cases/drc_faults.py layouts $(DRC_CASES)
	-for case in drc_clean drc_fault; do \
	  $(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(DRC_CASES))/$$case.gds --topcell=$$case --no_density \
	    --mp=$(DRC_EXTRA_PARTS) --density_thr=1 --run_dir=$(abspath $(DRC_CASES))/$$case \
	    > $(DRC_CASES)/$$case.kit.log 2>&1; \
	done
	$(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/drc_clean --gds $(DRC_CASES)/drc_clean.gds \
	  > $(DRC_CASES)/clean.txt
	grep -q '^DRC EXTRA CLEAN' $(DRC_CASES)/clean.txt
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/drc_fault --gds $(DRC_CASES)/drc_fault.gds \
	  > $(DRC_CASES)/fault.txt
	grep -q '^M1\.b  *1  drc_fault 1 at (2\.050, 21\.000)' $(DRC_CASES)/fault.txt
	grep -q '^M1\.d  *1  drc_fault 1 at (0\.100, 10\.150)' $(DRC_CASES)/fault.txt
	grep -q 'not listed: M1.b in drc_fault: 1; M1.d in drc_fault: 1$$' $(DRC_CASES)/fault.txt
	$(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/drc_fault --open $(DRC_CASES)/drc_fault.open \
	  > $(DRC_CASES)/listed.txt
	grep -q '^DRC EXTRA OPEN: 2 markers in 2 listed places' $(DRC_CASES)/listed.txt
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/drc_fault --open $(DRC_CASES)/drc_fault_miscounted.open \
	  > $(DRC_CASES)/miscounted.txt
	grep -q 'M1.b in drc_fault: 1 markers, the open list has 2' $(DRC_CASES)/miscounted.txt
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/drc_fault --gds $(DRC_CASES)/drc_clean.gds \
	  > $(DRC_CASES)/other_gds.txt
	grep -q 'part sg13g2_maximal did not read' $(DRC_CASES)/other_gds.txt
	$(PYTHON_EXE) tests/cases/drc_faults.py runs $(DRC_CASES)/drc_fault $(DRC_CASES)
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/no_report > $(DRC_CASES)/no_report.txt
	grep -q 'holds 0 merged reports' $(DRC_CASES)/no_report.txt
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/bad_report > $(DRC_CASES)/bad_report.txt
	grep -q 'cannot be read' $(DRC_CASES)/bad_report.txt
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/empty_report > $(DRC_CASES)/empty_report.txt
	grep -q 'holds no rule, so no rule ran' $(DRC_CASES)/empty_report.txt
	! $(PYTHON_EXE) flow/drc_markers.py $(DRC_CASES)/stopped --open $(DRC_CASES)/drc_fault.open \
	  > $(DRC_CASES)/stopped.txt
	grep -q 'part sg13g2_maximal stopped before the end' $(DRC_CASES)/stopped.txt
	grep -q 'sg13g2_maximal.lyrdb was left out of the merged report' $(DRC_CASES)/stopped.txt
	@echo "chip-drc-extra-test: every case gave its expected result"

# LATCH-UP RULES
# The kit's latch-up rules (LU.a to LU.d1) stand in its maximal deck under a switch, and that deck
# with them on has not ended on this die within a session. drc_latchup.py writes a run-time deck
# of the kit's own lines that holds only those rules and the derived layers that they read, and
# judges KLayout's log and report: every rule counted, the deck ended, no marker. They read front-end
# layers only, which the ECO leaves as they were (make eco-xor), so a run on either chip GDS
# judges both. KLayout's exit status is ignored, since the judge reads what the run wrote.
KIT_MAXIMAL = $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_maximal.drc
DRC_LATCHUP_DIR = $(FLOW_WORK)/drc-latchup
DRC_LATCHUP_THREADS ?= 8
DRC_LATCHUP_GDS ?= $(CHIP_GDS)
drc_latchup_run = klayout -b -r $(1)/latchup.drc -rd input=$(abspath $(2)) -rd topcell=$(3) \
  -rd report=$(abspath $(1))/latchup.lyrdb -rd log=$(abspath $(1))/latchup.klog -rd threads=$(4) -rd run_mode=deep \
  > $(1)/klayout.log 2>&1

.PHONY: chip-drc-latchup chip-drc-latchup-test

chip-drc-latchup: $(DRC_LATCHUP_GDS) flow/drc_latchup.py
	rm -rf $(DRC_LATCHUP_DIR)
	mkdir -p $(DRC_LATCHUP_DIR)
	$(PYTHON_EXE) flow/drc_latchup.py deck $(KIT_MAXIMAL) $(DRC_LATCHUP_DIR)/latchup.drc
	-$(call drc_latchup_run,$(DRC_LATCHUP_DIR),$<,firebug_chip,$(DRC_LATCHUP_THREADS))
	$(PYTHON_EXE) flow/drc_latchup.py judge $(DRC_LATCHUP_DIR)/latchup.drc $(DRC_LATCHUP_DIR)/klayout.log \
	  $(DRC_LATCHUP_DIR)/latchup.lyrdb > $(DRC_LATCHUP_DIR)/markers.txt || { cat $(DRC_LATCHUP_DIR)/markers.txt; exit 1; }
	cat $(DRC_LATCHUP_DIR)/markers.txt

# The judge must pass the clean case, fail the case with a P+ island 46 um from its tie, and fail a
# log without the deck's closing count; the writer must fail on a deck without the latch-up block.
DRC_LATCHUP_CASES = $(FLOW_WORK)/drc-latchup-cases

chip-drc-latchup-test: flow/drc_latchup.py tests/cases/latchup_faults.py
	rm -rf $(DRC_LATCHUP_CASES)
	mkdir -p $(DRC_LATCHUP_CASES)/latchup_clean $(DRC_LATCHUP_CASES)/latchup_fault
	$(PYTHON_EXE) tests/cases/latchup_faults.py $(DRC_LATCHUP_CASES)
	for case in latchup_clean latchup_fault; do \
	  $(PYTHON_EXE) flow/drc_latchup.py deck $(KIT_MAXIMAL) $(DRC_LATCHUP_CASES)/$$case/latchup.drc || exit 1; \
	  $(call drc_latchup_run,$(DRC_LATCHUP_CASES)/$$case,$(DRC_LATCHUP_CASES)/$$case.gds,$$case,1); \
	done
	$(PYTHON_EXE) flow/drc_latchup.py judge $(DRC_LATCHUP_CASES)/latchup_clean/latchup.drc \
	  $(DRC_LATCHUP_CASES)/latchup_clean/klayout.log $(DRC_LATCHUP_CASES)/latchup_clean/latchup.lyrdb
	! $(PYTHON_EXE) flow/drc_latchup.py judge $(DRC_LATCHUP_CASES)/latchup_fault/latchup.drc \
	  $(DRC_LATCHUP_CASES)/latchup_fault/klayout.log $(DRC_LATCHUP_CASES)/latchup_fault/latchup.lyrdb \
	  > $(DRC_LATCHUP_CASES)/fault.txt
	cat $(DRC_LATCHUP_CASES)/fault.txt
	grep -q '^LU.a  *1  first at polygon: (49,4;49,6;50,6;50,4)' $(DRC_LATCHUP_CASES)/fault.txt
	grep -q '^LATCHUP DECK FAIL 1 markers: LU.a 1$$' $(DRC_LATCHUP_CASES)/fault.txt
	grep -v '^Number of DRC errors' $(DRC_LATCHUP_CASES)/latchup_clean/klayout.log > $(DRC_LATCHUP_CASES)/unended.log
	! $(PYTHON_EXE) flow/drc_latchup.py judge $(DRC_LATCHUP_CASES)/latchup_clean/latchup.drc \
	  $(DRC_LATCHUP_CASES)/unended.log $(DRC_LATCHUP_CASES)/latchup_clean/latchup.lyrdb > $(DRC_LATCHUP_CASES)/unended.txt
	grep -q 'has no closing count, so the deck did not end' $(DRC_LATCHUP_CASES)/unended.txt
	sed '/^if $$latchUpRules/,$$d' $(KIT_MAXIMAL) > $(DRC_LATCHUP_CASES)/no_latchup.drc
	! $(PYTHON_EXE) flow/drc_latchup.py deck $(DRC_LATCHUP_CASES)/no_latchup.drc $(DRC_LATCHUP_CASES)/none.drc \
	  > $(DRC_LATCHUP_CASES)/no_latchup.txt
	grep -q 'no latch-up block' $(DRC_LATCHUP_CASES)/no_latchup.txt
