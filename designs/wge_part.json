{
  "top": "wge_part",
  "files": [
    "rtl/common/wge_clock_gate.v",
    "rtl/common/wge_check_arm.v",
    "rtl/common/wge_regfile_64x64.v",
    "rtl/common/wge_regfile_128x64.v",
    "rtl/part/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rata_wge_tb",
    "files": [
      "rtl/common/wge_reset_sync.v",
      "rtl/common/wge_sync2.v",
      "rtl/common/wge_ram_256x128.v",
      "rtl/common/wge_ram_64x28.v",
      "rtl/top/*.v",
      "tb/rata_wge_tb.sv"
    ],
    "instance": "dut.u_part0",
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
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wge_part/config.mk",
    "sdc": [
      "constraints/wge_part_func.sdc",
      "constraints/wge_part_shift.sdc"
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
