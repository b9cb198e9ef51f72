{
  "top": "tsc",
  "files": [
    "rtl/tsc_sync.sv",
    "rtl/tsc_reset_sync.sv",
    "rtl/tsc_async_fifo.sv",
    "rtl/tsc_clock_gate.sv",
    "rtl/tsc_sram_256x32.sv",
    "rtl/tsc_sram_512x32.sv",
    "rtl/tsc_input.sv",
    "rtl/tsc_carry_save.sv",
    "rtl/tsc_tap_product.sv",
    "rtl/tsc_fir_lane.sv",
    "rtl/tsc_correction.sv",
    "rtl/tsc_derivative.sv",
    "rtl/tsc_correlator.sv",
    "rtl/tsc_lms.sv",
    "rtl/tsc_tap_fetch.sv",
    "rtl/tsc_passthrough.sv",
    "rtl/tsc_cfg_link.sv",
    "rtl/tsc_cfg_engine.sv",
    "rtl/tsc.sv"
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
      "tb/tsc_model.sv",
      "tb/tsc_tb.sv"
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
      "+test=bandwidth +step_frame=616 +settling_case=single_tone,low_tone_a,two_tones_a",
      "+test=bandwidth +step_frame=2189 +settling_case=twelve_tones,low_tone_b,two_tones_b,two_tones_c",
      "+test=meetings",
      "+test=limits",
      "+test=epoch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/tsc_model.sv",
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
