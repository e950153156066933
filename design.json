{
  "top": "lichen_eq",
  "files": [
    "rtl/leq_pkg.sv",
    "rtl/leq_bfly.sv",
    "rtl/leq_bfly_booth.sv",
    "rtl/leq_bfly_coef.sv",
    "rtl/leq_bfly_dot.sv",
    "rtl/leq_ctl.sv",
    "rtl/leq_ctl_cross.sv",
    "rtl/leq_ctl_frame.sv",
    "rtl/leq_ctl_seq.sv",
    "rtl/leq_ctl_writer.sv",
    "rtl/leq_dmp.sv",
    "rtl/leq_dmp_cordic.sv",
    "rtl/leq_dmp_llr.sv",
    "rtl/leq_dmp_loop.sv",
    "rtl/leq_eng.sv",
    "rtl/leq_eng_angle.sv",
    "rtl/leq_eng_cadd.sv",
    "rtl/leq_eng_cmul.sv",
    "rtl/leq_eng_phasor.sv",
    "rtl/leq_eng_pilot.sv",
    "rtl/leq_eng_recip.sv",
    "rtl/leq_eng_regfile.sv",
    "rtl/leq_eng_seq.sv",
    "rtl/leq_fft.sv",
    "rtl/leq_fft_butterfly.sv",
    "rtl/leq_fft_delay.sv",
    "rtl/leq_fft_multiplier.sv",
    "rtl/leq_fft_ram_delay.sv",
    "rtl/leq_fft_twiddle.sv",
    "rtl/leq_icg.sv",
    "rtl/leq_reset_sync.sv",
    "rtl/leq_rf128x64.sv",
    "rtl/leq_rf32x46.sv",
    "rtl/leq_rf64x64.sv",
    "rtl/leq_ring.sv",
    "rtl/leq_sram64x256.sv",
    "rtl/leq_sync.sv",
    "rtl/lichen_eq.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lichen_eq_tb",
    "files": [
      "tb/lichen_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apsk16_config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets_min",
      "+test=underrun",
      "+test=overrun",
      "+test=jitter",
      "+test=align",
      "+test=missed_pilot",
      "+test=reset_sweep",
      "+test=phasor_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/leq/top.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lichen_eq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
