{
  "top": "sf_bank_512",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_bank_512.sv",
    "rtl/sf_bank_512_issue.sv",
    "rtl/sf_bank_credit.sv",
    "rtl/sf_bank_update.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_local_queue.sv",
    "rtl/sf_plru_array.sv",
    "rtl/sf_request_queue.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_victim_buffer.sv",
    "rtl/sf_victim_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_tb",
    "files": [
      "rtl/sf_backinv_merge.sv",
      "rtl/sf_counters.sv",
      "rtl/sf_decision_merge.sv",
      "rtl/sf_event_counter.sv",
      "rtl/sf_input_stage.sv",
      "rtl/sf_register_port.sv",
      "rtl/sf_registers.sv",
      "rtl/sf_reorder_buffer.sv",
      "rtl/sf_reset_sync.sv",
      "rtl/sf_return_fifo.sv",
      "rtl/sf_revision.sv",
      "rtl/sf_round_robin.sv",
      "rtl/sf_router.sv",
      "rtl/sf_sync.sv",
      "rtl/sf_top_512.sv",
      "tb/sf_model_pkg.sv",
      "tb/sf_bench_pkg.sv",
      "tb/sf_fault_pkg.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=inflight_miss",
      "+test=live_victim,stale_wait,stale_presented",
      "+test=same_set",
      "+test=backinv_stall",
      "+test=core_reset,reg_core_reset",
      "+test=reg_reset +period_ns=0.994",
      "+test=errors",
      "+test=backpressure",
      "+test=halves",
      "+test=random +seed=1"
    ],
    "defines": {
      "SF_SETS": "512"
    }
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sf_bank_512/config.mk",
    "sdc": [
      "constraints/sf_bank_512_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
