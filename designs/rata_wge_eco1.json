{
  "top": "rata_wge",
  "files": [
    "build/eco1/src/rtl/common/*.v",
    "build/eco1/src/rtl/part/*.v",
    "build/eco1/src/rtl/top/*.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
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
      "build/eco1/src/tb/rata_wge_tb.sv"
    ],
    "inc": [
      "build/eco1/src/rtl"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=padded +cases=build/eco1/src/tests/cases",
      "+test=special +cases=build/eco1/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=short_packs +cases=build/eco1/src/tests/cases",
      "+test=empty +cases=build/eco1/src/tests/cases",
      "+test=desc_errors +cases=build/eco1/src/tests/cases",
      "+test=apb +cases=build/eco1/src/tests/cases",
      "+test=reset_core +cases=build/eco1/src/tests/cases",
      "+test=reset_apb +cases=build/eco1/src/tests/cases",
      "+test=reset_both +cases=build/eco1/src/tests/cases",
      "+test=stall_sweep +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/wge_model.py",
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
