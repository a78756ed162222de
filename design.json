{
  "top": "vdp",
  "files": [
    "rtl/vdp_pkg.sv",
    "rtl/vdp_alu.sv",
    "rtl/vdp_bs_fifo.sv",
    "rtl/vdp_cavlc.sv",
    "rtl/vdp_cavlc_coeff_token.sv",
    "rtl/vdp_cavlc_expgolomb.sv",
    "rtl/vdp_cavlc_leading_zeros.sv",
    "rtl/vdp_cavlc_level.sv",
    "rtl/vdp_cavlc_run_before.sv",
    "rtl/vdp_cavlc_total_zeros.sv",
    "rtl/vdp_cavlc_window.sv",
    "rtl/vdp_clock_gate.sv",
    "rtl/vdp_core.sv",
    "rtl/vdp_interp.sv",
    "rtl/vdp_packed_regs.sv",
    "rtl/vdp_permute.sv",
    "rtl/vdp_pixel_fifo.sv",
    "rtl/vdp_ref_fill.sv",
    "rtl/vdp_reg_bridge.sv",
    "rtl/vdp_reset_sync.sv",
    "rtl/vdp_scalar_regs.sv",
    "rtl/vdp_sram_coef.sv",
    "rtl/vdp_sram_imem.sv",
    "rtl/vdp_sram_word.sv",
    "rtl/vdp_sync.sv",
    "rtl/vdp_xform.sv",
    "rtl/vdp_xform_butterfly.sv",
    "rtl/vdp_xform_dequant.sv",
    "rtl/vdp.sv"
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
      "tb/vdp_tb_register_port.sv",
      "tb/vdp_tb_stream_source.sv",
      "tb/vdp_tb_fill_source.sv",
      "tb/vdp_tb_pixel_sink.sv",
      "tb/vdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=resets",
      "+test=reset_cdc",
      "+test=backpressure",
      "+test=program_load",
      "+test=stream_end",
      "+test=ring_wait",
      "+test=lanes",
      "+test=isa"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vdp_model.py",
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
