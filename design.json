{
  "top": "dser",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_32x46.sv",
    "rtl/field_length.sv",
    "rtl/ingress_aligner.sv",
    "rtl/decode_lane.sv",
    "rtl/field_decoder.sv",
    "rtl/descriptor_lookup.sv",
    "rtl/frame_stack.sv",
    "rtl/arena_writer.sv",
    "rtl/arena_drain.sv",
    "rtl/completion_queue.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_controller.sv",
    "rtl/dser.sv"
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
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dser_tb",
    "files": [
      "tb/dser_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nested",
      "+test=strings",
      "+test=errors",
      "+test=backpressure",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=mbist +sram_fault_sweep_ns=6000"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dser_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/mbist.sdc",
      "constraints/shift.sdc"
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
