# Run from the repository root, included by the top Makefile or with -f tests/netlist/Makefile.
NETSIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
NETSIM_DIR := tests/netlist
NETLIST ?= build/flow/results/ihp-sg13g2/firebug/base/6_final.v
NETSIM_WORK ?= build/netsim
NETSIM_RUN = $(NETSIM_WORK)/$(notdir $(basename $(NETLIST)))

NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_CELLS := $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETSIM_SRAM ?= $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_LIBERTY := $(NETSIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(NETSIM_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach size,256x64 256x32 256x48,$(NETSIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
XCHECK_RTL ?= $(NETSIM_WORK)/rtl/firebug_chip.v

# The kit's SRAM wrappers take the behavioural core under FUNCTIONAL, without timing checks.
NETSIM_IVERILOG := iverilog -g2012 -DFUNCTIONAL -y $(NETSIM_KIT)/sg13g2_sram/verilog \
	-l $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -l $(NETSIM_KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: netlist-sims scan-sim bist-sim xcheck xcheck-rtl xcheck-netlist netsim-netlist netlist-sims-test

# All three checks, each run to its end even when another fails.
netlist-sims:
	@$(MAKE) --no-print-directory -k -j 3 -O -f $(NETSIM_MAKEFILE) scan-sim bist-sim xcheck

# NETLIST PREPARATION
# Stateful cells come from cells.v with a clock-to-output delay, and the rest from the kit.
netsim-netlist: $(NETSIM_RUN)/netlist.v

$(NETSIM_RUN)/netlist.v: $(wildcard $(NETLIST)) $(NETSIM_DIR)/cells.v $(NETSIM_DIR)/netlist.py
	@mkdir -p $(NETSIM_RUN)
	@test -f $(NETLIST) || { echo "CHECK FAIL netsim_netlist $(NETLIST) does not exist"; exit 1; }
	@python3 $(NETSIM_DIR)/netlist.py models $(NETLIST) $(NETSIM_DIR)/cells.v $(NETSIM_CELLS)
	@python3 $(NETSIM_DIR)/netlist.py kit $(NETSIM_CELLS) $(NETSIM_DIR)/cells.v $(NETSIM_RUN)/kit_cells.v
	@python3 $(NETSIM_DIR)/netlist.py prepare $(NETLIST) $@.part && mv $@.part $@

# Compile and run one bench, print its report lines, and fail unless it passes.
# Arguments: bench, run folder, sources, report pattern, check name, plusargs
define netsim_bench
rm -f $(2)/$(1).vvp $(2)/$(1).log; \
$(NETSIM_IVERILOG) -s $(1) -o $(2)/$(1).vvp $(3) -l $(NETSIM_SRAM) > $(2)/$(1).compile.log 2>&1 \
	&& vvp -n $(2)/$(1).vvp $(6) > $(2)/$(1).log 2>&1; \
	touch $(2)/$(1).log; grep -E '$(4)' $(2)/$(1).log; \
	grep -q '^CHECK PASS $(5) ' $(2)/$(1).log || { \
	grep -q '^CHECK FAIL $(5) ' $(2)/$(1).log || echo "CHECK FAIL $(5) did not run, see $(2)/$(1).compile.log"; exit 1; }
endef

NETSIM_NETLIST_SOURCES = $(NETSIM_DIR)/cells.v $(NETSIM_RUN)/netlist.v -l $(NETSIM_RUN)/kit_cells.v

# SCAN SHIFT
# Chains are traced from the netlist, then the bench measures each one by shifting through it.
scan-sim: netsim-netlist
	@mkdir -p $(NETSIM_RUN)/scan
	@rm -f $(NETSIM_RUN)/scan/chains.svh; \
	trace=0; python3 $(NETSIM_DIR)/netlist.py chains $(NETLIST) $(NETSIM_RUN)/scan || trace=1; \
	$(call netsim_bench,tb_scan_shift,$(NETSIM_RUN),-I $(NETSIM_RUN)/scan $(NETSIM_DIR)/tb_scan_shift.sv $(NETSIM_NETLIST_SOURCES),^(chain|CHECK),scan_shift); \
	test $$trace = 0

# MEMORY BIST
bist-sim: netsim-netlist
	@$(call netsim_bench,tb_bist_netlist,$(NETSIM_RUN),$(NETSIM_DIR)/tb_bist_netlist.sv $(NETSIM_NETLIST_SOURCES),^(done|BIST|CHECK|raster|STATUS),bist_netlist)

# UNKNOWN CONTROL OUTPUTS
# The RTL goes through Yosys first, since Icarus cannot read all of it. Registers without a
# reset stay unknown in that elaborated copy, as they would in the RTL.
xcheck: xcheck-rtl xcheck-netlist

$(NETSIM_WORK)/rtl/firebug_chip.v: $(wildcard rtl/*.sv)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)elaborate.log -p "$(foreach lib,$(NETSIM_LIBERTY),read_liberty -lib $(lib);) \
	  read_slang -D FUNCTIONAL --top firebug_chip $(sort $(wildcard rtl/*.sv)); \
	  hierarchy -top firebug_chip; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr $@"

xcheck-rtl: $(XCHECK_RTL)
	@mkdir -p $(NETSIM_WORK)/rtl_$(notdir $(basename $(XCHECK_RTL)))
	@$(call netsim_bench,tb_xcheck,$(NETSIM_WORK)/rtl_$(notdir $(basename $(XCHECK_RTL))),$(NETSIM_DIR)/tb_xcheck.sv $(XCHECK_RTL) -l $(NETSIM_CELLS),^(ID|STATUS|ERR|[0-9]+ credits|first|CHECK),xcheck_rtl,+design=rtl)

xcheck-netlist: netsim-netlist
	@$(call netsim_bench,tb_xcheck,$(NETSIM_RUN),$(NETSIM_DIR)/tb_xcheck.sv $(NETSIM_NETLIST_SOURCES),^(ID|STATUS|ERR|[0-9]+ credits|first|CHECK),xcheck_netlist,+design=netlist)

# BAD INPUTS
# Each check must fail, with its own verdict, on an input that carries one fault.
NETSIM_CASES = $(NETSIM_WORK)/cases

define netsim_expect_fail
if $(MAKE) --no-print-directory -f $(NETSIM_MAKEFILE) $(1) > $(NETSIM_CASES)/$(2).log 2>&1; then \
	echo "CHECK FAIL netlist_sims_test $(2) passed on $(3)"; status=1; \
elif grep -q '$(4)' $(NETSIM_CASES)/$(2).log; then \
	echo "CHECK PASS netlist_sims_test $(2) fails on $(3)"; grep -E '^(CHECK FAIL|chain [0-9]+:.*(traced|never)|first|TRACE problem|done at)' $(NETSIM_CASES)/$(2).log | sed 's/^/  /'; \
else \
	echo "CHECK FAIL netlist_sims_test $(2) stopped without its verdict on $(3), see $(NETSIM_CASES)/$(2).log"; status=1; \
fi;
endef

netlist-sims-test: $(XCHECK_RTL)
	@mkdir -p $(NETSIM_CASES)
	python3 tests/cases/netlist_faults.py scan-break $(NETLIST) $(NETSIM_CASES)/scan_broken.v
	python3 tests/cases/netlist_faults.py netlist-reset $(NETLIST) $(NETSIM_CASES)/reset_removed.v
	python3 tests/cases/netlist_faults.py rtl-reset $(XCHECK_RTL) $(NETSIM_CASES)/rtl_reset_removed.v
	python3 tests/cases/netlist_faults.py sram-stuck $(NETSIM_SRAM) $(NETSIM_CASES)/sram_stuck.v
	@status=0; \
	$(call netsim_expect_fail,scan-sim NETLIST=$(NETSIM_CASES)/scan_broken.v,scan_sim,a chain with one scan input rewired,^CHECK FAIL scan_shift chains=) \
	$(call netsim_expect_fail,xcheck-rtl XCHECK_RTL=$(NETSIM_CASES)/rtl_reset_removed.v,xcheck_rtl,RTL with the raster_valid reset removed,^CHECK FAIL xcheck_rtl unknown_samples=) \
	$(call netsim_expect_fail,xcheck-netlist NETLIST=$(NETSIM_CASES)/reset_removed.v,xcheck_netlist,a netlist with the raster_valid reset removed,^CHECK FAIL xcheck_netlist unknown_samples=) \
	$(call netsim_expect_fail,bist-sim NETLIST=$(NETLIST) NETSIM_SRAM=$(NETSIM_CASES)/sram_stuck.v NETSIM_WORK=$(NETSIM_CASES),bist_sim,a u_mask bit stuck at 0,^CHECK FAIL bist_netlist done_cycle=[0-9]* fail_flags=002) \
	exit $$status
