{
  "top": "bpe_top",
  "files": [
    "build/bpe_top_eco/src/rtl/bpe_pkg.sv",
    "build/bpe_top_eco/src/rtl/bpe_clock_gate.sv",
    "build/bpe_top_eco/src/rtl/bpe_product_sum.sv",
    "build/bpe_top_eco/src/rtl/bpe_fp32_add.sv",
    "build/bpe_top_eco/src/rtl/bpe_lane.sv",
    "build/bpe_top_eco/src/rtl/bpe_fused_sum.sv",
    "build/bpe_top_eco/src/rtl/bpe_fp32_mul.sv",
    "build/bpe_top_eco/src/rtl/bpe_elementwise.sv",
    "build/bpe_top_eco/src/rtl/bpe_result_delay.sv",
    "build/bpe_top_eco/src/rtl/bpe_constant_unit.sv",
    "build/bpe_top_eco/src/rtl/bpe_tile.sv",
    "build/bpe_top_eco/src/rtl/bpe_clock_mux.sv",
    "build/bpe_top_eco/src/rtl/bpe_flow_control.sv",
    "build/bpe_top_eco/src/rtl/bpe_memories.sv",
    "build/bpe_top_eco/src/rtl/bpe_output_fifo.sv",
    "build/bpe_top_eco/src/rtl/bpe_output_stage.sv",
    "build/bpe_top_eco/src/rtl/bpe_register_file.sv",
    "build/bpe_top_eco/src/rtl/bpe_register_port.sv",
    "build/bpe_top_eco/src/rtl/bpe_reset_sync.sv",
    "build/bpe_top_eco/src/rtl/bpe_result_collect.sv",
    "build/bpe_top_eco/src/rtl/bpe_sequencer.sv",
    "build/bpe_top_eco/src/rtl/bpe_sram.sv",
    "build/bpe_top_eco/src/rtl/bpe_stream_slice.sv",
    "build/bpe_top_eco/src/rtl/bpe_sync.sv",
    "build/bpe_top_eco/src/rtl/bpe_top.sv"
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
    },
    {
      "port": "scan_clk",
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
    "top": "bpe_top_tb",
    "files": [
      "build/bpe_top_eco/src/tb/models/ICGx2_ASAP7_75t_L.sv",
      "build/bpe_top_eco/src/tb/models/AO22x2_ASAP7_75t_L.sv",
      "build/bpe_top_eco/src/tb/models/fakeram_256x64.sv",
      "build/bpe_top_eco/src/tb/models/fakeram7_256x32.sv",
      "build/bpe_top_eco/src/tb/bpe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bpe_top_eco/src/tests/cases/top"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/bpe_top_eco/src/tests/cases/top/\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=softmax",
      "+test=layer_norm",
      "+test=row_lengths",
      "+test=backpressure",
      "+test=loads",
      "+test=registers",
      "+test=resets",
      "+test=specials",
      "+test=review_cases",
      "+test=held_row_ends",
      "+test=core_reset_flag"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/bpe_top_eco/src/model/bpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "bpe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpe_top.tcl",
    "sdc": [
      "constraints/bpe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
