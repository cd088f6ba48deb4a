{
  "top": "tigress_ste",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_pipe.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/tile_ingress.sv",
    "rtl/tile_row_buffer.sv",
    "rtl/blend_lane.sv",
    "rtl/update_crossbar.sv",
    "rtl/bank_unit.sv",
    "rtl/block_sequencer.sv",
    "rtl/complex_multiplier.sv",
    "rtl/corr_twiddle_rom.sv",
    "rtl/corr_sdf_stage.sv",
    "rtl/fft_engine.sv",
    "rtl/corr_intake.sv",
    "rtl/corr_convert.sv",
    "rtl/corr_prescale.sv",
    "rtl/corr_normalize.sv",
    "rtl/corr_peak_fit.sv",
    "rtl/phase_correlator.sv",
    "rtl/position_solver.sv",
    "rtl/cfg_regs.sv",
    "rtl/tigress_ste.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.3793,
      "target_ns": 1.3793
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tigress_ste_tb",
    "files": [
      "tb/tigress_ste_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=refill_slow +seed=4",
      "+test=corner",
      "+test=overlap",
      "+test=correlate",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=2",
      "+test=reset_both +seed=2",
      "+test=regs",
      "+test=reset_sweep +crossing=command",
      "+test=reset_sweep +crossing=event"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tigress_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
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
    "figure": "tile_cycles_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
