{
  "top": "rata_wge",
  "files": [
    "rtl/common/*.v",
    "rtl/part/*.v",
    "rtl/top/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rata_wge_tb",
    "files": [
      "tb/rata_wge_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=padded",
      "+test=special",
      "+test=backpressure +seed=1",
      "+test=short_packs",
      "+test=empty",
      "+test=desc_errors",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=stall_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wge_model.py",
  "macros": [
    "wge_part",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rata_wge/config.mk",
    "sdc": [
      "constraints/rata_wge_func.sdc",
      "constraints/rata_wge_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low Power and Fault Tolerant Encoding Methods for On-Chip Data Transfer, section 2.2.1"
    ]
  }
}
