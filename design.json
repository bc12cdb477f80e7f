{
  "top": "mklu",
  "files": [
    "rtl/mklu_pkg.sv",
    "rtl/mklu_clock_gate.sv",
    "rtl/mklu_bucket_ram.sv",
    "rtl/mklu_regfile_ram.sv",
    "rtl/mklu_hash.sv",
    "rtl/mklu_lane_queue.sv",
    "rtl/mklu_lane.sv",
    "rtl/mklu_reorder_window.sv",
    "rtl/mklu_carry_update.sv",
    "rtl/mklu_bank.sv",
    "rtl/mklu_reorder_column.sv",
    "rtl/mklu_part.sv",
    "rtl/mklu_clock_mux.sv",
    "rtl/mklu_clock_divider.sv",
    "rtl/mklu_reset_sync.sv",
    "rtl/mklu_clock_reset.sv",
    "rtl/mklu_registers.sv",
    "rtl/mklu_control.sv",
    "rtl/mklu_unpack.sv",
    "rtl/mklu_offset_decode.sv",
    "rtl/mklu_scheduler.sv",
    "rtl/mklu_request_xbar.sv",
    "rtl/mklu_response_queue.sv",
    "rtl/mklu_response_xbar.sv",
    "rtl/mklu_reorder_buffer.sv",
    "rtl/mklu_result_packer.sv",
    "rtl/mklu_resolver.sv",
    "rtl/mklu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mklu_tb",
    "files": [
      "tb/mklu_tb_pkg.sv",
      "tb/mklu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=load_full",
      "+test=cancel",
      "+test=load_bucket",
      "+test=long_rows",
      "+test=contention",
      "+test=offsets",
      "+test=resets",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=latency",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mklu_model.py",
  "macros": [
    "mklu_part",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mklu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}