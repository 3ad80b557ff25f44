{
  "top": "bpe_top",
  "files": [
    "rtl/bpe_pkg.sv",
    "rtl/bpe_clock_gate.sv",
    "rtl/bpe_product_sum.sv",
    "rtl/bpe_fp32_add.sv",
    "rtl/bpe_lane.sv",
    "rtl/bpe_fused_sum.sv",
    "rtl/bpe_fp32_mul.sv",
    "rtl/bpe_elementwise.sv",
    "rtl/bpe_result_delay.sv",
    "rtl/bpe_constant_unit.sv",
    "rtl/bpe_tile.sv",
    "rtl/bpe_clock_mux.sv",
    "rtl/bpe_flow_control.sv",
    "rtl/bpe_memories.sv",
    "rtl/bpe_output_fifo.sv",
    "rtl/bpe_output_stage.sv",
    "rtl/bpe_register_file.sv",
    "rtl/bpe_register_port.sv",
    "rtl/bpe_reset_sync.sv",
    "rtl/bpe_result_collect.sv",
    "rtl/bpe_sequencer.sv",
    "rtl/bpe_sram.sv",
    "rtl/bpe_stream_slice.sv",
    "rtl/bpe_sync.sv",
    "rtl/bpe_top.sv"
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
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/models/AO22x2_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "build/top_bench/tb/bpe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/top_bench/tests/cases/top"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/top_bench/tests/cases/top/\""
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
      "+test=added_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bpe_model.py",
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