SIGNOFF_CONFIG = signoff/firebug.toml
PLACED_GP = build/flow/results/ihp-sg13g2/firebug/base/3_3_place_gp.odb

.PHONY: test test-steps bench mutants units model early cases

# CI
TEST_STEPS = mutants units flow-ci early

test: $(TEST_STEPS)

test-steps:
	@echo $(TEST_STEPS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8

units:
	$(MAKE) --no-print-directory -j 3 -f tests/unit/Makefile all

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_GP)

# MODELS AND CASES
model:
	$(MAKE) -C model/murphi

cases:
	python3 tests/gen_cases.py

include flow/flow.mk
