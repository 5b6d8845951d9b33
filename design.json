{
  "top": "recovery_engine",
  "files": [
    "rtl/recovery_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_state.sv",
    "rtl/sram_bitmap.sv",
    "rtl/sram_event_queue.sv",
    "rtl/sram_action_queue.sv",
    "rtl/intake.sv",
    "rtl/timeout_scanner.sv",
    "rtl/recovery_qualifier.sv",
    "rtl/exchange_tracker.sv",
    "rtl/action_builder.sv",
    "rtl/register_port.sv",
    "rtl/verdict_output.sv",
    "rtl/recovery_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "recovery_engine_tb",
    "files": ["model/recovery_model.sv", "tb/recovery_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lanes",
      "+test=abort_race",
      "+test=timeouts",
      "+test=queues",
      "+test=recovery",
      "+test=window",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/recovery_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
