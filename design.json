{
  "top": "lce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce_sync.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_ram_128x64.sv",
    "rtl/lce_line_buffer.sv",
    "rtl/lce_tracker.sv",
    "rtl/lce_ring_node.sv",
    "rtl/lce_regs.sv",
    "rtl/lce_line_count.sv",
    "rtl/lce_bist.sv",
    "rtl/lce_ingress.sv",
    "rtl/lce_egress.sv",
    "rtl/lce_cmp_match.sv",
    "rtl/lce_cmp_size.sv",
    "rtl/lce_packer.sv",
    "rtl/lce_dcp_parse.sv",
    "rtl/lce_dcp_rebuild.sv",
    "rtl/lce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "mclk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "rclk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lce_tb",
    "files": ["tb/lce_model_pkg.sv", "tb/lce_tb.sv", "models/fakeregfile_128x64.v"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=latency",
      "+test=codes",
      "+test=errors",
      "+test=mreset",
      "+test=rreset",
      "+test=ring",
      "+test=bist_traffic",
      "+test=march",
      "+test=march_fault +ram_fault=37",
      "+test=backpressure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lce_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lce_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
