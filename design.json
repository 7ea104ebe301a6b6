{
  "top": "kvsched",
  "files": [
    "rtl/kvs_clock_gate.sv",
    "rtl/kvs_sram_64x64.sv",
    "rtl/kvs_hash.sv",
    "rtl/kvs_atomic.sv",
    "rtl/kvs_csr.sv",
    "rtl/kvs_ingress.sv",
    "rtl/kvs_bucket.sv",
    "rtl/kvs_link.sv",
    "rtl/kvs_station.sv",
    "rtl/kvs_select.sv",
    "rtl/kvs_issue.sv",
    "rtl/kvs_response.sv",
    "rtl/kvs_egress.sv",
    "rtl/kvsched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvsched_tb",
    "files": [
      "tb/kvs_bench_pkg.sv",
      "tb/kvs_reference.sv",
      "tb/kvs_engine.sv",
      "tb/kvs_tests.sv",
      "tb/kvsched_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=forward",
      "+test=review",
      "+test=issues",
      "+test=reset",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=config",
      "+test=entries",
      "+test=age"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kvs_reference.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerating Memcached on AWS Cloud FPGAs"
    ]
  }
}
