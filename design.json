{
  "top": "acq_chip",
  "files": [
    "rtl/acq_sync_bit.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_reset_ctrl.sv",
    "rtl/acq_pulse_sync.sv",
    "rtl/acq_handshake.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_stagger.sv",
    "rtl/acq_sram_1p_64x64.sv",
    "rtl/acq_sram_1p_256x32.sv",
    "rtl/acq_sram_2p_256x32.sv",
    "rtl/acq_adc_capture.sv",
    "rtl/acq_halfband.sv",
    "rtl/acq_input_fifo.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_autocorr_multiply.sv",
    "rtl/acq_autocorr.sv",
    "rtl/acq_derotator_sincos.sv",
    "rtl/acq_derotator_multiply.sv",
    "rtl/acq_derotator_jump.sv",
    "rtl/acq_derotator.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_xcorr_quant.sv",
    "rtl/acq_xcorr_history.sv",
    "rtl/acq_xcorr_multiply.sv",
    "rtl/acq_xcorr_products.sv",
    "rtl/acq_xcorr.sv",
    "rtl/acq_fft_booth.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_fft_lane.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_recip.sv",
    "rtl/acq_equalizer_mult.sv",
    "rtl/acq_equalizer_cmul.sv",
    "rtl/acq_equalizer_loop.sv",
    "rtl/acq_equalizer.sv",
    "rtl/acq_control_kind.sv",
    "rtl/acq_control_load.sv",
    "rtl/acq_control_replay.sv",
    "rtl/acq_control.sv",
    "rtl/acq_output_fifo.sv",
    "rtl/acq_host_port.sv",
    "rtl/acq_spi.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_core.sv",
    "rtl/acq_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_adc",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=residual",
      "+test=mixed",
      "+test=abort",
      "+test=settings",
      "+test=resets",
      "+test=reset_sweep",
      "+test=stop",
      "+test=drift",
      "+test=overflow",
      "+test=shift",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
