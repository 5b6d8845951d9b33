{
  "top": "recovery_engine",
  "files": [
    "build/eco4/src/rtl/recovery_pkg.sv",
    "build/eco4/src/rtl/clock_gate.sv",
    "build/eco4/src/rtl/reset_sync.sv",
    "build/eco4/src/rtl/sync_bit.sv",
    "build/eco4/src/rtl/sram_state.sv",
    "build/eco4/src/rtl/sram_bitmap.sv",
    "build/eco4/src/rtl/sram_event_queue.sv",
    "build/eco4/src/rtl/sram_action_queue.sv",
    "build/eco4/src/rtl/intake.sv",
    "build/eco4/src/rtl/timeout_scanner.sv",
    "build/eco4/src/rtl/recovery_qualifier.sv",
    "build/eco4/src/rtl/exchange_tracker.sv",
    "build/eco4/src/rtl/action_builder.sv",
    "build/eco4/src/rtl/register_port.sv",
    "build/eco4/src/rtl/verdict_output.sv",
    "build/eco4/src/rtl/recovery_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recovery_engine_tb",
    "files": [
      "build/eco4/src/model/recovery_model.sv",
      "build/eco4/src/tb/recovery_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco4/src/tests/cases",
      "build/eco4/src/tests/cases/eco2"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed +cases=build/eco4/src/tests/cases +eco2_cases=build/eco4/src/tests/cases/eco2",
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
  "model": "build/eco4/src/model/recovery_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
