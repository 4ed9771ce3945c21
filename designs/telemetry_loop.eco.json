{
  "top": "telemetry_loop",
  "files": [
    "build/eco/src/rtl/common/telemetry_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/synchronizer.sv",
    "build/eco/src/rtl/common/reset_synchronizer.sv",
    "build/eco/src/rtl/common/regfile_128x64.sv",
    "build/eco/src/rtl/common/regfile_64x64.sv",
    "build/eco/src/rtl/common/sram_64x256.sv",
    "build/eco/src/rtl/common/sram_64x28.sv",
    "build/eco/src/rtl/slice/*.sv",
    "build/eco/src/rtl/formatter/*.sv",
    "build/eco/src/rtl/top/*.sv"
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
      "build/eco/src/tb/model/slice_model_pkg.sv",
      "build/eco/src/tb/model/*_pkg.sv",
      "build/eco/src/tb/telemetry_tb.sv"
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
      "+test=rearm",
      "+test=random",
      "+test=apb_short_main_reset",
      "+test=apb_early_error",
      "+test=apb_read_across_main_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/model/slice_model_pkg.sv",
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
