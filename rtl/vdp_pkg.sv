package vdp_pkg;

  // interpolator lanes: 4 or 8
  localparam int INTERP_LANES = 4;

  // opcodes
  localparam logic [6:0] OP_CAVLC  = 7'h0B;
  localparam logic [6:0] OP_XFORM  = 7'h2B;
  localparam logic [6:0] OP_INTERP = 7'h5B;
  localparam logic [6:0] OP_PERM   = 7'h7B;

  // cavlc funct3
  localparam logic [2:0] CV_CTOK   = 3'd0;
  localparam logic [2:0] CV_CLVL   = 3'd1;
  localparam logic [2:0] CV_CTZ    = 3'd2;
  localparam logic [2:0] CV_CRUN   = 3'd3;
  localparam logic [2:0] CV_CFLUSH = 3'd4;
  localparam logic [2:0] CV_CUE    = 3'd5;
  localparam logic [2:0] CV_CSE    = 3'd6;
  localparam logic [2:0] CV_CU     = 3'd7;

  // transform funct3
  localparam logic [1:0] XF_REC = 2'd0;
  localparam logic [1:0] XF_LDC = 2'd1;
  localparam logic [1:0] XF_CDC = 2'd2;

  // custom-3 funct3
  localparam logic [2:0] PM_PERM  = 3'd0;
  localparam logic [2:0] PM_RLD   = 3'd1;
  localparam logic [2:0] PM_PLD   = 3'd2;
  localparam logic [2:0] PM_PST   = 3'd3;
  localparam logic [2:0] PM_PXOUT = 3'd4;
  localparam logic [2:0] PM_VSET  = 3'd5;
  localparam logic [2:0] PM_VGET  = 3'd6;

  // permute functions
  localparam logic [2:0] PF_MOV = 3'd0;
  localparam logic [2:0] PF_TRN = 3'd1;
  localparam logic [2:0] PF_IZZ = 3'd2;
  localparam logic [2:0] PF_ALN = 3'd3;

  // unit registers
  localparam logic [11:0] UR_REF_BASE   = 12'd0;
  localparam logic [11:0] UR_REF_STRIDE = 12'd1;
  localparam logic [11:0] UR_REF_FREE   = 12'd2;
  localparam logic [11:0] UR_REF_COUNT  = 12'd3;
  localparam logic [11:0] UR_COEF_SEL   = 12'd4;
  localparam logic [11:0] UR_QP         = 12'd5;
  localparam logic [11:0] UR_MBOX0      = 12'd6;
  localparam logic [11:0] UR_MBOX1      = 12'd7;
  localparam logic [11:0] UR_MBOX2      = 12'd8;
  localparam logic [11:0] UR_MBOX3      = 12'd9;
  localparam logic [11:0] UR_MBOX_COUNT = 12'd10;
  localparam logic [11:0] UR_MBOX_DONE  = 12'd11;
  localparam logic [11:0] UR_CYCLE      = 12'd12;
  localparam logic [11:0] UR_BS_STATUS  = 12'd13;
  localparam logic [11:0] UR_BS_BITPOS  = 12'd14;
  localparam logic [11:0] UR_PX_LEVEL   = 12'd15;

  // packed write cycle after the last EX cycle
  localparam int WRITE_DELAY_WB     = 2;
  localparam int WRITE_DELAY_XFORM  = 6;
  localparam int WRITE_DELAY_INTERP = 6;

  // register port map
  localparam logic [11:0] RP_START      = 12'h400;
  localparam logic [11:0] RP_STATUS     = 12'h401;
  localparam logic [11:0] RP_BS_END     = 12'h402;
  localparam logic [11:0] RP_MBOX0      = 12'h404;
  localparam logic [11:0] RP_MBOX_COUNT = 12'h408;
  localparam logic [11:0] RP_MBOX_DONE  = 12'h409;

  localparam int PIXEL_FIFO_DEPTH = 4;
  localparam int BS_FIFO_DEPTH    = 4;

endpackage
