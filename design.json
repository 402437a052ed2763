{
  "top": "capoeira_cr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/prefix_adder.sv",
    "rtl/cordic_rotation_stage.sv",
    "rtl/multiplier.sv",
    "rtl/derotator_lane.sv",
    "rtl/east_output.sv",
    "rtl/fft_prescale.sv",
    "rtl/fft_butterfly.sv",
    "rtl/spectrum_ram.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_engine.sv",
    "rtl/peak_search.sv",
    "rtl/phase_estimator.sv",
    "rtl/product_lane.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/sync_2ff.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_intake.sv",
    "rtl/sample_ram.sv",
    "rtl/sequencer.sv",
    "rtl/soft_intake.sv",
    "rtl/soft_ram.sv",
    "rtl/capoeira_cr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.658,
      "target_ns": 12.658
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capoeira_cr_tb",
    "files": [
      "tb/capoeira_cr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +case=errors",
      "+test=lengths",
      "+test=edges",
      "+test=zero_soft",
      "+test=zero_soft +test_mode=1",
      "+test=errors",
      "+test=straddle",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/capoeira_cr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/capoeira_cr.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
