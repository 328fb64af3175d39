{
  "top": "grouper",
  "files": [
    "rtl/grouper_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/bist_collar.sv",
    "rtl/bist_gate.sv",
    "rtl/bin_framer.sv",
    "rtl/clean_path.sv",
    "rtl/seed_table.sv",
    "rtl/update_path.sv",
    "rtl/weight_path.sv",
    "rtl/canceller.sv",
    "rtl/squarer.sv",
    "rtl/integrator.sv",
    "rtl/reg_file.sv",
    "rtl/ctl_frontend.sv",
    "rtl/ctl_core.sv",
    "rtl/bist_controller.sv",
    "rtl/tap_controller.sv",
    "rtl/grouper.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "prst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "grouper_tb",
    "files": ["tb/grouper_tb_pkg.sv", "tb/grouper_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=bist_fault",
      "+test=bist_clean",
      "+test=regs",
      "+test=stream",
      "+test=integrate",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_tap",
      "+test=reset_all"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/grouper_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "canceller"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/grouper/config.mk", "sdc": ["constraints/grouper/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
