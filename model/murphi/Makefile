RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300
BUILD ?= ../../build/model

LINK_FLAGS = --deadlock-detection stuck
RMW_FLAGS = --deadlock-detection stuttering

# variant:expected message
LINK_VARIANTS = MASK_WAITS_FOR_SPAN:deadlock \
                CHUNK_END_RECORD:deadlock \
                RESET_CORE_END_ONLY:credits-balance-slots \
                LINK_RESET_KEEPS_TILE:credits-balance-slots \
                LATE_MASK_COPIED:span-read-another-tile \
                NO_CREDIT_GUARD:credits-balance-slots
RMW_VARIANTS = FOLLOWER_WAITS_ONE:operand-is-not-the-latest \
               BANK_WAIT_ONCE:two-accesses-to-one-bank \
               TILE_CHANGE_NO_WAIT:level-under-drain

.PHONY: all models variants clean

all: models variants

models: $(BUILD)/link_tile.pass $(BUILD)/rmw_loop.pass

variants: $(BUILD)/link_tile.variants $(BUILD)/rmw_loop.variants

$(BUILD):
	mkdir -p $@

# MODELS

# A run that hits the time limit exits with 124 and fails like an error.
$(BUILD)/link_tile.pass: link_tile.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(LINK_FLAGS) --output $(BUILD)/link_tile.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/link_tile $(BUILD)/link_tile.c -lpthread
	timeout $(LIMIT) $(BUILD)/link_tile > $(BUILD)/link_tile.log
	grep -q "No error found" $(BUILD)/link_tile.log
	grep "states," $(BUILD)/link_tile.log | tee $@

$(BUILD)/rmw_loop.pass: rmw_loop.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(RMW_FLAGS) --output $(BUILD)/rmw_loop.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/rmw_loop $(BUILD)/rmw_loop.c -lpthread
	timeout $(LIMIT) $(BUILD)/rmw_loop > $(BUILD)/rmw_loop.log
	grep -q "No error found" $(BUILD)/rmw_loop.log
	grep "states," $(BUILD)/rmw_loop.log | tee $@

# VARIANTS

# Each variant restores one rule from before review. It must fail, and
# with the expected message, or the check that should catch it is broken.
define run_variants
	set -e; for entry in $(2); do \
	  name=$${entry%%:*}; \
	  expect=$$(echo $${entry#*:} | tr '-' ' '); \
	  base=$(BUILD)/$(1)_$$name; \
	  sed "s/^  $$name: 0;/  $$name: 1;/" $(1).m > $$base.m; \
	  grep -q "^  $$name: 1;" $$base.m; \
	  $(RUMUR) --threads $(THREADS) $(3) --output $$base.c $$base.m; \
	  $(CC) $(CFLAGS) -o $$base $$base.c -lpthread; \
	  if timeout $(LIMIT) $$base > $$base.log; then \
	    echo "$(1) $$name: no error found"; exit 1; \
	  fi; \
	  if ! grep -q "$$expect" $$base.log; then \
	    echo "$(1) $$name: failed without '$$expect'"; exit 1; \
	  fi; \
	  echo "$(1) $$name: fails as expected ($$expect)"; \
	done > $(4)
	cat $(4)
endef

$(BUILD)/link_tile.variants: link_tile.m | $(BUILD)
	$(call run_variants,link_tile,$(LINK_VARIANTS),$(LINK_FLAGS),$@.tmp)
	mv $@.tmp $@

$(BUILD)/rmw_loop.variants: rmw_loop.m | $(BUILD)
	$(call run_variants,rmw_loop,$(RMW_VARIANTS),$(RMW_FLAGS),$@.tmp)
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
