{
  "top": "merge_join",
  "files": [
    "rtl/merge_join_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/stream_input.sv",
    "rtl/config_decoder.sv",
    "rtl/bank_scheduler.sv",
    "rtl/map_crossbar.sv",
    "rtl/map_bank.sv",
    "rtl/tail_store.sv",
    "rtl/head_window.sv",
    "rtl/merge_core.sv",
    "rtl/run_buffer.sv",
    "rtl/prefix_compare.sv",
    "rtl/pair_emitter.sv",
    "rtl/output_packer.sv",
    "rtl/exception_queue.sv",
    "rtl/mbist_controller.sv",
    "rtl/tap_controller.sv",
    "rtl/merge_join.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "merge_join_tb",
    "files": [
      "tb/mem_fault_pkg.sv",
      "tb/merge_join_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=virus",
      "+test=cases",
      "+test=latency",
      "+test=slow_mixes",
      "+test=drops",
      "+test=sweep +sweep_parts=32",
      "+test=random +seed=36 +disorder=4",
      "+test=random +seed=2 +seeds=12 +joins=6 +disorder=12",
      "+test=reset",
      "+test=mbist",
      "+test=transfer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/merge_join_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merge_join/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
