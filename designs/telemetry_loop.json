{
  "top": "telemetry_loop",
  "files": [
    "rtl/common/telemetry_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/slice/*.sv",
    "rtl/formatter/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "telemetry_tb",
    "files": [
      "tb/model/slice_model_pkg.sv",
      "tb/model/*_pkg.sv",
      "tb/telemetry_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=apb_cross",
      "+test=loopback",
      "+test=evict_class",
      "+test=collectors",
      "+test=holdoff",
      "+test=random",
      "+test=apb_short_main_reset",
      "+test=apb_early_error",
      "+test=apb_read_across_main_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/slice_model_pkg.sv",
  "macros": [
    "aggregation_slice",
    "report_formatter",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/telemetry_loop/config.mk",
    "sdc": [
      "constraints/telemetry_loop.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reports_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA Implementation of an Adaptive Filter Robust to Impulsive Noise: Two Approaches"
    ]
  }
}
