{
  "top": "rau",
  "files": [
    "rtl/rau_pkg.sv",
    "rtl/rau_rf64x64.sv",
    "rtl/rau_rf128x64.sv",
    "rtl/rau_clock_gate.sv",
    "rtl/rau_sync.sv",
    "rtl/rau_reset_sync.sv",
    "rtl/rau_csr_port.sv",
    "rtl/rau_regs.sv",
    "rtl/rau_credit_counter.sv",
    "rtl/rau_free_list.sv",
    "rtl/rau_input.sv",
    "rtl/rau_window_entry.sv",
    "rtl/rau_window.sv",
    "rtl/rau_depart.sv",
    "rtl/rau_queues.sv",
    "rtl/rau_batcher.sv",
    "rtl/rau_batch_table.sv",
    "rtl/rau_executor_lane.sv",
    "rtl/rau_executor.sv",
    "rtl/rau_records.sv",
    "rtl/rau_walker.sv",
    "rtl/rau_return.sv",
    "rtl/rau_completion.sv",
    "rtl/rau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rau_tb",
    "files": [
      "tb/rau_tb_pkg.sv",
      "tb/rau_tb_if.sv",
      "tb/rau_tb_env.sv",
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scatter",
      "+test=opcodes",
      "+test=review",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=executor",
      "+test=executor +bank=write_first +seed=2",
      "+test=control",
      "+test=mixed",
      "+test=mixed +seed=2 +sm_id=11 +latency=48 +bank=write_first"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rau_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rau_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_ops_in_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
