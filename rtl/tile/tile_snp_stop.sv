// ============================================================================
// tile_snp_stop.sv : snoop-ring stages and stop decision
// ============================================================================

module tile_snp_stop
  import ring_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          checks_held,  // functional checks off (check_hold)
  input  logic [STOP_WIDTH-1:0]         stop_id,

  // ring input
  input  logic                          ring_snp_in_valid,
  input  logic [FRAME_WIDTH-1:0]        ring_snp_in_frame,
  input  logic                          ring_snp_in_switch,
  input  logic                          ring_snp_in_retry,
  input  logic [CLASS_WIDTH-1:0]        ring_snp_in_class,
  input  logic [NODE_WIDTH-1:0]         ring_snp_in_dest,
  input  logic [MSG_WIDTH-1:0]          ring_snp_in_data,

  // ring output
  output logic                          ring_snp_out_valid,
  output logic [FRAME_WIDTH-1:0]        ring_snp_out_frame,
  output logic                          ring_snp_out_switch,
  output logic                          ring_snp_out_retry,
  output logic [CLASS_WIDTH-1:0]        ring_snp_out_class,
  output logic [NODE_WIDTH-1:0]         ring_snp_out_dest,
  output logic [MSG_WIDTH-1:0]          ring_snp_out_data,

  // ordering-point credits
  input  logic                          op_rd_credit,
  input  logic                          op_wb_credit,

  // reservation table
  input  logic [F_SNP*NODE_WIDTH-1:0]   active_owners,
  input  logic [NODE_WIDTH-1:0]         shadow_owner_frame0,
  output logic                          table_switch,

  // writeback tracker
  output logic [LINE_WIDTH-1:0]         snoop_line,
  input  logic                          tracker_hit,
  output logic                          tracker_free,
  input  logic                          writeback_pending,
  input  logic [MSG_WIDTH-1:0]          writeback_message,
  output logic                          writeback_sent,

  // request queue
  input  logic                          read_pending,
  input  logic [MSG_WIDTH-1:0]          read_message,
  input  logic                          read_held,
  output logic                          read_sent,

  // snoop queue
  output logic                          queue_capture,
  output logic [MSG_WIDTH-1:0]          queue_data,
  output logic                          queue_copy,
  output logic                          queue_eject,
  output logic                          queue_credit,

  // answer to the ordering point
  output logic                          answer_valid,
  output logic                          answer_retry,
  output logic [TAG_WIDTH-1:0]          answer_tag
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic                   in_valid;
  logic [FRAME_WIDTH-1:0] in_frame;
  logic                   in_switch;
  logic                   in_retry;
  logic [CLASS_WIDTH-1:0] in_class;
  logic [NODE_WIDTH-1:0]  in_dest;
  logic [MSG_WIDTH-1:0]   in_data;

  logic [FRAME_WIDTH-1:0] input_reset_frame;
  logic [FRAME_WIDTH-1:0] output_reset_frame;

  assign input_reset_frame  = reset_frame(F_SNP, stage_position(stop_id, 1'b0));
  assign output_reset_frame = reset_frame(F_SNP, stage_position(stop_id, 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_frame  <= input_reset_frame;
      in_switch <= 1'b0;
      in_retry  <= 1'b0;
      in_class  <= CLASS_REQ;
      in_dest   <= '0;
    end
    else begin
      in_valid  <= ring_snp_in_valid;
      in_frame  <= ring_snp_in_frame;
      in_switch <= ring_snp_in_switch;
      in_retry  <= ring_snp_in_retry;
      in_class  <= ring_snp_in_class;
      in_dest   <= ring_snp_in_dest;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_snp_in_data;
  end

  // ==========================================================================
  // Reservation lookup
  // ==========================================================================

  // a request may use its own slots, the OP's, and those of stops after the OP
  logic [NODE_WIDTH-1:0] this_node;
  logic [F_SNP-1:0]      insert_allowed;
  logic                  frame0_switch;
  logic                  allowed_here;

  assign this_node = {1'b0, stop_id};

  always_comb begin
    for (int frame = 0; frame < F_SNP; frame++) begin
      logic [NODE_WIDTH-1:0] owner;
      owner                 = active_owners[frame*NODE_WIDTH +: NODE_WIDTH];
      insert_allowed[frame] = (owner <= this_node) || (owner == OP_NODE);
    end
  end

  assign frame0_switch = in_switch && (in_frame == '0);

  always_comb begin
    allowed_here = 1'b0;
    for (int frame = 0; frame < F_SNP; frame++) begin
      if (in_frame == FRAME_WIDTH'(frame)) begin
        allowed_here = insert_allowed[frame];
      end
    end
    if (frame0_switch) begin
      allowed_here = (shadow_owner_frame0 <= this_node) || (shadow_owner_frame0 == OP_NODE);
    end
  end

  assign table_switch = frame0_switch;

  // ==========================================================================
  // Slot classification
  // ==========================================================================

  logic is_snoop;
  logic is_own_combined;
  logic own_source;
  logic is_writeback;

  assign is_snoop        = in_valid && (in_class == CLASS_SNP);
  assign is_own_combined = in_valid && (in_class == CLASS_CR) && (in_dest == this_node);
  assign own_source      = in_data[REQ_SOURCE_HI:REQ_SOURCE_LO] == stop_id;
  assign is_writeback    = in_data[REQ_OPCODE_HI:REQ_OPCODE_LO] == OPCODE_WB;
  assign snoop_line      = in_data[REQ_LINE_HI:REQ_LINE_LO];

  // ==========================================================================
  // Snoop handling
  // ==========================================================================

  logic skip;
  logic mark_retry;
  logic copy;

  assign skip       = is_snoop && (own_source || in_retry || is_writeback);
  assign mark_retry = is_snoop && !skip && tracker_hit;
  assign copy       = is_snoop && !skip && !tracker_hit;

  assign tracker_free = is_snoop && own_source && is_writeback;

  // payload goes to a free entry for every snoop, the entry is kept on copy
  assign queue_capture = is_snoop || is_own_combined;
  assign queue_data    = in_data;
  assign queue_copy    = copy;
  assign queue_eject   = is_own_combined;
  assign queue_credit  = skip || mark_retry;

  assign answer_valid = skip || mark_retry;
  assign answer_retry = mark_retry;
  assign answer_tag   = in_data[REQ_TAG_HI:REQ_TAG_LO];

  // ==========================================================================
  // Request credits
  // ==========================================================================

  logic       rd_credit_in;
  logic       wb_credit_in;
  logic [1:0] rd_credits;
  logic       wb_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit_in <= 1'b0;
      wb_credit_in <= 1'b0;
    end
    else begin
      rd_credit_in <= op_rd_credit;
      wb_credit_in <= op_wb_credit;
    end
  end

  // the ordering point's entries are free at reset, so the stop starts full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credits <= 2'(OP_RD_CREDITS);
      wb_credits <= 1'b1;
    end
    else begin
      rd_credits <= rd_credits + 2'(rd_credit_in) - 2'(read_sent);
      wb_credits <= wb_credits + wb_credit_in - writeback_sent;
    end
  end

  // ==========================================================================
  // Insert candidate
  // ==========================================================================

  // a writeback goes ahead of reads
  logic                 writeback_ready;
  logic                 read_ready;
  logic                 candidate_valid;
  logic [MSG_WIDTH-1:0] candidate_message;
  logic                 slot_free;
  logic                 insert;

  assign writeback_ready   = writeback_pending && wb_credits;
  assign read_ready        = read_pending && (rd_credits != '0) && !read_held;
  assign candidate_valid   = writeback_ready || read_ready;
  assign candidate_message = writeback_ready ? writeback_message : read_message;

  assign slot_free = !in_valid || is_own_combined;
  assign insert    = slot_free && candidate_valid && allowed_here;

  assign writeback_sent = insert && writeback_ready;
  assign read_sent      = insert && !writeback_ready;

  // ==========================================================================
  // Output stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_snp_out_valid  <= 1'b0;
      ring_snp_out_frame  <= output_reset_frame;
      ring_snp_out_switch <= 1'b0;
      ring_snp_out_retry  <= 1'b0;
      ring_snp_out_class  <= CLASS_REQ;
      ring_snp_out_dest   <= '0;
    end
    else begin
      ring_snp_out_valid  <= insert || (in_valid && !is_own_combined);
      ring_snp_out_frame  <= in_frame;
      ring_snp_out_switch <= in_switch;
      ring_snp_out_retry  <= !insert && (in_retry || mark_retry);
      ring_snp_out_class  <= insert ? CLASS_REQ : in_class;
      ring_snp_out_dest   <= insert ? OP_NODE : in_dest;
    end
  end

  always_ff @(posedge clk) begin
    ring_snp_out_data <= insert ? candidate_message : in_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !(rd_credit_in && (rd_credits == 2'(OP_RD_CREDITS)) && !read_sent));

  writeback_credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !(wb_credit_in && wb_credits && !writeback_sent));

  frame_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> in_frame < FRAME_WIDTH'(F_SNP));

endmodule
