{
  "top": "vcp",
  "files": [
    "rtl/vcp_pkg.sv",
    "rtl/vcp_clock_gate.sv",
    "rtl/vcp_reset_tree.sv",
    "rtl/vcp_bank_ram.sv",
    "rtl/vcp_queue_ram.sv",
    "rtl/vcp_core_port.sv",
    "rtl/vcp_queue.sv",
    "rtl/vcp_scoreboard.sv",
    "rtl/vcp_issue.sv",
    "rtl/vcp_regfile.sv",
    "rtl/vcp_operand.sv",
    "rtl/vcp_lane.sv",
    "rtl/vcp_writeback.sv",
    "rtl/vcp_axi.sv",
    "rtl/vcp_counters.sv",
    "rtl/vcp.sv"
  ],
  "inc": [],
  "defines": {},
  "clocks": [
    {"port": "clk", "period_ns": 0.9, "target_ns": 0.9},
    {"port": "axi_clk", "period_ns": 1.8, "target_ns": 1.8}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "vcp_tb",
    "files": [
      "models/fakeram7_64x256.sv",
      "models/fakeregfile_32x46.sv",
      "tb/vcp_ref.sv",
      "tb/vcp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arith +seed=2",
      "+test=banks +seed=3",
      "+test=loads +seed=4",
      "+test=backpressure +seed=5",
      "+test=credits +seed=6",
      "+test=stall +seed=7",
      "+test=axi +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_axi +seed=10",
      "+test=reset_both +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vcp_ref.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/vcp_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
