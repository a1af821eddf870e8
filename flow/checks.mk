LAYOUT_CHECKS = build/layout-checks
POWER_CASE = $(LAYOUT_CHECKS)/power_case
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_DEF ?= $(FLOW_RESULTS)/6_final.def
SIGNOFF_RUN ?= build/signoff/firebug
DRAIN_RUN ?= build/signoff/firebug-drain
IDLE_RUN ?= build/signoff/firebug-idle
# On an ECO'd database: the spare cells that the ECO wired in.
SPARES_USED ?=
TECH_LEF = $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef
OPENROAD_PYTHON = openroad -no_splash -python -exit

.PHONY: own-layout-checks own-layout-checks-test power-tables power-tables-test

# Every check runs, and the target fails if any of them failed.
own-layout-checks:
	@status=0; \
	$(OPENROAD_PYTHON) flow/check_spares.py $(LAYOUT_ODB) $(if $(strip $(SPARES_USED)),--used $(SPARES_USED)) || status=1; \
	$(OPENROAD_PYTHON) flow/check_decap.py $(LAYOUT_ODB) || status=1; \
	$(OPENROAD_PYTHON) flow/check_power.py $(LAYOUT_ODB) $(SIGNOFF_RUN) $(DRAIN_RUN) $(IDLE_RUN) $(TECH_LEF) || status=1; \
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

	rm -rf $(POWER_CASE)
	$(OPENROAD_PYTHON) tests/cases/power_case.py $< $(POWER_CASE)
	$(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_good.log 2>&1
	grep -q "drain's own 18.000 mW, composed scale 1.5000" $(LAYOUT_CHECKS)/power_good.log
	grep -q '^CHECK PASS power scale 1.500' $(LAYOUT_CHECKS)/power_good.log
	grep -q 'VDD density 80% of the 70% limit ([0-9.]* mA on Metal1' $(LAYOUT_CHECKS)/power_good.log
	grep -q 'VSS density 80% of the 70% limit ([0-9.]* mA on Metal1' $(LAYOUT_CHECKS)/power_good.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/bad $(POWER_CASE)/drain $(POWER_CASE)/idle $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_bad.log 2>&1
	grep -q '^CHECK FAIL power' $(LAYOUT_CHECKS)/power_bad.log
	grep -q 'VDD drops 45.0 mV at the composed peak' $(LAYOUT_CHECKS)/power_bad.log
	grep -q 'VDD: 1 segments or vias exceed 70% of the DC limit, worst 48.70 times it' $(LAYOUT_CHECKS)/power_bad.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/pins $(POWER_CASE)/drain $(POWER_CASE)/idle $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_pins.log 2>&1
	grep -q '^CHECK FAIL power' $(LAYOUT_CHECKS)/power_pins.log
	grep -q 'VDD: 1 segments or vias exceed 70% of the DC limit, worst 1.20 times it, [0-9.]* mA on Metal1' $(LAYOUT_CHECKS)/power_pins.log
	grep -q 'VSS: 1 segments or vias exceed 70% of the DC limit, worst 1.20 times it, [0-9.]* mA on Metal1' $(LAYOUT_CHECKS)/power_pins.log
	grep -q 'VDD: 1 segments lie on no shape of the net' $(LAYOUT_CHECKS)/power_pins.log
	grep -q 'VSS: 1 segments lie on no shape of the net' $(LAYOUT_CHECKS)/power_pins.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/missing $(POWER_CASE)/idle $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_no_drain.log 2>&1
	grep -q '^CHECK FAIL power no power figures in .*/missing/report.json' $(LAYOUT_CHECKS)/power_no_drain.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/missing $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_no_idle.log 2>&1
	grep -q '^CHECK FAIL power no power figures in .*/missing/report.json' $(LAYOUT_CHECKS)/power_no_idle.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/good $(POWER_CASE)/idle $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_peak_as_drain.log 2>&1
	grep -q '^CHECK FAIL power the peak window of .* overlaps the drain window' $(LAYOUT_CHECKS)/power_peak_as_drain.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/drain $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_drain_as_idle.log 2>&1
	grep -q '^CHECK FAIL power the drain window of .* overlaps the idle window' $(LAYOUT_CHECKS)/power_drain_as_idle.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_busy $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_busy.log 2>&1
	grep -q '^CHECK FAIL power the drain window draws 36.000 mW, no more than the idle window.s 40.000 mW' $(LAYOUT_CHECKS)/power_idle_busy.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_other_database $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_other_database.log 2>&1
	grep -q '^CHECK FAIL power the peak run .* and the idle run .* read different databases' $(LAYOUT_CHECKS)/power_idle_other_database.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_other_workload $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_other_workload.log 2>&1
	grep -q '^CHECK FAIL power the peak and idle windows come from workload runs of 5000 and 6000 ns' $(LAYOUT_CHECKS)/power_idle_other_workload.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_no_window $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_no_window.log 2>&1
	grep -q '^CHECK FAIL power .*/idle_no_window/report.json counts no window of the workload' $(LAYOUT_CHECKS)/power_idle_no_window.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_unread_window $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_unread_window.log 2>&1
	grep -q '^CHECK FAIL power cannot read the window of .*/idle_unread_window/report.json' $(LAYOUT_CHECKS)/power_idle_unread_window.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_no_pad $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_no_pad.log 2>&1
	grep -q "^CHECK FAIL power no power figures in .*/idle_no_pad/report.json ('pad_power_mw')" $(LAYOUT_CHECKS)/power_idle_no_pad.log
	! $(OPENROAD_PYTHON) flow/check_power.py $< $(POWER_CASE)/good $(POWER_CASE)/drain $(POWER_CASE)/idle_failed $(TECH_LEF) \
	  > $(LAYOUT_CHECKS)/power_idle_failed.log 2>&1
	grep -q '^CHECK FAIL power the power check of .*/idle_failed/report.json did not pass' $(LAYOUT_CHECKS)/power_idle_failed.log

	sed 's/ROUTED Metal3/ROUTED TopMetal1/' $(LAYOUT_DEF) > $(LAYOUT_CHECKS)/route_layers_fault.def
	! python3 flow/check_route_layers.py $(LAYOUT_CHECKS)/route_layers_fault.def > $(LAYOUT_CHECKS)/route_layers.log 2>&1
	grep -q '^CHECK FAIL route_layers .* use layers above Metal5' $(LAYOUT_CHECKS)/route_layers.log

# POWER BY UNIT AND KIND
# Each instance goes to its unit by name, or else to the units of the registers that it drives.
POWER_TABLES = build/power
POWER_ODB ?= $(SIGNOFF_RUN)/layout/final.odb

power-tables:
	mkdir -p $(POWER_TABLES)
	$(OPENROAD_PYTHON) flow/power_table.py units $(POWER_ODB) $(POWER_TABLES)/units.tsv
	python3 flow/power_table.py table $(POWER_TABLES)/units.tsv "Peak window=$(SIGNOFF_RUN)" \
	  "Drain window=$(DRAIN_RUN)" "Idle window=$(IDLE_RUN)" > $(POWER_TABLES)/tables.txt
	cat $(POWER_TABLES)/tables.txt

# The tables must stop on an instance table that has lost a line or does not add up.
power-tables-test: power-tables
	python3 tests/cases/power_table_faults.py $(IDLE_RUN) $(POWER_TABLES)/faults
	! python3 flow/power_table.py table $(POWER_TABLES)/units.tsv "Short=$(POWER_TABLES)/faults/short" \
	  > $(POWER_TABLES)/faults/short.log 2>&1
	grep -q 'instances add up to' $(POWER_TABLES)/faults/short.log
	! python3 flow/power_table.py table $(POWER_TABLES)/units.tsv "Cut=$(POWER_TABLES)/faults/cut" \
	  > $(POWER_TABLES)/faults/cut.log 2>&1
	grep -q 'line 3 unparsed' $(POWER_TABLES)/faults/cut.log
	! python3 flow/power_table.py table $(POWER_TABLES)/faults/units.tsv "Stranger=$(IDLE_RUN)" \
	  > $(POWER_TABLES)/faults/stranger.log 2>&1
	grep -q 'is not in the unit table' $(POWER_TABLES)/faults/stranger.log
