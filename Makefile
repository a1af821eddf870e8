SIGNOFF_CONFIG = signoff/firebug.toml
PLACED_GP = build/flow/results/ihp-sg13g2/firebug/base/3_3_place_gp.odb

.PHONY: test bench mutants units model early cases

# CI
test: bench units flow-ci early
	@echo "landing checks done"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

units:
	$(MAKE) --no-print-directory -f tests/unit/Makefile all

early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP)

# MODELS AND CASES
model:
	$(MAKE) -C model/murphi

cases:
	python3 tests/gen_cases.py

include flow/flow.mk
