{
  "top": "aggregation_slice",
  "files": [
    "build/eco/src/rtl/common/telemetry_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/regfile_128x64.sv",
    "build/eco/src/rtl/slice/*.sv"
  ],
  "inc": [],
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
    "top": "slice_tb",
    "files": [
      "build/eco/src/tb/model/slice_model_pkg.sv",
      "build/eco/src/tb/slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=forwarding",
      "+test=adapt",
      "+test=evict",
      "+test=holdoff",
      "+test=silence",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rearm",
      "+test=rearm_random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/model/slice_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aggregation_slice/config.mk",
    "sdc": [
      "constraints/aggregation_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_event_latency_cycles",
    "claimed": 6
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of an Adaptive Filter Robust to Impulsive Noise: Two Approaches"
    ]
  }
}
