{
  "top": "redshank_ohp",
  "files": [
    "rtl/cdc_sync.v",
    "rtl/rst_sync.v",
    "rtl/clk_gate.v",
    "rtl/ig_level.v",
    "rtl/ig_sink.v",
    "rtl/ig_action.v",
    "rtl/eg_level.v",
    "rtl/eg_source.v",
    "rtl/pm_queue.v",
    "rtl/reg_access.v",
    "rtl/ohp_port.v",
    "rtl/clk_mux.v",
    "rtl/sink_ctx_ram.v",
    "rtl/src_ctx_ram.v",
    "rtl/bwd_tbl_ram.v",
    "rtl/pm_bank_ram.v",
    "rtl/reg_if.v",
    "rtl/reg_xing.v",
    "rtl/pm_slice.v",
    "rtl/alarm_summary.v",
    "rtl/redshank_ohp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "rx_clk_0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_3", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_4", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_5", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_6", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk_7", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_2", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_3", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_4", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_5", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_6", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tx_clk_7", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "reg_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "rx_rst_n_4", "active": "low", "sync": false},
    {"port": "rx_rst_n_5", "active": "low", "sync": false},
    {"port": "rx_rst_n_6", "active": "low", "sync": false},
    {"port": "rx_rst_n_7", "active": "low", "sync": false},
    {"port": "tx_rst_n_0", "active": "low", "sync": false},
    {"port": "tx_rst_n_1", "active": "low", "sync": false},
    {"port": "tx_rst_n_2", "active": "low", "sync": false},
    {"port": "tx_rst_n_3", "active": "low", "sync": false},
    {"port": "tx_rst_n_4", "active": "low", "sync": false},
    {"port": "tx_rst_n_5", "active": "low", "sync": false},
    {"port": "tx_rst_n_6", "active": "low", "sync": false},
    {"port": "tx_rst_n_7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "redshank_ohp_tb",
    "files": ["tb/ohp_ref_pkg.sv", "tb/ohp_bench_pkg.sv", "tb/redshank_ohp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rx_reset",
      "+test=tx_reset +bwt_window_ps=900",
      "+test=reg_reset",
      "+test=registers",
      "+test=context_loop",
      "+test=source_write",
      "+test=backward_collision",
      "+test=pm_burst",
      "+test=pm_second",
      "+test=pm_epoch",
      "+test=port_zero"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ohp_ref_pkg.sv",
  "macros": [
    "ohp_port",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/redshank_ohp/setup.tcl",
    "sdc": ["constraints/redshank_ohp.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
