{
  "top": "solent_prd",
  "files": [
    "rtl/solent_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/stream_ingress.sv",
    "rtl/hop_scheduler.sv",
    "rtl/group_combiner.sv",
    "rtl/pair_product.sv",
    "rtl/search_control.sv",
    "rtl/timing_lane.sv",
    "rtl/peak_stage.sv",
    "rtl/report_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/mbist.sv",
    "rtl/solent_prd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "solent_prd_tb",
    "files": ["tb/solent_prd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=ring +seed=3",
      "+test=resets +seed=5",
      "+test=backpressure +seed=7",
      "+test=sweep",
      "+test=peak",
      "+test=levels",
      "+test=occasions",
      "+test=scaling",
      "+test=errors",
      "+test=jobs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/solent_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/solent_prd_func.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
