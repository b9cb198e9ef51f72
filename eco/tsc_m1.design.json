{
  "top": "tsc",
  "files": [
    "build/tsc_m1/src/rtl/tsc_sync.sv",
    "build/tsc_m1/src/rtl/tsc_reset_sync.sv",
    "build/tsc_m1/src/rtl/tsc_async_fifo.sv",
    "build/tsc_m1/src/rtl/tsc_clock_gate.sv",
    "build/tsc_m1/src/rtl/tsc_sram_256x32.sv",
    "build/tsc_m1/src/rtl/tsc_sram_512x32.sv",
    "build/tsc_m1/src/rtl/tsc_input.sv",
    "build/tsc_m1/src/rtl/tsc_carry_save.sv",
    "build/tsc_m1/src/rtl/tsc_tap_product.sv",
    "build/tsc_m1/src/rtl/tsc_fir_lane.sv",
    "build/tsc_m1/src/rtl/tsc_correction.sv",
    "build/tsc_m1/src/rtl/tsc_derivative.sv",
    "build/tsc_m1/src/rtl/tsc_correlator.sv",
    "build/tsc_m1/src/rtl/tsc_lms.sv",
    "build/tsc_m1/src/rtl/tsc_tap_fetch.sv",
    "build/tsc_m1/src/rtl/tsc_passthrough.sv",
    "build/tsc_m1/src/rtl/tsc_cfg_link.sv",
    "build/tsc_m1/src/rtl/tsc_cfg_engine.sv",
    "build/tsc_m1/src/rtl/tsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.33,
      "target_ns": 13.33
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsc_tb",
    "files": [
      "build/tsc_m1/src/tb/tsc_model.sv",
      "build/tsc_m1/src/tb/tsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=gaps",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_memory",
      "+test=bandwidth +step_frame=616 +settling_case=both,low_tone_a,low_tone_b",
      "+test=meetings",
      "+test=limits",
      "+test=epoch",
      "+test=bw_hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/tsc_m1/src/tb/tsc_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
