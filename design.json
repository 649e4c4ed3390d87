{
  "top": "melitaea_msc",
  "files": [
    "rtl/msc_sync.sv",
    "rtl/msc_reset_sync.sv",
    "rtl/msc_clock_gate.sv",
    "rtl/msc_sram_256x16.sv",
    "rtl/msc_sram_256x32.sv",
    "rtl/msc_sram_256x64.sv",
    "rtl/msc_carry_save.sv",
    "rtl/msc_link_in.sv",
    "rtl/msc_config.sv",
    "rtl/msc_segment.sv",
    "rtl/msc_window.sv",
    "rtl/msc_fit_lane.sv",
    "rtl/msc_rpc_fifo.sv",
    "rtl/msc_rpc.sv",
    "rtl/msc_selector.sv",
    "rtl/melitaea_msc.sv"
  ],
  "inc": [],
  "defines": ["FUNCTIONAL"],
  "clocks": [
    {"port": "clk", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "rpc_clk", "period_ns": 24.95, "target_ns": 24.95}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rpc_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "melitaea_msc_tb",
    "files": ["tb/melitaea_msc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing4",
      "+test=mixed",
      "+test=config",
      "+test=core_reset",
      "+test=rpc_reset",
      "+test=map_timing",
      "+test=overrun",
      "+test=run_enable",
      "+test=selector",
      "+test=test_mode_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/melitaea_msc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
