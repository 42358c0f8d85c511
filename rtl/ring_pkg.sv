// ============================================================================
// ring_pkg.sv : parameters, message fields and tables of the ring
// ============================================================================

package ring_pkg;

  // ==========================================================================
  // Design parameters
  // ==========================================================================

  localparam int N_STOPS       = 8;
  localparam int BEAT_DEPTH    = 5;
  localparam int F_DAT         = 24;
  localparam int F_SNP         = 25;
  localparam int RQ_DEPTH      = 8;
  localparam int WBT_DEPTH     = 8;
  localparam int SQ_DEPTH      = 8;
  localparam int RSP_DEPTH     = 4;
  localparam int OP_RD_CREDITS = 2;
  localparam int OP_WB_CREDITS = 1;
  localparam int OP_ENTRIES    = 24;
  localparam int TILE_CHAINS   = 19;
  localparam int TOP_CHAINS    = 34;

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int STOP_WIDTH    = 3;
  localparam int NODE_WIDTH    = 4;
  localparam int FRAME_WIDTH   = 5;
  localparam int CLASS_WIDTH   = 2;
  localparam int MSG_WIDTH     = 96;
  localparam int RSP_WIDTH     = 16;
  localparam int HEADER_WIDTH  = 16;
  localparam int BEAT_WIDTH    = 288;
  localparam int FLIT_WIDTH    = 8;
  localparam int REG_WIDTH     = 32;
  localparam int OFFSET_WIDTH  = 8;

  // ring node numbers
  localparam logic [NODE_WIDTH-1:0] OP_NODE   = 4'd8;
  localparam logic [STOP_WIDTH-1:0] HOME_STOP = 3'd7;

  // ==========================================================================
  // Request, snoop and combined response message
  // ==========================================================================

  localparam int REQ_OPCODE_HI    = 95;
  localparam int REQ_OPCODE_LO    = 92;
  localparam int REQ_TXN_HI       = 91;
  localparam int REQ_TXN_LO       = 88;
  localparam int REQ_SOURCE_HI    = 87;
  localparam int REQ_SOURCE_LO    = 85;
  localparam int REQ_TAG_HI       = 84;
  localparam int REQ_TAG_LO       = 80;
  localparam int REQ_STAMP_HI     = 79;
  localparam int REQ_STAMP_LO     = 64;
  localparam int REQ_RESULT_HI    = 63;
  localparam int REQ_RESULT_LO    = 60;
  localparam int REQ_RESERVED_HI  = 59;
  localparam int REQ_RESERVED_LO  = 48;
  localparam int REQ_ADDRESS_HI   = 47;
  localparam int REQ_ADDRESS_LO   = 0;
  localparam int REQ_LINE_HI      = 47;
  localparam int REQ_LINE_LO      = 6;
  localparam int LINE_WIDTH       = REQ_LINE_HI - REQ_LINE_LO + 1;
  localparam int TAG_WIDTH        = REQ_TAG_HI - REQ_TAG_LO + 1;
  localparam int TXN_WIDTH        = REQ_TXN_HI - REQ_TXN_LO + 1;
  localparam int STAMP_WIDTH      = REQ_STAMP_HI - REQ_STAMP_LO + 1;
  localparam int RESERVED_WIDTH   = REQ_RESERVED_HI - REQ_RESERVED_LO + 1;
  localparam int ADDRESS_WIDTH    = REQ_ADDRESS_HI - REQ_ADDRESS_LO + 1;

  // writeback tracker entry: txn, reserved bits and address
  localparam int WRITEBACK_WIDTH  = TXN_WIDTH + RESERVED_WIDTH + ADDRESS_WIDTH;

  // combined response result bits
  localparam int RESULT_SHARED_BIT = 60;
  localparam int RESULT_FWD_BIT    = 61;
  localparam int RESULT_PARKED_BIT = 62;
  localparam int RESULT_CR_BIT     = 63;

  // request opcodes
  localparam logic [3:0] OPCODE_RD_SHARED = 4'd1;
  localparam logic [3:0] OPCODE_RD_UNIQUE = 4'd2;
  localparam logic [3:0] OPCODE_WB        = 4'd3;

  // ==========================================================================
  // Response message
  // ==========================================================================

  localparam int RSP_CODE_HI      = 15;
  localparam int RSP_CODE_LO      = 12;
  localparam int RSP_RESERVED_HI  = 11;
  localparam int RSP_RESERVED_LO  = 5;
  localparam int RSP_TAG_HI       = 4;
  localparam int RSP_TAG_LO       = 0;

  localparam logic [3:0] RSP_SKIP     = 4'd0;
  localparam logic [3:0] RSP_INV      = 4'd1;
  localparam logic [3:0] RSP_SHARED   = 4'd2;
  localparam logic [3:0] RSP_FWD      = 4'd3;
  localparam logic [3:0] RSP_RETRY    = 4'd4;
  localparam logic [3:0] RSP_COMP_ACK = 4'd5;

  // ==========================================================================
  // Data beat header
  // ==========================================================================

  localparam int HDR_DEST_HI      = 15;
  localparam int HDR_DEST_LO      = 13;
  localparam int HDR_SOURCE_HI    = 12;
  localparam int HDR_SOURCE_LO    = 10;
  localparam int HDR_TXN_HI       = 9;
  localparam int HDR_TXN_LO       = 6;
  localparam int HDR_BEAT_HI      = 5;
  localparam int HDR_BEAT_LO      = 4;
  localparam int HDR_KIND_HI      = 3;
  localparam int HDR_KIND_LO      = 0;

  localparam logic [3:0] KIND_READ      = 4'd0;
  localparam logic [3:0] KIND_WRITEBACK = 4'd1;
  localparam logic [3:0] KIND_FORWARD   = 4'd2;

  // ==========================================================================
  // Snoop-ring slot classes
  // ==========================================================================

  localparam logic [CLASS_WIDTH-1:0] CLASS_REQ = 2'd0;
  localparam logic [CLASS_WIDTH-1:0] CLASS_SNP = 2'd1;
  localparam logic [CLASS_WIDTH-1:0] CLASS_CR  = 2'd2;

  // ==========================================================================
  // Ring slots
  // ==========================================================================

  typedef struct packed {
    logic                   valid;
    logic [FRAME_WIDTH-1:0] frame;
    logic                   switch_mark;
    logic                   retry;
    logic [CLASS_WIDTH-1:0] class_code;
    logic [NODE_WIDTH-1:0]  dest;
    logic [MSG_WIDTH-1:0]   data;
  } snp_slot_t;

  typedef struct packed {
    logic                    valid;
    logic [FRAME_WIDTH-1:0]  frame;
    logic                    switch_mark;
    logic [HEADER_WIDTH-1:0] header;
    logic [BEAT_WIDTH-1:0]   data;
  } dat_slot_t;

  // ==========================================================================
  // Register map
  // ==========================================================================

  // tile word offsets, byte offset divided by four
  localparam logic [OFFSET_WIDTH-1:0] REG_ID           = 8'h00;
  localparam logic [OFFSET_WIDTH-1:0] REG_STATUS       = 8'h01;
  localparam logic [OFFSET_WIDTH-1:0] REG_BYPASS_COUNT = 8'h02;
  localparam logic [OFFSET_WIDTH-1:0] REG_DAT_SHADOW0  = 8'h04;
  localparam logic [OFFSET_WIDTH-1:0] REG_SNP_SHADOW0  = 8'h08;
  localparam logic [OFFSET_WIDTH-1:0] REG_DAT_ACTIVE0  = 8'h0C;
  localparam logic [OFFSET_WIDTH-1:0] REG_SNP_ACTIVE0  = 8'h10;
  localparam logic [7:0]              TILE_ID_MAGIC    = 8'h52;
  localparam logic [REG_WIDTH-1:0]    TOP_ID_VALUE     = 32'h5249_4E47;

  // register-ring header flit
  localparam int FLIT_WRITE_BIT   = 7;
  localparam int FLIT_DONE_BIT    = 6;
  localparam int FLIT_ERROR_BIT   = 5;
  localparam int FLIT_NODE_HI     = 3;
  localparam int FLIT_NODE_LO     = 0;
  localparam int PACKET_FLITS     = 6;

  localparam logic [NODE_WIDTH-1:0] NODE_TOP       = 4'd8;
  localparam logic [NODE_WIDTH-1:0] NODE_BROADCAST = 4'd15;

  // ==========================================================================
  // Reset tables and frame indices
  // ==========================================================================

  function automatic logic [STOP_WIDTH-1:0] dat_reset_owner(input int frame);
    return STOP_WIDTH'(frame % N_STOPS);
  endfunction

  function automatic logic [NODE_WIDTH-1:0] snp_reset_owner(input int frame);
    if (frame < 16) begin
      return NODE_WIDTH'(frame % N_STOPS);
    end
    return OP_NODE;
  endfunction

  // ring position of a tile stage, counted from tile 0's input stage
  function automatic int stage_position(input logic [STOP_WIDTH-1:0] stop,
                                        input bit output_stage);
    return 3 * int'(stop) + int'(output_stage);
  endfunction

  // frame index held by a ring register at reset, position below frames
  function automatic logic [FRAME_WIDTH-1:0] reset_frame(input int frames,
                                                         input int position);
    if (position == 0) begin
      return '0;
    end
    return FRAME_WIDTH'(frames - position);
  endfunction

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A random power-up fills the reset path (two synchronizer stages and three
  // pipeline registers) with random values, which can release a module over
  // random state. Checks therefore skip the first RESET_FLUSH_CYCLES cycles,
  // after which rst_n follows the port. Until then $past has no sample to
  // return and gives a value that is not true.
  localparam int RESET_FLUSH_CYCLES = 8;

  let power_up_done(reset_n) = $past(reset_n inside {1'b0, 1'b1}, RESET_FLUSH_CYCLES);

endpackage
