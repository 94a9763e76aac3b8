{
  "top": "whinchat_fbd",
  "files": [
    "rtl/fbd_sync.v",
    "rtl/fbd_reset_sync.v",
    "rtl/fbd_clock_gate.v",
    "rtl/fbd_sram.v",
    "rtl/fbd_ingress.v",
    "rtl/fbd_index.v",
    "rtl/fbd_classify.v",
    "rtl/fbd_table.v",
    "rtl/fbd_format.v",
    "rtl/fbd_regs.v",
    "rtl/fbd_cfg_port.v",
    "rtl/whinchat_fbd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "whinchat_fbd_tb",
    "files": ["tb/whinchat_fbd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=overflow",
      "+test=classify",
      "+test=seeds",
      "+test=drain",
      "+test=regs",
      "+test=rst_clk",
      "+test=rst_cfg",
      "+test=rst_both",
      "+test=mix",
      "+test=drift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fbd_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/whinchat_fbd_func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
