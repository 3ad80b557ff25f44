{
  "top": "bpe_tile",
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
    "rtl/bpe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpe_tile_tb",
    "files": [
      "tb/models/ICGx2_ASAP7_75t_L.sv",
      "tb/bpe_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=matrix",
      "+test=softmax",
      "+test=layer_norm",
      "+test=mixed",
      "+test=specials",
      "+test=stalls",
      "+test=latency",
      "+test=reset",
      "+test=shift",
      "+test=stall_random",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bpe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpe_tile.tcl",
    "sdc": [
      "constraints/bpe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_latency",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}