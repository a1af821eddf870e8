LAYOUT_CHECKS = build/layout-checks
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
SIGNOFF_RUN ?= build/signoff/firebug
DRAIN_RUN ?= build/signoff/firebug-drain
TECH_LEF = $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef
OPENROAD_PYTHON = openroad -no_splash -python -exit

.PHONY: own-layout-checks own-layout-checks-test

# Every check runs, and the target fails if any of them failed.
own-layout-checks:
	@status=0; \
	$(OPENROAD_PYTHON) flow/check_spares.py $(LAYOUT_ODB) || status=1; \
	$(OPENROAD_PYTHON) flow/check_decap.py $(LAYOUT_ODB) || status=1; \
	$(OPENROAD_PYTHON) flow/check_power.py $(LAYOUT_ODB) $(SIGNOFF_RUN) $(DRAIN_RUN) $(TECH_LEF) || status=1; \
	python3 flow/check_route_layers.py $(LAYOUT_DEF) || status=1; \
	exit $$status

# Each check must fail on a planted fault, for the planted reason.
own-layout-checks-test: $(LAYOUT_ODB)
	mkdir -p $(LAYOUT_CHECKS)
	$(OPENROAD_PYTHON) tests/cases/spare_faults.py $< $(LAYOUT_CHECKS)/spare_faults.odb
	! $(OPENROAD_PYTHON) flow/check_spares.py $(LAYOUT_CHECKS)/spare_faults.odb > $(LAYOUT_CHECKS)/spare_faults.log 2>&1
	grep -q '^CHECK FAIL spares' $(LAYOUT_CHECKS)/spare_faults.log
	grep -q 'cluster x01_y1 has no flop' $(LAYOUT_CHECKS)/spare_faults.log
	grep -q 'flops lie over 200 um from a cluster' $(LAYOUT_CHECKS)/spare_faults.log

	$(OPENROAD_PYTHON) tests/cases/decap_faults.py $< $(LAYOUT_CHECKS)/decap_faults.odb
	! $(OPENROAD_PYTHON) flow/check_decap.py $(LAYOUT_CHECKS)/decap_faults.odb > $(LAYOUT_CHECKS)/decap_faults.log 2>&1
	grep -q '^CHECK FAIL decap' $(LAYOUT_CHECKS)/decap_faults.log
	grep -q 'squares hold rows and no decap' $(LAYOUT_CHECKS)/decap_faults.log
	grep -q 'decap_[0-9]* overlaps\| overlaps decap_' $(LAYOUT_CHECKS)/decap_faults.log

	rm -rf $(LAYOUT_CHECKS)/power_case
	$(OPENROAD_PYTHON) tests/cases/power_case.py $< $(LAYOUT_CHECKS)/power_case
	$(OPENROAD_PYTHON) flow/check_power.py $< $(LAYOUT_CHECKS)/power_case/good $(LAYOUT_CHECKS)/power_case/drain $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_good.log 2>&1
	grep -q '^CHECK PASS power scale 1.500' $(LAYOUT_CHECKS)/power_good.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(LAYOUT_CHECKS)/power_case/bad $(LAYOUT_CHECKS)/power_case/drain $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_bad.log 2>&1
	grep -q '^CHECK FAIL power' $(LAYOUT_CHECKS)/power_bad.log
	grep -q 'VDD drops 45.0 mV at the composed peak' $(LAYOUT_CHECKS)/power_bad.log
	grep -q 'VDD: 1 segments or vias exceed 70% of the DC limit, worst 48.70 times it' $(LAYOUT_CHECKS)/power_bad.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(LAYOUT_CHECKS)/power_case/good $(LAYOUT_CHECKS)/power_case/missing $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_no_drain.log 2>&1
	grep -q '^CHECK FAIL power no power figures' $(LAYOUT_CHECKS)/power_no_drain.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(LAYOUT_CHECKS)/power_case/good $(LAYOUT_CHECKS)/power_case/good $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_peak_as_drain.log 2>&1
	grep -q '^CHECK FAIL power the drain run .* does not count a window of its own' $(LAYOUT_CHECKS)/power_peak_as_drain.log

	sed 's/ROUTED Metal3/ROUTED TopMetal1/' $(LAYOUT_DEF) > $(LAYOUT_CHECKS)/route_layers_fault.def
	! python3 flow/check_route_layers.py $(LAYOUT_CHECKS)/route_layers_fault.def > $(LAYOUT_CHECKS)/route_layers.log 2>&1
	grep -q '^CHECK FAIL route_layers .* use layers above Metal5' $(LAYOUT_CHECKS)/route_layers.log
