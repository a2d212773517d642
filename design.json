{
  "top": "warp_issue",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/register_sram.sv",
    "rtl/instruction_buffer.sv",
    "rtl/scoreboard.sv",
    "rtl/warp_scheduler.sv",
    "rtl/operand_collector.sv",
    "rtl/bank_arbiter.sv",
    "rtl/register_bank.sv",
    "rtl/writeback_input.sv",
    "rtl/alu_dispatch.sv",
    "rtl/lsu_dispatch.sv",
    "rtl/ring_station.sv",
    "rtl/event_counters.sv",
    "rtl/warp_issue.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "warp_issue_tb",
    "files": ["tb/warp_issue_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=dependent", "+test=dual", "+test=conflicts", "+test=latency", "+test=backpressure", "+test=starve", "+test=core_reset", "+test=ring", "+test=ring_reset", "+test=random +seed=7", "+test=select_order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/warp_issue_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc", "flow/constraints/shift.sdc"]},
  "goal": {"figure": "bench_warp_instructions_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
