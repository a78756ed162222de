{
  "top": "vdp",
  "files": [
    "build/eco/src/rtl/vdp_pkg.sv",
    "build/eco/src/rtl/vdp_alu.sv",
    "build/eco/src/rtl/vdp_bs_fifo.sv",
    "build/eco/src/rtl/vdp_cavlc.sv",
    "build/eco/src/rtl/vdp_cavlc_coeff_token.sv",
    "build/eco/src/rtl/vdp_cavlc_expgolomb.sv",
    "build/eco/src/rtl/vdp_cavlc_leading_zeros.sv",
    "build/eco/src/rtl/vdp_cavlc_level.sv",
    "build/eco/src/rtl/vdp_cavlc_run_before.sv",
    "build/eco/src/rtl/vdp_cavlc_total_zeros.sv",
    "build/eco/src/rtl/vdp_cavlc_window.sv",
    "build/eco/src/rtl/vdp_clock_gate.sv",
    "build/eco/src/rtl/vdp_core.sv",
    "build/eco/src/rtl/vdp_interp.sv",
    "build/eco/src/rtl/vdp_packed_regs.sv",
    "build/eco/src/rtl/vdp_permute.sv",
    "build/eco/src/rtl/vdp_pixel_fifo.sv",
    "build/eco/src/rtl/vdp_ref_fill.sv",
    "build/eco/src/rtl/vdp_reg_bridge.sv",
    "build/eco/src/rtl/vdp_reset_sync.sv",
    "build/eco/src/rtl/vdp_scalar_regs.sv",
    "build/eco/src/rtl/vdp_sram_coef.sv",
    "build/eco/src/rtl/vdp_sram_imem.sv",
    "build/eco/src/rtl/vdp_sram_word.sv",
    "build/eco/src/rtl/vdp_sync.sv",
    "build/eco/src/rtl/vdp_xform.sv",
    "build/eco/src/rtl/vdp_xform_butterfly.sv",
    "build/eco/src/rtl/vdp_xform_dequant.sv",
    "build/eco/src/rtl/vdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.122,
      "target_ns": 1.122
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdp_tb",
    "files": [
      "build/eco/src/tb/vdp_tb_register_port.sv",
      "build/eco/src/tb/vdp_tb_stream_source.sv",
      "build/eco/src/tb/vdp_tb_fill_source.sv",
      "build/eco/src/tb/vdp_tb_pixel_sink.sv",
      "build/eco/src/tb/vdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=hazards +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=reset_cdc +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=program_load +cases=build/eco/src/tests/cases",
      "+test=stream_end +cases=build/eco/src/tests/cases",
      "+test=ring_wait +cases=build/eco/src/tests/cases",
      "+test=lanes +cases=build/eco/src/tests/cases",
      "+test=isa +cases=build/eco/src/tests/cases",
      "+test=syntax +cases=build/eco/src/tests/cases",
      "+test=reset_state +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/vdp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_luma_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
