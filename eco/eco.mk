# Run from the repository root: make -f eco/eco.mk eco
FLOW_WORK ?= build/flow
ECO_WORK ?= build/eco
ECO_THREADS ?= 8
PYTHON_EXE ?= python3

# FROZEN DESIGN
# The closure run's routed database and chip GDS. Give FROZEN_RESULTS to start from another run.
FROZEN_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/firebug/base
FROZEN_ODB = $(FROZEN_RESULTS)/6_final.odb
FROZEN_SPEF = $(FROZEN_RESULTS)/6_final.spef
FROZEN_SDC = $(FROZEN_RESULTS)/6_1_fill.sdc
FROZEN_GDS = $(FROZEN_RESULTS)/firebug_chip.gds
FROZEN_FILL_FRONT = $(FROZEN_RESULTS)/fill_front.gds

# PATCHED COPY
# The copy is a whole project with its own build folder, so that its design.json, bench, cases
# and synthesis are the patched ones. The ECO'd layout goes into the copy's base variant, beside
# the patched synthesis, because the shared sign-off settings name the base variant's files.
ECO_SOURCE = $(ECO_WORK)/source
ECO_VARIANT = base
ECO_RESULTS = $(ECO_SOURCE)/build/flow/results/ihp-sg13g2/firebug/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports
ECO_SYNTH = $(ECO_RESULTS)/1_2_yosys.v
ECO_CHIP_GDS = $(ECO_RESULTS)/firebug_chip.gds
ECO_SPEF = $(ECO_RESULTS)/6_final.spef
ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build/flow FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

# Both spare inverters must lie within this distance of the register. The spare grid puts a
# cluster within 200 um of every flop.
ECO_MAX_DISTANCE_UM ?= 200

config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ECO_SCRIPT_ENV = ECO_FROZEN_ODB=$(abspath $(FROZEN_ODB)) ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
  ECO_MAX_DISTANCE_UM=$(ECO_MAX_DISTANCE_UM) \
  ECO_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)

.PHONY: eco eco-source eco-synth eco-layout eco-timing eco-timing-test eco-bench eco-bench-test eco-check-test \
  eco-xor eco-xor-test eco-signoff

eco: eco-synth eco-layout eco-timing

$(ECO_SOURCE)/patched.stamp: eco/word_order.patch
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/build
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) < eco/word_order.patch
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py
	ln -sfn $(abspath $(FROZEN_RESULTS)) $(ECO_SOURCE)/build/frozen
	touch $@

eco-source: $(ECO_SOURCE)/patched.stamp

# SYNTHESIS
# The patched RTL through the frozen flow's own synthesis, for the equivalence check.
$(ECO_SYNTH): $(ECO_SOURCE)/patched.stamp
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) synth NUM_CORES=$(ECO_THREADS)

eco-synth: $(ECO_SYNTH)

# LAYOUT
# The script writes 6_1_fill.odb, which ORFS's final report turns into 6_final.odb, .def and .v.
$(ECO_RESULTS)/6_1_fill.odb: $(FROZEN_ODB) eco/word_order.tcl $(ECO_SOURCE)/patched.stamp
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ln -sfn $(abspath $(FROZEN_RESULTS)) $(ECO_SOURCE)/build/frozen
	cd $(ECO_SOURCE) && $(ECO_SCRIPT_ENV) ECO_OUTPUT_ODB=$(abspath $@) openroad -no_splash -exit \
	  -threads $(ECO_THREADS) $(abspath eco/word_order.tcl) > $(abspath $(ECO_REPORTS))/word_order.log 2>&1 \
	  || { grep -E '^(ECO|Error|\[ERROR)' $(ECO_REPORTS)/word_order.log; exit 1; }
	grep -E '^(register|spares|rewired|check|cells|nets|detailed|ECO)' $(ECO_REPORTS)/word_order.log
	cp $(FROZEN_SDC) $(ECO_RESULTS)/6_1_fill.sdc

# Synthesis comes first because it also writes the copy's floorplan settings, which ORFS reads.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(ECO_SYNTH)
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# Front-end fill is the frozen design's own file, so the layers below Metal1 stay as they were.
$(ECO_CHIP_GDS): $(ECO_RESULTS)/6_final.gds $(FROZEN_FILL_FRONT)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) chip-gds FLOW_VARIANT=$(ECO_VARIANT) \
	  FILL_FRONT=$(abspath $(FROZEN_FILL_FRONT))

eco-layout: $(ECO_CHIP_GDS)

# TIMING
# Slack on the register's D and Q paths, before and after the ECO, from the final report's
# extraction. Both databases must meet timing there.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ECO_SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach size,256x64 256x32 256x48,$(SRAM_LIB)/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
ECO_MIN_SLACK_NS ?= 0.0
eco_timing = cd $(ECO_SOURCE) && SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_TIMING_LABEL=$(1) ECO_TIMING_ODB=$(abspath $(2)) \
  ECO_TIMING_SPEF=$(abspath $(3)) ECO_MIN_SLACK_NS=$(4) openroad -no_splash -exit -threads $(ECO_THREADS) \
  $(abspath eco/word_order_timing.tcl) > $(abspath $(ECO_REPORTS))/$(5) 2>&1

eco-timing: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_REPORTS)
	($(call eco_timing,frozen,$(FROZEN_ODB),$(FROZEN_SPEF),$(ECO_MIN_SLACK_NS),timing_frozen.log)); \
	  status=$$?; grep -E '^(timing|ECO)' $(ECO_REPORTS)/timing_frozen.log; exit $$status
	($(call eco_timing,eco,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF),$(ECO_MIN_SLACK_NS),timing_eco.log)); \
	  status=$$?; grep -E '^(timing|ECO)' $(ECO_REPORTS)/timing_eco.log; exit $$status

# The timing check must fail when it asks for a whole core period of slack.
eco-timing-test: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_REPORTS)
	! ($(call eco_timing,eco,$(ECO_RESULTS)/6_final.odb,$(ECO_SPEF),7.5,timing_period.log))
	grep -E '^ECO FAIL' $(ECO_REPORTS)/timing_period.log
	grep -q '^ECO FAIL eco: D setup slack .* is below 7.500 ns' $(ECO_REPORTS)/timing_period.log
	grep -q '^ECO FAIL eco: Q setup slack .* is below 7.500 ns' $(ECO_REPORTS)/timing_period.log

# CHECKS
# The patched bench on the patched RTL.
eco-bench: $(ECO_SOURCE)/patched.stamp
	cd $(ECO_SOURCE) && signoff run signoff/firebug.toml --only design,bench -j $(ECO_THREADS) --out $(abspath $(ECO_WORK))/bench

# The patched bench must fail on the frozen RTL in the spi_reset run, at the RASTER_CTRL read that
# follows rst_n and at the first word of the tile sent with no write since then.
eco-bench-test: $(ECO_SOURCE)/patched.stamp
	rm -rf $(ECO_WORK)/frozen-rtl
	mkdir -p $(ECO_WORK)/frozen-rtl
	tar -c -C $(ECO_SOURCE) --exclude=./build . | tar -x -C $(ECO_WORK)/frozen-rtl
	cp rtl/spi_regs.sv $(ECO_WORK)/frozen-rtl/rtl/spi_regs.sv
	! (cd $(ECO_WORK)/frozen-rtl && signoff run signoff/firebug.toml --only design,bench -j $(ECO_THREADS) \
	  --out $(abspath $(ECO_WORK))/bench-frozen-rtl > $(abspath $(ECO_WORK))/bench-frozen-rtl.log 2>&1)
	grep -E '^(PASS|FAIL)' $(ECO_WORK)/bench-frozen-rtl.log
	grep -q 'register 04 reads 0000, expected 0001' $(ECO_WORK)/bench-frozen-rtl/bench/run.test=spi_reset.log
	grep -q 'tile 0 row 0 x 0 word 0: 2010, expected 4030' $(ECO_WORK)/bench-frozen-rtl/bench/run.test=spi_reset.log

# The logic check must fail on the frozen database, where every consumer reads 0 after reset.
eco-check-test: $(ECO_SOURCE)/patched.stamp
	mkdir -p $(ECO_REPORTS)
	! (cd $(ECO_SOURCE) && $(ECO_SCRIPT_ENV) ECO_CHECK_ONLY=1 \
	  openroad -no_splash -exit -threads 1 $(abspath eco/word_order.tcl) > $(abspath $(ECO_REPORTS))/check_frozen.log 2>&1)
	grep -E '^ECO FAIL' $(ECO_REPORTS)/check_frozen.log
	grep -q '^ECO FAIL .* reads 0 after reset' $(ECO_REPORTS)/check_frozen.log

eco-xor: $(ECO_CHIP_GDS) $(FROZEN_GDS)
	mkdir -p $(ECO_REPORTS)
	$(PYTHON_EXE) eco/xor.py --threads $(ECO_THREADS) $(FROZEN_GDS) $(ECO_CHIP_GDS) > $(ECO_REPORTS)/xor.log 2>&1; \
	  status=$$?; cat $(ECO_REPORTS)/xor.log; exit $$status

# The XOR must fail once one standard cell of the ECO'd chip is moved by a site.
eco-xor-test: $(ECO_CHIP_GDS) $(FROZEN_GDS)
	mkdir -p $(ECO_REPORTS)
	$(PYTHON_EXE) eco/move_cell.py $(ECO_CHIP_GDS) $(ECO_WORK)/moved_cell.gds > $(ECO_REPORTS)/moved_cell.log
	cat $(ECO_REPORTS)/moved_cell.log
	! $(PYTHON_EXE) eco/xor.py --threads $(ECO_THREADS) $(FROZEN_GDS) $(ECO_WORK)/moved_cell.gds \
	  > $(ECO_REPORTS)/xor_moved_cell.log 2>&1
	cat $(ECO_REPORTS)/xor_moved_cell.log
	grep -q '^XOR FAIL Activ.drawing differs' $(ECO_REPORTS)/xor_moved_cell.log
	grep -q '^XOR FAIL GatPoly.drawing differs' $(ECO_REPORTS)/xor_moved_cell.log

# The lock is compared from the repository, since the copy has no locked files beside it.
# The run records its figures in the copy's runs/signoff.csv. Its firebug-eco rows replace the
# project's, and the frozen design's rows stay as the frozen design's run recorded them, since the
# two runs go side by side. The run goes in a subshell so that the merge reads and writes the
# project's file; a copy without firebug-eco rows fails the step rather than dropping the rows.
eco-signoff: eco
	signoff lock
	(cd $(ECO_SOURCE) && signoff run signoff/firebug-eco.toml -j $(ECO_THREADS) --record); \
	  status=$$?; \
	  grep -q '^firebug-eco,' $(ECO_SOURCE)/runs/signoff.csv \
	    || { echo "the ECO run wrote no firebug-eco row to $(ECO_SOURCE)/runs/signoff.csv" >&2; exit 1; }; \
	  { grep -v '^firebug-eco,' runs/signoff.csv; grep '^firebug-eco,' $(ECO_SOURCE)/runs/signoff.csv; } > runs/signoff.csv.new \
	    && mv runs/signoff.csv.new runs/signoff.csv || exit 1; \
	  exit $$status
