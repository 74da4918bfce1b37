{
  "top": "rau",
  "files": [
    "rtl/rau_pkg.sv",
    "rtl/rau_tables_pkg.sv",
    "rtl/rau_clock_gate.sv",
    "rtl/rau_reset_sync.sv",
    "rtl/rau_sram_256x128.sv",
    "rtl/rau_sram_256x256.sv",
    "rtl/rau_regfile_64x64.sv",
    "rtl/rau_fp_leading_zeros.sv",
    "rtl/rau_fp32_add.sv",
    "rtl/rau_fp32_mul.sv",
    "rtl/rau_fp32_max.sv",
    "rtl/rau_exp2.sv",
    "rtl/rau_log2.sv",
    "rtl/rau_e4m3_round.sv",
    "rtl/rau_bf16_divide.sv",
    "rtl/rau_dot_engine.sv",
    "rtl/rau_ring_fifo.sv",
    "rtl/rau_ring_link.sv",
    "rtl/rau_ring_pass.sv",
    "rtl/rau_ring_fill.sv",
    "rtl/rau_ring_port.sv",
    "rtl/rau_host_port.sv",
    "rtl/rau_scheduler.sv",
    "rtl/rau_softmax.sv",
    "rtl/rau_merge.sv",
    "rtl/rau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rau_tb",
    "files": [
      "model/rau_model_pkg.sv",
      "tb/rau_tb_pkg.sv",
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=masked",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=framing",
      "+test=numerics",
      "+test=wrap",
      "+test=passes",
      "+test=workload",
      "+test=starts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rau_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rau_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}