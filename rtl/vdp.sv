module vdp
  import vdp_pkg::*;
(
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // bitstream
  input  logic         bs_valid,
  input  logic [31:0]  bs_data,
  output logic         bs_ready,

  // reference fill
  input  logic         rf_valid,
  input  logic [127:0] rf_data,
  output logic         rf_ready,

  // pixel output
  output logic         px_valid,
  output logic [127:0] px_data,
  input  logic         px_ready,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_reset;
  logic core_ports_enabled;
  logic reg_reset;
  logic reg_ports_enabled;
  logic core_reset_at_reg;
  logic reg_reset_at_core;

  vdp_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .ports_enabled (core_ports_enabled),
    .reset         (core_reset)
  );

  vdp_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .reset_n       (reg_rst_n),
    .scan_mode     (scan_mode),
    .ports_enabled (reg_ports_enabled),
    .reset         (reg_reset)
  );

  vdp_reset_sync u_core_reset_to_reg (
    .clk           (reg_clk),
    .reset_n       (rst_n),
    .scan_mode     (scan_mode),
    .ports_enabled (),
    .reset         (core_reset_at_reg)
  );

  vdp_reset_sync u_reg_reset_to_core (
    .clk           (clk),
    .reset_n       (reg_rst_n),
    .scan_mode     (scan_mode),
    .ports_enabled (),
    .reset         (reg_reset_at_core)
  );

  // instruction memory
  logic        fetch_enable;
  logic [8:0]  fetch_address;
  logic [63:0] fetch_data;
  logic        load_write;
  logic [8:0]  load_address;
  logic [63:0] load_data;
  logic [8:0]  imem_address;
  logic        imem_bank_q;
  logic [1:0][63:0] imem_read_data;

  assign imem_address = load_write ? load_address : fetch_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_imem
    vdp_sram_imem u_imem (
      .clk          (clk),
      .chip_enable  ((fetch_enable | load_write) & (imem_address[8] == 1'(bank))),
      .write_enable (load_write),
      .address      (imem_address[7:0]),
      .write_data   (load_data),
      .read_data    (imem_read_data[bank])
    );
  end

  always_ff @(posedge clk)
    if (fetch_enable)
      imem_bank_q <= fetch_address[8];

  assign fetch_data = imem_bank_q ? imem_read_data[1] : imem_read_data[0];

  // data memory
  logic         dmem_enable;
  logic         dmem_write;
  logic [7:0]   dmem_address;
  logic [127:0] dmem_write_data;
  logic [127:0] dmem_read_data;

  vdp_sram_word u_dmem (
    .clk          (clk),
    .chip_enable  (dmem_enable),
    .write_enable (dmem_write),
    .address      (dmem_address),
    .write_data   (dmem_write_data),
    .read_data    (dmem_read_data)
  );

  // coefficient buffer: transform reads in ID, cavlc flush writes in EX
  logic         coef_read;
  logic [5:0]   coef_read_address;
  logic         coef_write;
  logic [5:0]   coef_write_address;
  logic [255:0] coef_write_data;
  logic [255:0] coef_read_data;

  vdp_sram_coef u_coef (
    .clk          (clk),
    .chip_enable  (coef_read | coef_write),
    .write_enable (coef_write),
    .address      (coef_write ? coef_write_address : coef_read_address),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data)
  );

  // reference ring, even words in bank 0 and odd words in bank 1
  logic [1:0]   ref_read;
  logic [1:0][7:0] ref_read_address;
  logic [1:0]   ref_enable;
  logic [1:0]   ref_write;
  logic [1:0][7:0] ref_address;
  logic [127:0] ref_write_data;
  logic [1:0][127:0] ref_read_data;
  logic [8:0]   ring_tail;
  logic [9:0]   ring_count;
  logic         ring_free;
  logic [8:0]   ring_free_words;

  for (genvar bank = 0; bank < 2; bank++) begin : g_ref
    vdp_sram_word u_ref (
      .clk          (clk),
      .chip_enable  (ref_enable[bank]),
      .write_enable (ref_write[bank]),
      .address      (ref_address[bank]),
      .write_data   (ref_write_data),
      .read_data    (ref_read_data[bank])
    );
  end

  vdp_ref_fill u_ref_fill (
    .clk                (clk),
    .reset              (core_reset),
    .ports_enabled      (core_ports_enabled),
    .scan_en            (scan_en),
    .rf_valid           (rf_valid),
    .rf_data            (rf_data),
    .rf_ready           (rf_ready),
    .read_request       (ref_read),
    .read_address       (ref_read_address),
    .free               (ring_free),
    .free_words         (ring_free_words),
    .tail               (ring_tail),
    .count              (ring_count),
    .bank_enable        (ref_enable),
    .bank_write         (ref_write),
    .bank_address       (ref_address),
    .bank_write_data    (ref_write_data)
  );

  // cavlc unit and bitstream
  logic         bs_end;
  logic         cavlc_id_valid;
  logic [2:0]   cavlc_id_function;
  logic [1:0]   cavlc_id_level_kind;
  logic [4:0]   cavlc_id_bits;
  logic         cavlc_id_ready;
  logic         cavlc_ex_valid;
  logic [2:0]   cavlc_ex_function;
  logic [1:0]   cavlc_ex_block_type;
  logic [4:0]   cavlc_ex_nc;
  logic [4:0]   cavlc_ex_field;
  logic         cavlc_ex_coef_sel;
  logic [31:0]  cavlc_result;
  logic [6:0]   cavlc_window_bits;
  logic [31:0]  cavlc_bit_position;

  vdp_cavlc u_cavlc (
    .clk              (clk),
    .reset            (core_reset),
    .ports_enabled    (core_ports_enabled),
    .scan_en          (scan_en),
    .bs_valid         (bs_valid),
    .bs_data          (bs_data),
    .bs_ready         (bs_ready),
    .bs_end           (bs_end),
    .id_valid         (cavlc_id_valid),
    .id_function      (cavlc_id_function),
    .id_level_kind    (cavlc_id_level_kind),
    .id_bits          (cavlc_id_bits),
    .id_ready         (cavlc_id_ready),
    .ex_valid         (cavlc_ex_valid),
    .ex_function      (cavlc_ex_function),
    .ex_block_type    (cavlc_ex_block_type),
    .ex_nc            (cavlc_ex_nc),
    .ex_field         (cavlc_ex_field),
    .ex_coef_sel      (cavlc_ex_coef_sel),
    .result           (cavlc_result),
    .coef_write       (coef_write),
    .coef_address     (coef_write_address),
    .coef_data        (coef_write_data),
    .window_bits      (cavlc_window_bits),
    .bit_position     (cavlc_bit_position)
  );

  // transform and interpolator, fed from the permute result register
  logic [255:0] permute_result;
  logic         xform_valid;
  logic         xform_step;
  logic [1:0]   xform_function;
  logic         xform_dc;
  logic [2:0]   xform_dc_element;
  logic [2:0]   xform_dest;
  logic [5:0]   xform_qp;
  logic         xform_write;
  logic [2:0]   xform_write_dest;
  logic [15:0]  xform_write_mask;
  logic [127:0] xform_write_data;

  vdp_xform u_xform (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .in_valid     (xform_valid),
    .in_step      (xform_step),
    .in_function  (xform_function),
    .in_dc        (xform_dc),
    .in_dc_element(xform_dc_element),
    .in_dest      (xform_dest),
    .in_qp        (xform_qp),
    .in_data      (permute_result),
    .write        (xform_write),
    .write_dest   (xform_write_dest),
    .write_mask   (xform_write_mask),
    .write_data   (xform_write_data)
  );

  logic         interp_valid;
  logic         interp_chroma;
  logic         interp_first;
  logic [2:0]   interp_dx;
  logic [2:0]   interp_dy;
  logic [1:0]   interp_group;
  logic [2:0]   interp_dest;
  logic         interp_write;
  logic [2:0]   interp_write_dest;
  logic [15:0]  interp_write_mask;
  logic [127:0] interp_write_data;

  vdp_interp u_interp (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .in_valid     (interp_valid),
    .in_chroma    (interp_chroma),
    .in_first     (interp_first),
    .in_dx        (interp_dx),
    .in_dy        (interp_dy),
    .in_group     (interp_group),
    .in_dest      (interp_dest),
    .in_data      (permute_result),
    .write        (interp_write),
    .write_dest   (interp_write_dest),
    .write_mask   (interp_write_mask),
    .write_data   (interp_write_data)
  );

  // pixel output
  logic         pixel_push;
  logic [127:0] pixel_push_data;
  logic [2:0]   pixel_free;
  logic [2:0]   pixel_level;

  vdp_pixel_fifo u_pixel_fifo (
    .clk           (clk),
    .reset         (core_reset),
    .ports_enabled (core_ports_enabled),
    .scan_en       (scan_en),
    .push          (pixel_push),
    .push_data     (pixel_push_data),
    .free          (pixel_free),
    .level         (pixel_level),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_ready      (px_ready)
  );

  // register port bridge
  logic         start;
  logic [11:0]  start_pc;
  logic         halted;
  logic         error;
  logic [3:0][31:0] mbox;
  logic [15:0]  mbox_count;
  logic [15:0]  mbox_done;

  vdp_reg_bridge u_reg_bridge (
    .reg_clk            (reg_clk),
    .reg_reset          (reg_reset),
    .reg_ports_enabled  (reg_ports_enabled),
    .core_reset_at_reg  (core_reset_at_reg),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .clk                (clk),
    .core_reset         (core_reset),
    .reg_reset_at_core  (reg_reset_at_core),
    .scan_en            (scan_en),
    .load_write         (load_write),
    .load_address       (load_address),
    .load_data          (load_data),
    .start              (start),
    .start_pc           (start_pc),
    .halted             (halted),
    .error              (error),
    .bs_end             (bs_end),
    .mbox               (mbox),
    .mbox_count         (mbox_count),
    .mbox_done          (mbox_done)
  );

  // core pipeline
  vdp_core u_core (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .start               (start),
    .start_pc            (start_pc),
    .halted              (halted),
    .error               (error),
    .fetch_enable        (fetch_enable),
    .fetch_address       (fetch_address),
    .fetch_data          (fetch_data),
    .dmem_enable         (dmem_enable),
    .dmem_write          (dmem_write),
    .dmem_address        (dmem_address),
    .dmem_write_data     (dmem_write_data),
    .dmem_read_data      (dmem_read_data),
    .coef_read           (coef_read),
    .coef_read_address   (coef_read_address),
    .coef_read_data      (coef_read_data),
    .ref_read            (ref_read),
    .ref_read_address    (ref_read_address),
    .ref_read_data       (ref_read_data),
    .ring_tail           (ring_tail),
    .ring_count          (ring_count),
    .ring_free           (ring_free),
    .ring_free_words     (ring_free_words),
    .cavlc_id_valid      (cavlc_id_valid),
    .cavlc_id_function   (cavlc_id_function),
    .cavlc_id_level_kind (cavlc_id_level_kind),
    .cavlc_id_bits       (cavlc_id_bits),
    .cavlc_id_ready      (cavlc_id_ready),
    .cavlc_ex_valid      (cavlc_ex_valid),
    .cavlc_ex_function   (cavlc_ex_function),
    .cavlc_ex_block_type (cavlc_ex_block_type),
    .cavlc_ex_nc         (cavlc_ex_nc),
    .cavlc_ex_field      (cavlc_ex_field),
    .cavlc_ex_coef_sel   (cavlc_ex_coef_sel),
    .cavlc_result        (cavlc_result),
    .cavlc_window_bits   (cavlc_window_bits),
    .cavlc_bit_position  (cavlc_bit_position),
    .bs_end              (bs_end),
    .permute_result      (permute_result),
    .xform_valid         (xform_valid),
    .xform_step          (xform_step),
    .xform_function      (xform_function),
    .xform_dc            (xform_dc),
    .xform_dc_element    (xform_dc_element),
    .xform_dest          (xform_dest),
    .xform_qp            (xform_qp),
    .xform_write         (xform_write),
    .xform_write_dest    (xform_write_dest),
    .xform_write_mask    (xform_write_mask),
    .xform_write_data    (xform_write_data),
    .interp_valid        (interp_valid),
    .interp_chroma       (interp_chroma),
    .interp_first        (interp_first),
    .interp_dx           (interp_dx),
    .interp_dy           (interp_dy),
    .interp_group        (interp_group),
    .interp_dest         (interp_dest),
    .interp_write        (interp_write),
    .interp_write_dest   (interp_write_dest),
    .interp_write_mask   (interp_write_mask),
    .interp_write_data   (interp_write_data),
    .pixel_push          (pixel_push),
    .pixel_push_data     (pixel_push_data),
    .pixel_free          (pixel_free),
    .pixel_level         (pixel_level),
    .mbox                (mbox),
    .mbox_count          (mbox_count),
    .mbox_done           (mbox_done)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
