# Run from the repository root: make -f tests/unit/Makefile
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT := $(ROOT)/build/unit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT)/sg13g2_sram/verilog
CELL_MODEL := $(KIT)/sg13g2_stdcell/verilog
PAD_MODEL := $(KIT)/sg13g2_io/verilog
# Elements of one array behind separate clock gates are written by one always_ff per gate.
VERILATOR := verilator --binary --timing -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -j 2 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
GATE_SOURCES := $(ROOT)/rtl/clock_gate.sv -v $(CELL_MODEL)/sg13g2_stdcell.v -v $(CELL_MODEL)/sg13g2_udp.v
BLENDER_SOURCES := $(ROOT)/tests/unit/tb_blender.sv $(ROOT)/rtl/blender.sv $(ROOT)/rtl/blend_lane.sv \
	$(ROOT)/rtl/bank_if.sv $(ROOT)/rtl/sram_256x48.sv $(GATE_SOURCES) \
	$(SRAM_MODEL)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# RTL and kit models found by module name
KIT_MODELS := -y $(SRAM_MODEL) -v $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	-v $(CELL_MODEL)/sg13g2_stdcell.v -v $(CELL_MODEL)/sg13g2_udp.v -v $(PAD_MODEL)/sg13g2_io.v
VERILATOR_RTL := $(VERILATOR) --timescale 1ns/1ps +define+FUNCTIONAL -y $(ROOT)/rtl $(KIT_MODELS)

# The benches drive inputs with nonblocking assignments in initial blocks and use delays
# held in real variables. Verilator only warns on both, so the warnings are turned off.
BENCH_WAIVERS := -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: all lint lane blender blender_one_lane sram mask_unit sort_unit link_rx writeback spi_regs chip_smoke

all: lane blender blender_one_lane sram mask_unit sort_unit link_rx writeback spi_regs chip_smoke

# BLEND PIPELINE
lane:
	mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_blend_lane -Mdir $(OUT)/lane -o sim \
		$(ROOT)/tests/unit/tb_blend_lane.sv $(ROOT)/rtl/blend_lane.sv $(GATE_SOURCES)
	$(OUT)/lane/sim > $(OUT)/lane.log
	grep '^PASS' $(OUT)/lane.log

blender:
	mkdir -p $(OUT)
	$(VERILATOR) +define+FUNCTIONAL --top-module tb_blender -Mdir $(OUT)/blender -o sim $(BLENDER_SOURCES)
	$(OUT)/blender/sim +seed=1 > $(OUT)/blender.log
	grep '^PASS' $(OUT)/blender.log

blender_one_lane:
	mkdir -p $(OUT)
	$(VERILATOR) +define+FUNCTIONAL -GLANES=1 --top-module tb_blender -Mdir $(OUT)/blender_one_lane -o sim $(BLENDER_SOURCES)
	$(OUT)/blender_one_lane/sim +seed=1 > $(OUT)/blender_one_lane.log
	grep '^PASS' $(OUT)/blender_one_lane.log

sram:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) $(BENCH_WAIVERS) --top-module tb_sram -Mdir $(OUT)/sram -o sim \
		$(ROOT)/tests/unit/tb_sram.sv
	$(OUT)/sram/sim > $(OUT)/sram.log
	grep '^PASS' $(OUT)/sram.log

# PIXEL PATH
# tb_mask_unit fixes LANES as a localparam, so it runs at the mask unit default of 2 only.
mask_unit:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) $(BENCH_WAIVERS) --top-module tb_mask_unit -Mdir $(OUT)/mask_unit -o sim \
		$(ROOT)/tests/unit/tb_mask_unit.sv
	$(OUT)/mask_unit/sim > $(OUT)/mask_unit.log
	grep '^BENCH PASS' $(OUT)/mask_unit.log

writeback:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) $(BENCH_WAIVERS) --top-module tb_writeback -Mdir $(OUT)/writeback -o sim \
		$(ROOT)/tests/unit/tb_writeback.sv
	$(OUT)/writeback/sim > $(OUT)/writeback.log
	grep '^BENCH PASS' $(OUT)/writeback.log

spi_regs:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) $(BENCH_WAIVERS) --top-module tb_spi_regs -Mdir $(OUT)/spi_regs -o sim \
		$(ROOT)/tests/unit/tb_spi_regs.sv
	$(OUT)/spi_regs/sim > $(OUT)/spi_regs.log
	grep '^BENCH PASS' $(OUT)/spi_regs.log

# FRONT END
sort_unit:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) $(BENCH_WAIVERS) --top-module tb_sort_unit -Mdir $(OUT)/sort_unit -o sim \
		$(ROOT)/tests/unit/tb_sort_unit.sv
	$(OUT)/sort_unit/sim > $(OUT)/sort_unit.log
	grep '^PASS tb_sort_unit:' $(OUT)/sort_unit.log

link_rx:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) $(BENCH_WAIVERS) --top-module tb_link_rx -Mdir $(OUT)/link_rx -o sim \
		$(ROOT)/tests/unit/tb_link_rx.sv
	$(OUT)/link_rx/sim > $(OUT)/link_rx.log
	grep '^PASS tb_link_rx:' $(OUT)/link_rx.log

# CHIP
# The kit pad models declare pad as inout, also on input pads.
chip_smoke:
	mkdir -p $(OUT)
	$(VERILATOR_RTL) -Wno-ASSIGNIN --top-module tb_chip_smoke -Mdir $(OUT)/chip_smoke -o sim \
		$(ROOT)/tests/unit/tb_chip_smoke.sv
	$(OUT)/chip_smoke/sim > $(OUT)/chip_smoke.log
	grep '^PASS tb_chip_smoke' $(OUT)/chip_smoke.log

# LINT
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
		$(ROOT)/tests/unit/kit.vlt -y $(ROOT)/rtl $(KIT_MODELS) \
		--top-module firebug_chip $(ROOT)/rtl/firebug_chip.sv
