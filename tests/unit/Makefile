# Run from the repository root: make -f tests/unit/Makefile
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
OUT := $(ROOT)/build/unit
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
VERILATOR := verilator --binary --timing -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 2 \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
BLENDER_SOURCES := $(ROOT)/tests/unit/tb_blender.sv $(ROOT)/rtl/blender.sv $(ROOT)/rtl/blend_lane.sv \
	$(ROOT)/rtl/bank_if.sv $(ROOT)/rtl/sram_256x48.sv \
	$(SRAM_MODEL)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all lane blender blender_one_lane

all: lane blender blender_one_lane

lane:
	mkdir -p $(OUT)
	$(VERILATOR) --top-module tb_blend_lane -Mdir $(OUT)/lane -o sim \
		$(ROOT)/tests/unit/tb_blend_lane.sv $(ROOT)/rtl/blend_lane.sv
	$(OUT)/lane/sim | tee $(OUT)/lane.log
	grep -q '^PASS' $(OUT)/lane.log

blender:
	mkdir -p $(OUT)
	$(VERILATOR) +define+FUNCTIONAL --top-module tb_blender -Mdir $(OUT)/blender -o sim $(BLENDER_SOURCES)
	$(OUT)/blender/sim +seed=1 | tee $(OUT)/blender.log
	grep -q '^PASS' $(OUT)/blender.log

blender_one_lane:
	mkdir -p $(OUT)
	$(VERILATOR) +define+FUNCTIONAL -GLANES=1 --top-module tb_blender -Mdir $(OUT)/blender_one_lane -o sim $(BLENDER_SOURCES)
	$(OUT)/blender_one_lane/sim +seed=1 | tee $(OUT)/blender_one_lane.log
	grep -q '^PASS' $(OUT)/blender_one_lane.log
