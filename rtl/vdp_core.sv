module vdp_core
  import vdp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // control from the register port
  input  logic                start,
  input  logic [11:0]         start_pc,
  output logic                halted,
  output logic                error,

  // instruction memory, 64-bit words
  output logic                fetch_enable,
  output logic [8:0]          fetch_address,
  input  logic [63:0]         fetch_data,

  // data memory
  output logic                dmem_enable,
  output logic                dmem_write,
  output logic [7:0]          dmem_address,
  output logic [127:0]        dmem_write_data,
  input  logic [127:0]        dmem_read_data,

  // coefficient buffer read, issued in ID
  output logic                coef_read,
  output logic [5:0]          coef_read_address,
  input  logic [255:0]        coef_read_data,

  // reference ring read, issued in ID
  output logic [1:0]          ref_read,
  output logic [1:0][7:0]     ref_read_address,
  input  logic [1:0][127:0]   ref_read_data,
  input  logic [8:0]          ring_tail,
  input  logic [9:0]          ring_count,
  output logic                ring_free,
  output logic [8:0]          ring_free_words,

  // cavlc unit
  output logic                cavlc_id_valid,
  output logic [2:0]          cavlc_id_function,
  output logic [1:0]          cavlc_id_level_kind,
  output logic [4:0]          cavlc_id_bits,
  input  logic                cavlc_id_ready,
  output logic                cavlc_ex_valid,
  output logic [2:0]          cavlc_ex_function,
  output logic [1:0]          cavlc_ex_block_type,
  output logic [4:0]          cavlc_ex_nc,
  output logic [4:0]          cavlc_ex_field,
  output logic                cavlc_ex_coef_sel,
  input  logic [31:0]         cavlc_result,
  input  logic [6:0]          cavlc_window_bits,
  input  logic [31:0]         cavlc_bit_position,
  input  logic                bs_end,

  // permute result register, read by the transform and interpolator in MEM
  output logic [255:0]        permute_result,

  // transform unit
  output logic                xform_valid,
  output logic                xform_step,
  output logic [1:0]          xform_function,
  output logic                xform_dc,
  output logic [2:0]          xform_dc_element,
  output logic [2:0]          xform_dest,
  output logic [5:0]          xform_qp,
  input  logic                xform_write,
  input  logic [2:0]          xform_write_dest,
  input  logic [15:0]         xform_write_mask,
  input  logic [127:0]        xform_write_data,

  // interpolator
  output logic                interp_valid,
  output logic                interp_chroma,
  output logic                interp_first,
  output logic [2:0]          interp_dx,
  output logic [2:0]          interp_dy,
  output logic [1:0]          interp_group,
  output logic [2:0]          interp_dest,
  input  logic                interp_write,
  input  logic [2:0]          interp_write_dest,
  input  logic [15:0]         interp_write_mask,
  input  logic [127:0]        interp_write_data,

  // pixel output fifo, pushed in WB
  output logic                pixel_push,
  output logic [127:0]        pixel_push_data,
  input  logic [2:0]          pixel_free,
  input  logic [2:0]          pixel_level,

  // fetch request mailbox
  output logic [3:0][31:0]    mbox,
  output logic [15:0]         mbox_count,
  input  logic [15:0]         mbox_done
);
  assign halted = 1'b1;
  assign error = 1'b0;
  assign fetch_enable = 1'b0;
  assign fetch_address = '0;
  assign dmem_enable = 1'b0;
  assign dmem_write = 1'b0;
  assign dmem_address = '0;
  assign dmem_write_data = '0;
  assign coef_read = 1'b0;
  assign coef_read_address = '0;
  assign ref_read = '0;
  assign ref_read_address = '0;
  assign ring_free = 1'b0;
  assign ring_free_words = '0;
  assign cavlc_id_valid = 1'b0;
  assign cavlc_id_function = '0;
  assign cavlc_id_level_kind = '0;
  assign cavlc_id_bits = '0;
  assign cavlc_ex_valid = 1'b0;
  assign cavlc_ex_function = '0;
  assign cavlc_ex_block_type = '0;
  assign cavlc_ex_nc = '0;
  assign cavlc_ex_field = '0;
  assign cavlc_ex_coef_sel = 1'b0;
  assign permute_result = '0;
  assign xform_valid = 1'b0;
  assign xform_step = 1'b0;
  assign xform_function = '0;
  assign xform_dc = 1'b0;
  assign xform_dc_element = '0;
  assign xform_dest = '0;
  assign xform_qp = '0;
  assign interp_valid = 1'b0;
  assign interp_chroma = 1'b0;
  assign interp_first = 1'b0;
  assign interp_dx = '0;
  assign interp_dy = '0;
  assign interp_group = '0;
  assign interp_dest = '0;
  assign pixel_push = 1'b0;
  assign pixel_push_data = '0;
  assign mbox = '0;
  assign mbox_count = '0;
endmodule
