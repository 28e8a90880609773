{
  "top": "vienne_ere",
  "files": [
    "rtl/ere_pkg.sv",
    "rtl/ere_clock_gate.sv",
    "rtl/ere_sram_context.sv",
    "rtl/ere_sram_freeline.sv",
    "rtl/ere_sram_completion.sv",
    "rtl/ere_parser.sv",
    "rtl/ere_crc.sv",
    "rtl/ere_context.sv",
    "rtl/ere_freeline.sv",
    "rtl/ere_write.sv",
    "rtl/ere_completion.sv",
    "rtl/ere_credit.sv",
    "rtl/ere_registers.sv",
    "rtl/ere_bist.sv",
    "rtl/vienne_ere.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vienne_ere_tb",
    "files": [
      "tb/ere_fabric.sv",
      "tb/ere_ledger.sv",
      "tb/ere_reference.sv",
      "tb/vienne_ere_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=same_context",
      "+test=errors",
      "+test=credits_freeline",
      "+test=credits_completion",
      "+test=reset",
      "+test=registers",
      "+test=drops",
      "+test=random",
      "+test=bist_fault +memory_fault"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ere_reference.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
