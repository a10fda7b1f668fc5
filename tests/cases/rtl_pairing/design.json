{
  "top": "lce_cmp_match",
  "files": ["rtl/lce_pkg.sv", "rtl/lce_clock_gate.sv", "rtl/lce_cmp_match.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}]
}
