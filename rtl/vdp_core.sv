module vdp_core
  import vdp_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // control from the register port
  input  logic                start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]         start_pc,
  // verilator lint_on UNUSEDSIGNAL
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

  localparam int LUMA_SPAN = INTERP_LANES + 5;
  localparam int CHROMA_SPAN = INTERP_LANES + 1;
  localparam logic [3:0] LUMA_LAST = 4'(16 - LUMA_SPAN);
  localparam logic [3:0] CHROMA_LAST = 4'(16 - CHROMA_SPAN);

  // pipeline state used across stages
  logic         halted_q;
  logic         halting_q;
  logic         draining_q;
  logic         drain_error_q;
  logic         error_q;
  logic         redirect;
  logic [9:0]   redirect_pc;
  logic         issue;
  logic         issue_unless_branch;
  logic         id_stall;

  logic         ex_rd_write_q;
  logic         ex_late_q;
  logic         ex_load_q;
  logic         ex_store_q;
  logic         ex_pld_q;
  logic         ex_pst_q;
  logic         ex_branch_q;
  logic         ex_jump_q;
  logic         ex_vset_q;
  logic         ex_cavlc_q;
  logic         ex_cflush_q;
  logic         ex_pwrite_q;
  logic         ex_permute_q;
  logic         ex_pxout_q;
  logic         ex_xform_q;
  logic         ex_interp_q;
  logic         ex_halt_q;
  logic         ex_vset_ref_q;
  logic         ex_vset_coef_q;
  logic [4:0]   ex_rd_q;
  logic [2:0]   ex_pd_q;

  logic         mem_rd_write_q;
  logic         mem_load_q;
  logic         mem_cavlc_q;
  logic         mem_store_q;
  logic         mem_pwrite_q;
  logic         mem_pld_q;
  logic         mem_pxout_q;
  logic         mem_xform_q;
  logic         mem_interp_q;
  logic         mem_halt_q;
  logic [4:0]   mem_rd_q;
  logic [2:0]   mem_pd_q;
  logic [31:0]  mem_result_q;
  logic [31:0]  mem_value;
  logic [127:0] mem_packed;

  logic         wb_rd_write_q;
  logic         wb_pwrite_q;
  logic         wb_pxout_q;
  logic         wb_halt_q;
  logic         wb_error_q;
  logic [4:0]   wb_rd_q;
  logic [2:0]   wb_pd_q;
  logic [31:0]  wb_value_q;
  logic [127:0] wb_packed_q;

  logic [12:0]  ref_base_q;
  logic [12:0]  ref_stride_q;
  logic         coef_sel_q;
  logic [5:0]   qp_q;

  // fetch
  logic [9:0]   fetch_pc_q;
  logic         id_valid_q;
  logic [9:0]   id_pc_q;
  logic [2:0]   inst_select_q;
  logic [31:0]  hold_inst_q;
  logic         id_step_q;
  logic         id_leave;
  logic         fetching;
  logic [31:0]  inst;

  assign fetching = ~halted_q & ~halting_q;
  assign fetch_enable = fetching;
  assign fetch_address = fetch_pc_q[9:1];

  // the select is registered so that the instruction memory output is one gate from decode
  assign inst = ({32{inst_select_q[0]}} & fetch_data[31:0])
              | ({32{inst_select_q[1]}} & fetch_data[63:32])
              | ({32{inst_select_q[2]}} & hold_inst_q);

  // decode
  logic [6:0]   opcode;
  logic [2:0]   funct3;
  logic [6:0]   funct7;
  logic [4:0]   rd;
  logic [4:0]   rs1;
  logic [4:0]   rs2;
  logic [2:0]   pd;
  logic [2:0]   pa;
  logic [2:0]   pb;

  assign opcode = inst[6:0];
  assign funct3 = inst[14:12];
  assign funct7 = inst[31:25];
  assign rd = inst[11:7];
  assign rs1 = inst[19:15];
  assign rs2 = inst[24:20];
  assign pd = inst[9:7];
  assign pa = inst[17:15];
  assign pb = inst[22:20];

  logic is_lui;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic is_load;
  logic is_store;
  logic is_op_imm;
  logic is_op;
  logic is_fence;
  logic is_stop;
  logic is_cavlc;
  logic is_xform;
  logic is_interp;
  logic is_custom3;
  logic is_perm;
  logic is_rld;
  logic is_pld;
  logic is_pst;
  logic is_pxout;
  logic is_vset;
  logic is_vget;
  logic is_known;
  logic is_halt;
  logic is_xldc;
  logic shift_legal;

  assign shift_legal = (funct3 == 3'b001) ? (funct7 == 7'h00)
                     : (funct3 == 3'b101) ? ((funct7 == 7'h00) | (funct7 == 7'h20))
                     : 1'b1;

  assign is_lui = opcode == 7'b0110111;
  assign is_auipc = opcode == 7'b0010111;
  assign is_jal = opcode == 7'b1101111;
  assign is_jalr = (opcode == 7'b1100111) & (funct3 == 3'b000);
  assign is_branch = (opcode == 7'b1100011) & (funct3[2:1] != 2'b01);
  assign is_load = (opcode == 7'b0000011) & ~(funct3[1] & funct3[0]) & ~(funct3[2] & funct3[1]);
  assign is_store = (opcode == 7'b0100011) & ~funct3[2] & ~(funct3[1] & funct3[0]);
  assign is_op_imm = (opcode == 7'b0010011) & shift_legal;
  assign is_op = (opcode == 7'b0110011)
               & ((funct7 == 7'h00) | ((funct7 == 7'h20) & ((funct3 == 3'b000) | (funct3 == 3'b101))));
  assign is_fence = (opcode == 7'b0001111) & (funct3[2:1] == 2'b00);
  assign is_stop = (inst == 32'h0000_0073) | (inst == 32'h0010_0073);
  assign is_cavlc = opcode == OP_CAVLC;
  assign is_xform = (opcode == OP_XFORM) & ((funct3[2:1] == 2'b00) | (funct3 == 3'b010));
  assign is_interp = (opcode == OP_INTERP) & (funct3[2:1] == 2'b00);
  assign is_custom3 = opcode == OP_PERM;
  assign is_perm = is_custom3 & (funct3 == PM_PERM) & ~inst[31];
  assign is_rld = is_custom3 & (funct3 == PM_RLD);
  assign is_pld = is_custom3 & (funct3 == PM_PLD);
  assign is_pst = is_custom3 & (funct3 == PM_PST);
  assign is_pxout = is_custom3 & (funct3 == PM_PXOUT);
  assign is_vset = is_custom3 & (funct3 == PM_VSET);
  assign is_vget = is_custom3 & (funct3 == PM_VGET);
  assign is_xldc = is_xform & (funct3[1:0] == XF_LDC);

  assign is_known = is_lui | is_auipc | is_jal | is_jalr | is_branch | is_load | is_store
                  | is_op_imm | is_op | is_fence | is_stop | is_cavlc | is_xform | is_interp
                  | is_perm | is_rld | is_pld | is_pst | is_pxout | is_vset | is_vget;
  assign is_halt = is_stop | ~is_known;

  // operand use
  logic uses_rs1;
  logic uses_rs2;
  logic writes_rd;
  logic late_rd;
  logic uses_pa;
  logic uses_pb;
  logic xform_uses_pa;
  logic xform_uses_pb;
  logic packed_write;
  logic ring_read;
  logic loads_operands;
  logic uses_permute;

  assign uses_rs1 = is_jalr | is_branch | is_load | is_store | is_op_imm | is_op
                  | (is_cavlc & (funct3 == CV_CTOK)) | is_pld | is_pst | is_vset;
  assign uses_rs2 = is_branch | is_store | is_op;
  assign writes_rd = (is_lui | is_auipc | is_jal | is_jalr | is_load | is_op_imm | is_op | is_vget
                   | (is_cavlc & (funct3 != CV_CFLUSH))) & (rd != 5'd0);
  assign late_rd = is_load | is_cavlc;
  assign uses_pa = is_perm | is_pxout;
  assign uses_pb = (is_perm & (inst[30:29] != 2'b00)) | is_pst;
  assign xform_uses_pa = is_xform & (funct3[1:0] == XF_REC);
  assign xform_uses_pb = xform_uses_pa & inst[26];
  assign packed_write = is_perm | is_rld | is_pld;
  assign ring_read = is_rld | is_interp;
  assign loads_operands = uses_pa | uses_pb | (is_xform & id_step_q);
  assign uses_permute = is_perm | is_rld | is_pxout | is_xform | is_interp;

  // immediates and jump target
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_u;
  logic [11:2] imm_b;
  logic [11:2] imm_j;
  logic [31:0] imm;
  logic [9:0]  id_target;

  assign imm_i = {{20{inst[31]}}, inst[31:20]};
  assign imm_s = {{20{inst[31]}}, inst[31:25], inst[11:7]};
  assign imm_u = {inst[31:12], 12'b0};
  assign imm_b = {inst[7], inst[30:25], inst[11:9]};
  assign imm_j = {inst[20], inst[30:22]};
  assign imm = (is_lui | is_auipc) ? imm_u : (is_store | is_pst) ? imm_s : imm_i;
  assign id_target = id_pc_q + (is_jal ? imm_j[11:2] : imm_b[11:2]);

  // alu function
  logic       alu_register;
  logic       alu_alternate;
  logic [8:0] alu_select;

  assign alu_register = is_op | is_op_imm;
  assign alu_alternate = funct7[5] & (is_op | (funct3 == 3'b101));

  always_comb begin
    alu_select = 9'd0;
    if (~alu_register)
      alu_select[0] = 1'b1;
    else
      case (funct3)
        3'b000: begin
          alu_select[0] = ~(alu_alternate & is_op);
          alu_select[1] = alu_alternate & is_op;
        end
        3'b001:  alu_select[2] = 1'b1;
        3'b010:  alu_select[3] = 1'b1;
        3'b011:  alu_select[4] = 1'b1;
        3'b100:  alu_select[5] = 1'b1;
        3'b101:  alu_select[6] = 1'b1;
        3'b110:  alu_select[7] = 1'b1;
        default: alu_select[8] = 1'b1;
      endcase
  end

  // scalar registers
  logic [31:0] rf_a;
  logic [31:0] rf_b;

  vdp_scalar_regs u_scalar_regs (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_index_a (rs1),
    .read_index_b (rs2),
    .read_data_a  (rf_a),
    .read_data_b  (rf_b),
    .write        (wb_rd_write_q),
    .write_index  (wb_rd_q),
    .write_data   (wb_value_q)
  );

  // scalar operand select
  logic        rs1_ex;
  logic        rs2_ex;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;
  logic [31:0] operand_a_next;

  assign rs1_ex = ex_rd_write_q & (ex_rd_q == rs1);
  assign rs2_ex = ex_rd_write_q & (ex_rd_q == rs2);

  assign rs1_value = (mem_rd_write_q & (mem_rd_q == rs1)) ? mem_value
                   : (wb_rd_write_q & (wb_rd_q == rs1))   ? wb_value_q
                   : rf_a;
  assign rs2_value = (mem_rd_write_q & (mem_rd_q == rs2)) ? mem_value
                   : (wb_rd_write_q & (wb_rd_q == rs2))   ? wb_value_q
                   : rf_b;

  assign operand_a_next = is_auipc ? {20'b0, id_pc_q, 2'b00} : is_lui ? 32'b0 : rs1_value;

  // packed registers
  logic         packed_write_enable;
  logic [2:0]   packed_write_index;
  logic [15:0]  packed_write_mask;
  logic [127:0] packed_write_data;
  logic [127:0] prf_a;
  logic [127:0] prf_b;

  assign packed_write_enable = wb_pwrite_q | xform_write | interp_write;
  assign packed_write_index = ({3{wb_pwrite_q}} & wb_pd_q)
                            | ({3{xform_write}} & xform_write_dest)
                            | ({3{interp_write}} & interp_write_dest);
  assign packed_write_mask = {16{wb_pwrite_q}}
                           | ({16{xform_write}} & xform_write_mask)
                           | ({16{interp_write}} & interp_write_mask);
  assign packed_write_data = ({128{wb_pwrite_q}} & wb_packed_q)
                           | ({128{xform_write}} & xform_write_data)
                           | ({128{interp_write}} & interp_write_data);

  vdp_packed_regs u_packed_regs (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_index_a (pa),
    .read_index_b (pb),
    .read_data_a  (prf_a),
    .read_data_b  (prf_b),
    .write        (packed_write_enable),
    .write_index  (packed_write_index),
    .write_mask   (packed_write_mask),
    .write_data   (packed_write_data)
  );

  // packed operand select
  logic         pa_mem;
  logic         pb_mem;
  logic         pa_ex;
  logic         pb_ex;
  logic [127:0] packed_a_next;
  logic [127:0] packed_b_next;

  assign pa_mem = mem_pwrite_q & (mem_pd_q == pa);
  assign pb_mem = mem_pwrite_q & (mem_pd_q == pb);
  assign pa_ex = ex_pwrite_q & ~ex_pld_q & (ex_pd_q == pa);
  assign pb_ex = ex_pwrite_q & ~ex_pld_q & (ex_pd_q == pb);

  assign packed_a_next = pa_mem ? mem_packed : prf_a;
  assign packed_b_next = pb_mem ? mem_packed : prf_b;

  // ring address
  // the offset arrives late from the instruction memory, so each sum is formed for both
  // carries out of the byte offset and that carry only selects
  logic [12:0]  ring_offset;
  logic [8:0]   offset_words;
  logic [10:0]  offset_wide;
  logic [4:0]   ring_low;
  logic         ring_carry;
  logic [3:0]   ring_byte;
  logic [8:0]   base_word_1;
  logic [8:0]   base_word_2;
  logic [8:0]   word_0;
  logic [8:0]   word_1;
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]   word_2;
  // verilator lint_on UNUSEDSIGNAL
  logic [8:0]   ring_word;
  logic [8:1]   ring_word_next;
  logic         ring_odd;
  logic         ring_second;

  assign ring_offset = inst[5] ? {inst[31], inst[31:20]} : {{3{inst[31]}}, inst[31:22]};
  assign offset_words = ring_offset[12:4];
  assign offset_wide = {{2{ring_offset[12]}}, ring_offset[12:4]};

  assign ring_low = {1'b0, ref_base_q[3:0]} + {1'b0, ring_offset[3:0]};
  assign ring_carry = ring_low[4];
  assign ring_byte = ring_low[3:0];

  assign base_word_1 = ref_base_q[12:4] + 9'd1;
  assign base_word_2 = ref_base_q[12:4] + 9'd2;
  assign word_0 = ref_base_q[12:4] + offset_words;
  assign word_1 = base_word_1 + offset_words;
  assign word_2 = base_word_2 + offset_words;
  assign ring_word = ring_carry ? word_1 : word_0;
  assign ring_word_next = ring_carry ? word_2[8:1] : word_1[8:1];
  assign ring_odd = ring_word[0];

  assign ring_second = inst[5]  ? (ring_byte != 4'd0)
                     : inst[12] ? (ring_byte > CHROMA_LAST)
                     : (ring_byte > LUMA_LAST);

  // ring fill check
  // a word is filled when its distance from the tail, modulo 512, is below the count. the
  // distance is never formed: its unwrapped sum picks one of three cases (below zero, in
  // range, past 511) and the sign of distance minus count, moved by 512 when wrapped, answers
  logic [8:0]   tail_distance;
  logic [10:0]  tail_margin;
  logic [10:0]  tail_margin_1;
  logic [10:0]  tail_margin_2;
  // verilator lint_off UNUSEDSIGNAL
  logic [10:0]  distance_0;
  logic [10:0]  distance_1;
  logic [10:0]  margin_0;
  logic [10:0]  margin_1;
  logic [10:0]  margin_2;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]   distance_top;
  logic [1:0]   first_top;
  logic [1:0]   second_top;
  logic         ring_below;
  logic         ring_above;
  logic         ring_first_filled;
  logic         ring_second_filled;
  logic         ring_filled;

  assign tail_distance = ref_base_q[12:4] - ring_tail;
  assign tail_margin = {2'b00, tail_distance} - {1'b0, ring_count};
  assign tail_margin_1 = tail_margin + 11'd1;
  assign tail_margin_2 = tail_margin + 11'd2;

  assign distance_0 = {2'b00, tail_distance} + offset_wide;
  assign distance_1 = {2'b00, tail_distance} + offset_wide + 11'd1;
  assign margin_0 = tail_margin + offset_wide;
  assign margin_1 = tail_margin_1 + offset_wide;
  assign margin_2 = tail_margin_2 + offset_wide;

  assign distance_top = ring_carry ? distance_1[10:9] : distance_0[10:9];
  assign first_top = ring_carry ? margin_1[10:9] : margin_0[10:9];
  assign second_top = ring_carry ? margin_2[10:9] : margin_1[10:9];
  assign ring_below = distance_top[1];
  assign ring_above = distance_top == 2'b01;

  assign ring_first_filled = ring_below ? (first_top == 2'b10)
                           : ring_above ? (first_top != 2'b01)
                           : first_top[1];
  assign ring_second_filled = ring_count[9]
                            | (ring_below ? (second_top == 2'b10)
                               : ring_above ? (second_top != 2'b01)
                               : second_top[1]);
  assign ring_filled = ring_second ? ring_second_filled : ring_first_filled;

  // transform and interpolator writes, slot k is k cycles ahead
  logic [8:1]      slot_busy_q;
  logic [8:1][2:0] slot_dest_q;
  logic [7:0]      unit_pending_1;
  logic [7:0]      unit_pending_2;
  logic [7:0]      unit_pending_3;

  always_comb
    for (int p = 0; p < 8; p++) begin
      unit_pending_1[p] = 1'b0;
      unit_pending_2[p] = 1'b0;
      unit_pending_3[p] = 1'b0;
      for (int k = 1; k <= 8; k++) begin
        if (slot_busy_q[k] & (slot_dest_q[k] == 3'(p))) begin
          unit_pending_1[p] = 1'b1;
          if (k >= 2)
            unit_pending_2[p] = 1'b1;
          if (k >= 3)
            unit_pending_3[p] = 1'b1;
        end
      end
    end

  // stall conditions
  logic [2:0] pixel_in_flight;
  logic       pixel_room;
  logic       stall_store;
  logic       stall_scalar;
  logic       stall_packed;
  logic       stall_overwrite;
  logic       stall_port;
  logic       stall_xform;
  logic       stall_ring;
  logic       stall_pixel;
  logic       stall_cavlc;
  logic       ring_go;
  logic       coef_go;

  assign pixel_in_flight = 3'(ex_pxout_q) + 3'(mem_pxout_q) + 3'(wb_pxout_q);
  assign pixel_room = pixel_free > pixel_in_flight;

  assign stall_store = ex_store_q;
  assign stall_scalar = ex_late_q & ((uses_rs1 & (ex_rd_q == rs1)) | (uses_rs2 & (ex_rd_q == rs2)));
  assign stall_packed = (uses_pa & (unit_pending_1[pa] | (ex_pld_q & (ex_pd_q == pa))))
                      | (uses_pb & (unit_pending_1[pb] | (ex_pld_q & (ex_pd_q == pb))));
  assign stall_overwrite = packed_write & unit_pending_3[pd];
  assign stall_port = (packed_write & slot_busy_q[3]) | (is_interp & slot_busy_q[7])
                    | (is_xform & slot_busy_q[8]);
  assign stall_xform = is_xform & (ex_cflush_q | ex_vset_coef_q
                                   | (xform_uses_pa & unit_pending_2[pa])
                                   | (xform_uses_pb & unit_pending_2[pb]));
  assign stall_ring = ring_read & (ex_vset_ref_q | ~ring_filled);
  assign stall_pixel = is_pxout & ~pixel_room;
  assign stall_cavlc = is_cavlc & ~cavlc_id_ready;

  assign id_stall = ~id_step_q & (stall_store | stall_scalar | stall_packed | stall_overwrite
                                  | stall_port | stall_xform | stall_ring | stall_pixel | stall_cavlc);
  assign issue_unless_branch = id_valid_q & ~id_stall;
  assign issue = issue_unless_branch & ~redirect;
  assign id_leave = issue & ~(is_xform & ~id_step_q);

  // memory reads from ID
  // a taken branch in EX does not cancel them, because a read changes no state
  assign ring_go = id_valid_q & ~id_step_q & ring_read
                 & ~(stall_store | stall_overwrite | stall_port | stall_ring);
  assign coef_go = id_valid_q & ~id_step_q & is_xform & ~(stall_store | stall_port | stall_xform);

  assign ref_read[0] = ring_go & (~ring_odd | ring_second);
  assign ref_read[1] = ring_go & (ring_odd | ring_second);
  assign ref_read_address[1] = ring_word[8:1];
  assign ref_read_address[0] = ring_odd ? ring_word_next : ring_word[8:1];

  assign coef_read = coef_go;
  assign coef_read_address = {coef_sel_q, inst[31:27]};

  assign cavlc_id_valid = id_valid_q & is_cavlc & ~(stall_store | stall_scalar) & ~redirect;
  assign cavlc_id_function = funct3;
  assign cavlc_id_level_kind = 2'b00;
  assign cavlc_id_bits = inst[24:20];

  // fetch and ID sequencing
  always_ff @(posedge clk)
    if (reset) begin
      halted_q <= 1'b1;
      halting_q <= 1'b0;
      draining_q <= 1'b0;
      error_q <= 1'b0;
      id_valid_q <= 1'b0;
      id_step_q <= 1'b0;
    end else if (halted_q) begin
      id_valid_q <= 1'b0;
      id_step_q <= 1'b0;
      if (start) begin
        halted_q <= 1'b0;
        error_q <= 1'b0;
      end
    end else begin
      // the halt waits for the transform and interpolator writes of older instructions
      if (wb_halt_q | draining_q) begin
        if (slot_busy_q == '0) begin
          halted_q <= 1'b1;
          halting_q <= 1'b0;
          draining_q <= 1'b0;
          error_q <= wb_halt_q ? wb_error_q : drain_error_q;
        end else begin
          draining_q <= 1'b1;
        end
      end else if (issue & is_halt) begin
        halting_q <= 1'b1;
      end

      if (redirect) begin
        id_valid_q <= 1'b0;
        id_step_q <= 1'b0;
      end else if (~id_valid_q | id_leave) begin
        id_valid_q <= fetching & ~(issue & is_halt);
        id_step_q <= 1'b0;
      end else begin
        id_step_q <= id_step_q | issue;
      end
    end

  always_ff @(posedge clk)
    if (wb_halt_q)
      drain_error_q <= wb_error_q;

  always_ff @(posedge clk)
    if (halted_q) begin
      if (start)
        fetch_pc_q <= start_pc[11:2];
    end else if (redirect) begin
      fetch_pc_q <= redirect_pc;
    end else if (~id_valid_q | id_leave) begin
      if (fetching)
        fetch_pc_q <= fetch_pc_q + 10'd1;
    end

  always_ff @(posedge clk)
    if (~id_valid_q | id_leave)
      id_pc_q <= fetch_pc_q;

  logic hold_next;
  logic half_next;

  assign hold_next = ~halted_q & ~redirect & id_valid_q & ~id_leave;
  assign half_next = (~id_valid_q | id_leave) ? fetch_pc_q[0] : id_pc_q[0];

  always_ff @(posedge clk)
    inst_select_q <= {hold_next, ~hold_next & half_next, ~hold_next & ~half_next};

  always_ff @(posedge clk)
    if (~inst_select_q[2])
      hold_inst_q <= inst;

  // ID to EX, class bits
  logic ex_unit_write_ref;
  logic ex_unit_write_coef;

  assign ex_unit_write_ref = is_vset & (inst[31:22] == 10'd0);
  assign ex_unit_write_coef = is_vset & (inst[31:20] == UR_COEF_SEL);

  always_ff @(posedge clk)
    if (reset) begin
      ex_rd_write_q <= 1'b0;
      ex_late_q <= 1'b0;
      ex_load_q <= 1'b0;
      ex_store_q <= 1'b0;
      ex_pld_q <= 1'b0;
      ex_pst_q <= 1'b0;
      ex_branch_q <= 1'b0;
      ex_jump_q <= 1'b0;
      ex_vset_q <= 1'b0;
      ex_cavlc_q <= 1'b0;
      ex_cflush_q <= 1'b0;
      ex_pwrite_q <= 1'b0;
      ex_permute_q <= 1'b0;
      ex_pxout_q <= 1'b0;
      ex_xform_q <= 1'b0;
      ex_interp_q <= 1'b0;
      ex_halt_q <= 1'b0;
      ex_vset_ref_q <= 1'b0;
      ex_vset_coef_q <= 1'b0;
    end else begin
      ex_rd_write_q <= issue & writes_rd;
      ex_late_q <= issue & writes_rd & late_rd;
      ex_load_q <= issue & is_load;
      ex_store_q <= issue & is_store;
      ex_pld_q <= issue & is_pld;
      ex_pst_q <= issue & is_pst;
      ex_branch_q <= issue & is_branch;
      ex_jump_q <= issue & (is_jal | is_jalr);
      ex_vset_q <= issue & is_vset;
      ex_cavlc_q <= issue & is_cavlc;
      ex_cflush_q <= issue & is_cavlc & (funct3 == CV_CFLUSH);
      ex_pwrite_q <= issue & packed_write;
      ex_permute_q <= issue & uses_permute;
      ex_pxout_q <= issue & is_pxout;
      ex_xform_q <= issue & is_xform;
      ex_interp_q <= issue & is_interp;
      ex_halt_q <= issue & is_halt;
      ex_vset_ref_q <= issue & ex_unit_write_ref;
      ex_vset_coef_q <= issue & ex_unit_write_coef;
    end

  // ID to EX, fields
  logic         ex_error_q;
  logic         ex_jalr_q;
  logic [2:0]   ex_funct3_q;
  logic [8:0]   ex_alu_select_q;
  logic         ex_alu_arithmetic_q;
  logic [1:0]   ex_result_select_q;
  logic         ex_unit_valid_q;
  logic [3:0]   ex_unit_index_q;
  logic [1:0]   ex_block_type_q;
  logic [4:0]   ex_field_q;
  logic         ex_xform_step_q;
  logic         ex_dc_q;
  logic [2:0]   ex_dc_element_q;
  logic         ex_interp_first_q;
  logic [2:0]   ex_interp_dx_q;
  logic [2:0]   ex_interp_dy_q;
  logic [1:0]   ex_interp_group_q;
  logic         forward_a_q;
  logic         forward_b_q;
  logic [2:0]   b_select_q;
  logic [9:0]   link_q;
  logic [9:0]   target_q;
  logic [1:0]   low_select_q;
  logic [4:0]   high_select_q;
  logic [5:0]   function_select_q;
  logic [3:0]   shift_q;
  logic [1:0]   low_select_next;
  logic [4:0]   high_select_next;
  logic [5:0]   function_select_next;
  logic         forward_b_next;

  assign forward_b_next = rs2_ex & ~ex_late_q;

  always_comb begin
    if (ring_read) begin
      low_select_next = 2'b00;
      high_select_next = ring_odd ? 5'b00100 : 5'b01000;
    end else if (is_xform & ~id_step_q) begin
      low_select_next = 2'b00;
      high_select_next = 5'b10000;
    end else begin
      low_select_next = pa_ex ? 2'b10 : 2'b01;
      high_select_next = pb_ex ? 5'b00010 : 5'b00001;
    end

    if (is_perm)
      case (inst[30:29])
        2'd0:    function_select_next = 6'b000001;
        2'd1:    function_select_next = inst[25] ? 6'b000100 : 6'b000010;
        2'd2:    function_select_next = inst[25] ? 6'b010000 : 6'b001000;
        default: function_select_next = 6'b100000;
      endcase
    else if (ring_read)
      function_select_next = 6'b100000;
    else if (is_xform & ~id_step_q)
      function_select_next = 6'b001000;
    else
      function_select_next = 6'b000001;
  end

  always_ff @(posedge clk) begin
    ex_error_q <= ~is_known;
    ex_jalr_q <= is_jalr;
    ex_rd_q <= rd;
    ex_pd_q <= pd;
    ex_funct3_q <= funct3;
    ex_alu_select_q <= (is_vget | is_jal | is_jalr) ? 9'd0 : alu_select;
    ex_alu_arithmetic_q <= alu_alternate;
    ex_result_select_q <= {is_vget, is_jal | is_jalr};
    ex_unit_valid_q <= inst[31:24] == 8'd0;
    ex_unit_index_q <= inst[23:20];
    ex_block_type_q <= inst[26:25];
    ex_field_q <= inst[24:20];
    ex_xform_step_q <= id_step_q;
    ex_dc_q <= inst[26];
    ex_dc_element_q <= inst[29:27];
    ex_interp_first_q <= inst[15];
    ex_interp_dx_q <= inst[18:16];
    ex_interp_dy_q <= inst[21:19];
    ex_interp_group_q <= inst[11:10];
    forward_a_q <= rs1_ex & ~ex_late_q & ~(is_auipc | is_lui);
    forward_b_q <= forward_b_next;
    b_select_q <= {~is_op, is_op & forward_b_next, is_op & ~forward_b_next};
    link_q <= id_pc_q + 10'd1;
    target_q <= id_target;
    low_select_q <= low_select_next;
    high_select_q <= high_select_next;
    function_select_q <= function_select_next;
    shift_q <= ring_read ? ring_byte : inst[28:25];
  end

  // scalar operand registers
  logic        operand_clk;
  logic [31:0] rs1_q;
  logic [31:0] rs2_q;
  logic [31:0] imm_q;

  vdp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_unless_branch | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    rs1_q <= operand_a_next;
    rs2_q <= rs2_value;
    imm_q <= imm;
  end

  // EX, scalar
  logic [31:0] a;
  logic [31:0] r2;
  logic [31:0] b;
  logic [31:0] alu_result;
  logic [31:0] unit_value;
  logic [31:0] ex_result;
  logic        equal;
  logic        less_signed;
  logic        less_unsigned;
  logic        taken;
  logic [11:0] agen;

  assign a = forward_a_q ? mem_result_q : rs1_q;
  assign r2 = forward_b_q ? mem_result_q : rs2_q;
  assign b = ({32{b_select_q[2]}} & imm_q) | ({32{b_select_q[1]}} & mem_result_q)
           | ({32{b_select_q[0]}} & rs2_q);

  vdp_alu u_alu (
    .select     (ex_alu_select_q),
    .arithmetic (ex_alu_arithmetic_q),
    .a          (a),
    .b          (b),
    .result     (alu_result)
  );

  assign equal = a == r2;
  assign less_signed = $signed(a) < $signed(r2);
  assign less_unsigned = a < r2;

  always_comb
    case (ex_funct3_q)
      3'b000:  taken = equal;
      3'b001:  taken = ~equal;
      3'b100:  taken = less_signed;
      3'b101:  taken = ~less_signed;
      3'b110:  taken = less_unsigned;
      default: taken = ~less_unsigned;
    endcase

  assign redirect = ex_jump_q | (ex_branch_q & taken);
  assign redirect_pc = ex_jalr_q ? agen[11:2] : target_q;

  assign ex_result = alu_result
                   | ({32{ex_result_select_q[0]}} & {20'b0, link_q, 2'b00})
                   | ({32{ex_result_select_q[1]}} & unit_value);

  assign agen = a[11:0] + imm_q[11:0];

  // EX, permute unit
  // The low half reads memory exactly when the high half does, from the other reference bank,
  // so its memory selects are taken from the high half's registers rather than kept twice.
  logic [127:0] operand_high;
  logic [4:0]   low_select;

  assign low_select = {high_select_q[4], high_select_q[2], high_select_q[3], low_select_q};

  vdp_permute u_permute (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .operand_load    (issue_unless_branch & loads_operands),
    .operand_a_next  (packed_a_next),
    .operand_b_next  (packed_b_next),
    .low_select      (low_select),
    .high_select     (high_select_q),
    .function_select (function_select_q),
    .shift           (shift_q),
    .ref_data        (ref_read_data),
    .coef_data       (coef_read_data),
    .result_load     (ex_permute_q),
    .operand_high    (operand_high),
    .result          (permute_result)
  );

  // EX, cavlc
  assign cavlc_ex_valid = ex_cavlc_q;
  assign cavlc_ex_function = ex_funct3_q;
  assign cavlc_ex_block_type = ex_block_type_q;
  assign cavlc_ex_nc = ((a[31:5] != 27'd0) | (a[4:0] > 5'd16)) ? 5'd16 : a[4:0];
  assign cavlc_ex_field = ex_field_q;
  assign cavlc_ex_coef_sel = coef_sel_q;

  // unit registers
  logic [3:0][31:0] mbox_q;
  logic [15:0]      mbox_count_q;
  logic [31:0]      cycle_q;
  logic             unit_write;

  assign unit_write = ex_vset_q & ex_unit_valid_q;

  always_comb begin
    unit_value = 32'd0;
    if (ex_unit_valid_q)
      case (ex_unit_index_q)
        UR_REF_BASE[3:0]:   unit_value = {19'd0, ref_base_q};
        UR_REF_STRIDE[3:0]: unit_value = {19'd0, ref_stride_q};
        UR_REF_FREE[3:0]:   unit_value = {23'd0, ring_tail};
        UR_REF_COUNT[3:0]:  unit_value = {22'd0, ring_count};
        UR_COEF_SEL[3:0]:   unit_value = {31'd0, coef_sel_q};
        UR_QP[3:0]:         unit_value = {26'd0, qp_q};
        UR_MBOX0[3:0]:      unit_value = mbox_q[0];
        UR_MBOX1[3:0]:      unit_value = mbox_q[1];
        UR_MBOX2[3:0]:      unit_value = mbox_q[2];
        UR_MBOX3[3:0]:      unit_value = mbox_q[3];
        UR_MBOX_COUNT[3:0]: unit_value = {16'd0, mbox_count_q};
        UR_MBOX_DONE[3:0]:  unit_value = {16'd0, mbox_done};
        UR_CYCLE[3:0]:      unit_value = cycle_q;
        UR_BS_STATUS[3:0]:  unit_value = {17'd0, cavlc_window_bits, 7'd0, bs_end};
        UR_BS_BITPOS[3:0]:  unit_value = cavlc_bit_position;
        default:            unit_value = {29'd0, pixel_level};
      endcase
  end

  always_ff @(posedge clk)
    if (reset) begin
      ref_base_q <= 13'd0;
      ref_stride_q <= 13'd0;
      coef_sel_q <= 1'b0;
      qp_q <= 6'd0;
      mbox_q <= '0;
      mbox_count_q <= 16'd0;
      cycle_q <= 32'd0;
    end else begin
      cycle_q <= cycle_q + 32'd1;

      if (issue & is_interp)
        ref_base_q <= ref_base_q + ref_stride_q;
      else if (unit_write & (ex_unit_index_q == UR_REF_BASE[3:0]))
        ref_base_q <= a[12:0];

      if (unit_write & (ex_unit_index_q == UR_REF_STRIDE[3:0]))
        ref_stride_q <= a[12:0];
      if (unit_write & (ex_unit_index_q == UR_COEF_SEL[3:0]))
        coef_sel_q <= a[0];
      if (unit_write & (ex_unit_index_q == UR_QP[3:0]))
        qp_q <= a[5:0];
      if (unit_write & (ex_unit_index_q == UR_MBOX0[3:0]))
        mbox_q[0] <= a;
      if (unit_write & (ex_unit_index_q == UR_MBOX1[3:0]))
        mbox_q[1] <= a;
      if (unit_write & (ex_unit_index_q == UR_MBOX2[3:0]))
        mbox_q[2] <= a;
      if (unit_write & (ex_unit_index_q == UR_MBOX3[3:0])) begin
        mbox_q[3] <= a;
        mbox_count_q <= mbox_count_q + 16'd1;
      end
    end

  assign ring_free = unit_write & (ex_unit_index_q == UR_REF_FREE[3:0]);
  assign ring_free_words = a[8:0];
  assign mbox = mbox_q;
  assign mbox_count = mbox_count_q;

  // write slot reservation
  always_ff @(posedge clk)
    if (reset)
      slot_busy_q <= '0;
    else begin
      for (int k = 1; k < 8; k++)
        slot_busy_q[k] <= slot_busy_q[k+1];
      slot_busy_q[6] <= slot_busy_q[7] | (issue & is_interp);
      slot_busy_q[7] <= slot_busy_q[8] | (issue & is_xform & ~id_step_q);
      slot_busy_q[8] <= issue & is_xldc & ~id_step_q;
    end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++)
      slot_dest_q[k] <= slot_dest_q[k+1];
    if (issue & is_interp)
      slot_dest_q[6] <= pd;
    if (issue & is_xform & ~id_step_q)
      slot_dest_q[7] <= pd;
    slot_dest_q[8] <= {pd[2:1], 1'b1};
  end

  // EX to MEM
  logic        mem_error_q;
  logic [2:0]  mem_funct3_q;
  logic [3:0]  mem_byte_q;
  logic [7:0]  mem_store_address_q;
  logic [31:0] mem_store_data_q;
  logic [15:0] mem_store_enable_q;
  logic [15:0] store_enable;
  logic [31:0] store_data;

  always_comb
    case (ex_funct3_q[1:0])
      2'b00:   store_enable = 16'h0001 << agen[3:0];
      2'b01:   store_enable = 16'h0003 << {agen[3:1], 1'b0};
      default: store_enable = 16'h000f << {agen[3:2], 2'b00};
    endcase

  always_comb
    case (ex_funct3_q[1:0])
      2'b00:   store_data = {4{r2[7:0]}};
      2'b01:   store_data = {2{r2[15:0]}};
      default: store_data = r2;
    endcase

  always_ff @(posedge clk)
    if (reset) begin
      mem_rd_write_q <= 1'b0;
      mem_load_q <= 1'b0;
      mem_cavlc_q <= 1'b0;
      mem_store_q <= 1'b0;
      mem_pwrite_q <= 1'b0;
      mem_pld_q <= 1'b0;
      mem_pxout_q <= 1'b0;
      mem_xform_q <= 1'b0;
      mem_interp_q <= 1'b0;
      mem_halt_q <= 1'b0;
    end else begin
      mem_rd_write_q <= ex_rd_write_q;
      mem_load_q <= ex_load_q;
      mem_cavlc_q <= ex_cavlc_q;
      mem_store_q <= ex_store_q;
      mem_pwrite_q <= ex_pwrite_q;
      mem_pld_q <= ex_pld_q;
      mem_pxout_q <= ex_pxout_q;
      mem_xform_q <= ex_xform_q;
      mem_interp_q <= ex_interp_q;
      mem_halt_q <= ex_halt_q;
    end

  always_ff @(posedge clk) begin
    mem_error_q <= ex_error_q;
    mem_rd_q <= ex_rd_q;
    mem_pd_q <= ex_pd_q;
    mem_result_q <= ex_result;
    mem_funct3_q <= ex_funct3_q;
    mem_byte_q <= agen[3:0];
    mem_store_address_q <= agen[11:4];
    mem_store_data_q <= store_data;
    mem_store_enable_q <= store_enable;
  end

  // MEM, unit sideband
  logic       mem_xform_step_q;
  logic [1:0] mem_xform_function_q;
  logic       mem_dc_q;
  logic [2:0] mem_dc_element_q;
  logic       mem_interp_chroma_q;
  logic       mem_interp_first_q;
  logic [2:0] mem_interp_dx_q;
  logic [2:0] mem_interp_dy_q;
  logic [1:0] mem_interp_group_q;

  always_ff @(posedge clk) begin
    mem_xform_step_q <= ex_xform_step_q;
    mem_xform_function_q <= ex_funct3_q[1:0];
    mem_dc_q <= ex_dc_q;
    mem_dc_element_q <= ex_dc_element_q;
    mem_interp_chroma_q <= ex_funct3_q[0];
    mem_interp_first_q <= ex_interp_first_q;
    mem_interp_dx_q <= ex_interp_dx_q;
    mem_interp_dy_q <= ex_interp_dy_q;
    mem_interp_group_q <= ex_interp_group_q;
  end

  assign xform_valid = mem_xform_q;
  assign xform_step = mem_xform_step_q;
  assign xform_function = mem_xform_function_q;
  assign xform_dc = mem_dc_q;
  assign xform_dc_element = mem_dc_element_q;
  assign xform_dest = mem_pd_q;
  assign xform_qp = qp_q;

  assign interp_valid = mem_interp_q;
  assign interp_chroma = mem_interp_chroma_q;
  assign interp_first = mem_interp_first_q;
  assign interp_dx = mem_interp_dx_q;
  assign interp_dy = mem_interp_dy_q;
  assign interp_group = mem_interp_group_q;
  assign interp_dest = mem_pd_q;

  // data memory, the store read-modify-write owns the port in MEM
  logic [127:0] store_merged;

  for (genvar i = 0; i < 16; i++) begin : g_store_byte
    assign store_merged[8*i +: 8] = mem_store_enable_q[i] ? mem_store_data_q[8*(i%4) +: 8]
                                                          : dmem_read_data[8*i +: 8];
  end

  assign dmem_enable = ex_load_q | ex_store_q | ex_pld_q | ex_pst_q | mem_store_q;
  assign dmem_write = ex_pst_q | mem_store_q;
  assign dmem_address = mem_store_q ? mem_store_address_q : agen[11:4];
  assign dmem_write_data = mem_store_q ? store_merged : operand_high;

  // MEM, load data
  logic [31:0] load_word;
  logic [15:0] load_half;
  logic [7:0]  load_byte;
  logic [31:0] load_value;

  assign load_word = dmem_read_data[32*mem_byte_q[3:2] +: 32];
  assign load_half = mem_byte_q[1] ? load_word[31:16] : load_word[15:0];
  assign load_byte = mem_byte_q[0] ? load_half[15:8] : load_half[7:0];

  always_comb
    case (mem_funct3_q)
      3'b000:  load_value = {{24{load_byte[7]}}, load_byte};
      3'b001:  load_value = {{16{load_half[15]}}, load_half};
      3'b100:  load_value = {24'd0, load_byte};
      3'b101:  load_value = {16'd0, load_half};
      default: load_value = load_word;
    endcase

  assign mem_value = mem_load_q ? load_value : mem_cavlc_q ? cavlc_result : mem_result_q;
  assign mem_packed = mem_pld_q ? dmem_read_data : permute_result[127:0];

  // MEM to WB
  always_ff @(posedge clk)
    if (reset) begin
      wb_rd_write_q <= 1'b0;
      wb_pwrite_q <= 1'b0;
      wb_pxout_q <= 1'b0;
      wb_halt_q <= 1'b0;
    end else begin
      wb_rd_write_q <= mem_rd_write_q;
      wb_pwrite_q <= mem_pwrite_q;
      wb_pxout_q <= mem_pxout_q;
      wb_halt_q <= mem_halt_q;
    end

  always_ff @(posedge clk) begin
    wb_error_q <= mem_error_q;
    wb_rd_q <= mem_rd_q;
    wb_pd_q <= mem_pd_q;
    wb_value_q <= mem_value;
  end

  logic packed_clk;

  vdp_clock_gate u_packed_gate (
    .clk         (clk),
    .enable      (mem_pwrite_q | mem_pxout_q | reset),
    .test_enable (scan_en),
    .gated_clk   (packed_clk)
  );

  always_ff @(posedge packed_clk)
    wb_packed_q <= mem_packed;

  // WB
  assign pixel_push = wb_pxout_q;
  assign pixel_push_data = wb_packed_q;

  assign halted = halted_q;
  assign error = error_q;

endmodule
