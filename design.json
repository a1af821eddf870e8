{
  "top": "firebug_chip",
  "files": [
    "rtl/sync_bit.sv", "rtl/sync_reset.sv", "rtl/clock_gate.sv", "rtl/clock_mux.sv",
    "rtl/sram_256x64.sv", "rtl/sram_256x32.sv", "rtl/sram_256x48.sv",
    "rtl/link_rx.sv", "rtl/sort_unit.sv", "rtl/mask_unit.sv",
    "rtl/blend_lane.sv", "rtl/blender.sv", "rtl/bank_if.sv", "rtl/writeback.sv",
    "rtl/spi_regs.sv", "rtl/mbist.sv", "rtl/clock_reset.sv",
    "rtl/firebug_core.sv", "rtl/firebug_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "link_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "firebug_tb",
    "files": ["tb/firebug_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 21,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=errors",
      "+test=ready +seed=2",
      "+test=spi",
      "+test=spi_reset",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=drain_reset",
      "+test=bist",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2",
      "+test=random_3 +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/firebug_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
