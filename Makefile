SIGNOFF_CONFIG = signoff/firebug.toml
PLACED_GP = build/flow/results/ihp-sg13g2/firebug/base/3_3_place_gp.odb

.PHONY: restore-dates test test-steps bench coverage mutants units model early cases signoff signoff-run signoff-drain signoff-idle netlist-sims own-checks-test eco-all eco-netlist-sims eco-layout-checks eco-layout-checks-test

# CI
TEST_STEPS = mutants coverage units flow-ci early

test: $(TEST_STEPS)

test-steps:
	@echo $(TEST_STEPS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/mutants

units:
	$(MAKE) --no-print-directory -j 3 -f tests/unit/Makefile all

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP) --out build/signoff/early

# CHECKOUT DATES
# A new checkout dates every file now, so a kept build/ would restart every stage. This gives each
# tracked file the date of its last commit, so that make restarts only the stages whose inputs
# changed since that build.
restore-dates:
	git ls-files | while IFS= read -r file; do \
	  touch -d "@$$(git log -1 --format=%ct -- "$$file")" "$$file"; \
	done

# MODELS AND CASES
model:
	$(MAKE) -C model/murphi

cases:
	python3 tests/gen_cases.py

# SIGN-OFF
# The layout is built first. Every later step runs even when one before it fails, so that a single
# run lists every class of miss; the target fails if any step failed.
# SIGN-OFF STEPS
# After the chip GDS, three groups run side by side, each step in turn within its group: the
# sign-off run; the drain and idle power runs, the netlist simulations and the planted faults; and
# the metal-only ECO with its netlist simulations and the hand-off views. The layout checks need the
# three power runs, so they come after the first two groups, as do the power tables by unit and
# kind. Each step logs to SIGNOFF_LOGS.
SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_FIRST = chip-gds
SIGNOFF_RUNS = signoff-run
SIGNOFF_CHECKS = signoff-drain signoff-idle netlist-sims own-checks-test
SIGNOFF_ECO = eco-all eco-layout-checks eco-layout-checks-test eco-netlist-sims handoff
SIGNOFF_LAST = own-layout-checks power-tables-test

# Each own check must fail on its planted fault; the density deck must fail on the unfilled chip.
own-checks-test:
	@status=0; \
	$(MAKE) --no-print-directory own-layout-checks-test || status=1; \
	$(MAKE) --no-print-directory -f tests/netlist/Makefile netlist-sims-test || status=1; \
	$(MAKE) --no-print-directory chip-gds-test || status=1; \
	$(MAKE) --no-print-directory fill-front-test || status=1; \
	$(MAKE) --no-print-directory chip-drc-latchup-test || status=1; \
	exit $$status

signoff: finish
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	steps() { \
	  for step in "$$@"; do \
	    echo "=== make $$step, log $(SIGNOFF_LOGS)/$$step.log"; \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
	      echo "=== make $$step passed"; \
	    else \
	      echo "=== make $$step failed"; touch $(SIGNOFF_LOGS)/$$step.failed; \
	    fi; \
	    grep -h '^SIGNOFF \|^CHECK FAIL' $(SIGNOFF_LOGS)/$$step.log | sed "s/^/    $$step: /"; \
	  done; \
	}; \
	steps $(SIGNOFF_FIRST); \
	steps $(SIGNOFF_ECO) & eco=$$!; \
	steps $(SIGNOFF_RUNS) & runs=$$!; \
	steps $(SIGNOFF_CHECKS); \
	wait $$runs; \
	steps $(SIGNOFF_LAST); \
	wait $$eco; \
	failed=$$(cd $(SIGNOFF_LOGS) && ls *.failed 2>/dev/null | sed 's/[.]failed$$//'); \
	if [ -n "$$failed" ]; then echo "=== failed:" $$failed; exit 1; fi

# The run writes its figures to runs/signoff.csv, which the record check compares with.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 8 --record

signoff-drain:
	signoff run signoff/firebug-drain.toml --only power --out build/signoff/firebug-drain

signoff-idle:
	signoff run signoff/firebug-idle.toml --only power --out build/signoff/firebug-idle

netlist-sims:
	$(MAKE) --no-print-directory -f tests/netlist/Makefile netlist-sims

# METAL-ONLY ECO
# The ECO goes on the frozen design that make signoff has just built: its layout, checks and
# sign-off, then the netlist simulations on the ECO'd netlist. The hand-off views are the ECO'd.
ECO_RESULTS_DIR = build/eco/source/build/flow/results/ihp-sg13g2/firebug/base
ECO_STEPS = eco eco-timing-test eco-xor eco-xor-test eco-bench eco-bench-test eco-check-test eco-signoff

eco-all:
	$(MAKE) --no-print-directory -k -f eco/eco.mk $(ECO_STEPS)

eco-netlist-sims:
	$(MAKE) --no-print-directory -f tests/netlist/Makefile netlist-sims NETLIST=$(ECO_RESULTS_DIR)/6_final.v \
	  NETSIM_WORK=build/netsim-eco

# The own layout checks on the ECO'd database. Its power runs are made in the patched copy, since
# the copy's sign-off files name the ECO'd database: the drain and idle windows, and the peak
# window from a power and IR run of firebug.toml (the ECO's own sign-off run cannot serve, since
# it also reads the frozen database). The spares check leaves out the two spares that the ECO's
# log names as used, and judges them as used.
ECO_SOURCE_DIR = build/eco/source
ECO_LOG = build/eco/reports/word_order.log
ECO_LAYOUT_CHECKS = build/eco/layout-checks
eco_spares_used = sed -n 's/^ECO PASS \([^ ]*\) on D, \([^ ]*\) on Q, written to .*/\1 \2/p' $(ECO_LOG)
ECO_CHECK_VARS = LAYOUT_ODB=$(ECO_RESULTS_DIR)/6_final.odb LAYOUT_DEF=$(ECO_RESULTS_DIR)/6_final.def \
  SIGNOFF_RUN=$(ECO_SOURCE_DIR)/build/signoff/firebug-peak DRAIN_RUN=$(ECO_SOURCE_DIR)/build/signoff/firebug-drain \
  IDLE_RUN=$(ECO_SOURCE_DIR)/build/signoff/firebug-idle

eco-layout-checks:
	@used=$$($(eco_spares_used)); \
	if [ -z "$$used" ]; then echo "CHECK FAIL spares no ECO PASS line in $(ECO_LOG) names the spares used"; exit 1; fi; \
	status=0; \
	$(MAKE) --no-print-directory -C $(ECO_SOURCE_DIR) signoff-drain signoff-idle || status=1; \
	(cd $(ECO_SOURCE_DIR) && signoff run signoff/firebug.toml --only power,ir --out build/signoff/firebug-peak) || status=1; \
	$(MAKE) --no-print-directory own-layout-checks $(ECO_CHECK_VARS) SPARES_USED="$$used" || status=1; \
	exit $$status

# The spares check on the ECO'd database must fail when a used spare is not named, or when a
# named one is no spare or drives nothing.
eco-layout-checks-test:
	@used=$$($(eco_spares_used)); set -- $$used; \
	if [ $$# -ne 2 ]; then echo "no ECO PASS line in $(ECO_LOG) names two spares"; exit 1; fi; \
	d=$$1; q=$$2; \
	free=$$(sed -n "s/^ *- \(spare_x[0-9]*_y[0-9]*_inv[0-9]*\) .*/\1/p" $(ECO_RESULTS_DIR)/6_final.def | grep -v -x -e $$d -e $$q | head -1); \
	if [ -z "$$free" ]; then echo "no spare inverter in $(ECO_RESULTS_DIR)/6_final.def"; exit 1; fi; \
	mkdir -p $(ECO_LAYOUT_CHECKS); set -x; \
	! $(OPENROAD_PYTHON) flow/check_spares.py $(ECO_RESULTS_DIR)/6_final.odb > $(ECO_LAYOUT_CHECKS)/spares_none.log 2>&1 || exit 1; \
	grep "^CHECK FAIL spares" $(ECO_LAYOUT_CHECKS)/spares_none.log || exit 1; \
	grep -q "$$d/Y drives" $(ECO_LAYOUT_CHECKS)/spares_none.log || exit 1; \
	! $(OPENROAD_PYTHON) flow/check_spares.py $(ECO_RESULTS_DIR)/6_final.odb --used $$d > $(ECO_LAYOUT_CHECKS)/spares_one.log 2>&1 || exit 1; \
	grep -q "$$q/Y drives" $(ECO_LAYOUT_CHECKS)/spares_one.log || exit 1; \
	! grep -q "$$d/Y drives" $(ECO_LAYOUT_CHECKS)/spares_one.log || exit 1; \
	! $(OPENROAD_PYTHON) flow/check_spares.py $(ECO_RESULTS_DIR)/6_final.odb --used $$d $$q spare_x99_y9_inv1 \
	  > $(ECO_LAYOUT_CHECKS)/spares_unknown.log 2>&1 || exit 1; \
	grep -q "spare_x99_y9_inv1 is named as used and is no spare cell of the design" $(ECO_LAYOUT_CHECKS)/spares_unknown.log || exit 1; \
	! $(OPENROAD_PYTHON) flow/check_spares.py $(ECO_RESULTS_DIR)/6_final.odb --used $$d $$q $$free \
	  > $(ECO_LAYOUT_CHECKS)/spares_free.log 2>&1 || exit 1; \
	grep -q "$$free is named as used and drives no load" $(ECO_LAYOUT_CHECKS)/spares_free.log || exit 1

include flow/flow.mk
include flow/repair.mk
include flow/checks.mk
include flow/chip.mk
include flow/handoff.mk
