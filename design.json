{
  "top": "marsica_hx",
  "files": [
    "rtl/clock_gate.v",
    "rtl/root_clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_ctrl.v",
    "rtl/hit_bank.v",
    "rtl/cal_ram.v",
    "rtl/ahb_regs.v",
    "rtl/cdc_bridge.v",
    "rtl/link_writer.v",
    "rtl/road_gen.v",
    "rtl/read_sched.v",
    "rtl/cal_stage.v",
    "rtl/hit_xbar.v",
    "rtl/road_lane.v",
    "rtl/seg_merge.v",
    "rtl/marsica_hx.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.316, "target_ns": 8.316},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "marsica_hx_tb",
    "files": ["tb/marsica_hx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=virus", "+test=idle", "+test=latency", "+test=latency_full", "+test=bist",
                 "+test=reset_core,reset_hclk", "+test=review,backpressure", "+test=stall,timeout_edge",
                 "+test=ahb", "+test=dispatch_race", "+test=hold_cycle",
                 "+test=ahb_after_reset,history_expiry"]
  },
  "spec": "doc/interface.rst",
  "model": "model/marsica_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/marsica_hx_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_candidate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
