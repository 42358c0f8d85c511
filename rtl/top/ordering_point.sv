// ============================================================================
// ordering_point.sv : request ordering, snoop issue and combined responses
// ============================================================================

module ordering_point
  import ring_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              checks_held,  // functional checks off (check_hold)
  input  logic                              scan_en,

  // snoop ring from the segment stage after stop 7
  input  logic                              snp_in_valid,
  input  logic [FRAME_WIDTH-1:0]            snp_in_frame,
  input  logic                              snp_in_switch,
  input  logic                              snp_in_retry,
  input  logic [CLASS_WIDTH-1:0]            snp_in_class,
  input  logic [NODE_WIDTH-1:0]             snp_in_dest,
  input  logic [MSG_WIDTH-1:0]              snp_in_data,

  // snoop ring to stop 0
  output logic                              snp_out_valid,
  output logic [FRAME_WIDTH-1:0]            snp_out_frame,
  output logic                              snp_out_switch,
  output logic                              snp_out_retry,
  output logic [CLASS_WIDTH-1:0]            snp_out_class,
  output logic [NODE_WIDTH-1:0]             snp_out_dest,
  output logic [MSG_WIDTH-1:0]              snp_out_data,

  // snoop-ring frame that stop 7 sends into the segment
  input  logic [FRAME_WIDTH-1:0]            snp_ahead_frame,

  // data ring from stop 7 into the segment stage
  input  logic [FRAME_WIDTH-1:0]            dat_frame,
  input  logic                              dat_switch,
  output logic                              dat_mark,

  // spine wires, one per stop
  input  logic [N_STOPS-1:0]                rsp_valid,
  input  logic [N_STOPS*RSP_WIDTH-1:0]      rsp_data,
  input  logic [N_STOPS-1:0]                snp_credit,
  output logic [N_STOPS-1:0]                rd_credit,
  output logic [N_STOPS-1:0]                wb_credit,

  // register access
  input  logic                              switch_request,
  input  logic                              shadow_write,
  input  logic [1:0]                        shadow_word,
  input  logic [REG_WIDTH-1:0]              shadow_data,
  output logic [F_SNP*NODE_WIDTH-1:0]       shadow_owners,
  output logic [7:0]                        switch_count,
  output logic [OP_ENTRIES-1:0]             entry_valid,
  output logic [N_STOPS*OP_RD_CREDITS-1:0]  read_parked
);

  localparam int READS      = N_STOPS * OP_RD_CREDITS;
  localparam int WRITEBACKS = N_STOPS * OP_WB_CREDITS;
  localparam int ENTRIES    = READS + WRITEBACKS;

  localparam int                     OUTPUT_POSITION    = 3 * N_STOPS;
  localparam logic [FRAME_WIDTH-1:0] OUTPUT_RESET_FRAME = reset_frame(F_SNP, OUTPUT_POSITION);

  // ==========================================================================
  // Timestamp
  // ==========================================================================

  logic [STAMP_WIDTH-1:0] timestamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end
    else begin
      timestamp <= timestamp + 1'b1;
    end
  end

  // ==========================================================================
  // Request ejection
  // ==========================================================================

  // The request is registered on the way in, so that the entry write and
  // the line compare against all 24 entries get a cycle of their own.
  logic                  eject_valid;
  logic [3:0]            eject_opcode;
  logic [TXN_WIDTH-1:0]  eject_txn;
  logic [STOP_WIDTH-1:0] eject_source;
  logic [11:0]           eject_reserved;
  logic [47:0]           eject_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eject_valid <= 1'b0;
    end
    else begin
      eject_valid <= snp_in_valid && (snp_in_class == CLASS_REQ);
    end
  end

  always_ff @(posedge clk) begin
    eject_opcode   <= snp_in_data[REQ_OPCODE_HI:REQ_OPCODE_LO];
    eject_txn      <= snp_in_data[REQ_TXN_HI:REQ_TXN_LO];
    eject_source   <= snp_in_data[REQ_SOURCE_HI:REQ_SOURCE_LO];
    eject_reserved <= snp_in_data[REQ_RESERVED_HI:REQ_RESERVED_LO];
    eject_address  <= snp_in_data[REQ_ADDRESS_HI:REQ_ADDRESS_LO];
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  // a stop's second read entry is used while its first one is taken
  logic                  eject_writeback;
  logic [READS-1:0]      read_valid;
  logic [WRITEBACKS-1:0] writeback_valid;
  logic [READS-1:0]      allocate_read;
  logic [WRITEBACKS-1:0] allocate_writeback;

  assign eject_writeback = eject_opcode == OPCODE_WB;

  always_comb begin
    for (int stop = 0; stop < N_STOPS; stop++) begin
      logic from_stop;
      from_stop = eject_valid && (eject_source == STOP_WIDTH'(stop));
      allocate_read[2*stop]    = from_stop && !eject_writeback && !read_valid[2*stop];
      allocate_read[2*stop+1]  = from_stop && !eject_writeback && read_valid[2*stop];
      allocate_writeback[stop] = from_stop && eject_writeback;
    end
  end

  // ==========================================================================
  // Responses and returning snoops
  // ==========================================================================

  logic [N_STOPS-1:0]                snoop_answer;
  logic [N_STOPS-1:0]                answer_shared;
  logic [N_STOPS-1:0]                answer_forward;
  logic [N_STOPS-1:0]                answer_retry;
  logic [N_STOPS-1:0]                comp_ack;
  logic [N_STOPS-1:0][TAG_WIDTH-1:0] answer_tag;
  logic [ENTRIES-1:0][N_STOPS-1:0]   response_hit;
  logic                              snoop_return;
  logic [ENTRIES-1:0]                returned;

  always_comb begin
    for (int stop = 0; stop < N_STOPS; stop++) begin
      logic [3:0] code;
      code                 = rsp_data[stop*RSP_WIDTH+RSP_CODE_LO +: 4];
      answer_tag[stop]     = rsp_data[stop*RSP_WIDTH+RSP_TAG_LO +: TAG_WIDTH];
      snoop_answer[stop]   = rsp_valid[stop] && (code < RSP_COMP_ACK);
      comp_ack[stop]       = rsp_valid[stop] && (code == RSP_COMP_ACK);
      answer_shared[stop]  = code == RSP_SHARED;
      answer_forward[stop] = code == RSP_FWD;
      answer_retry[stop]   = code == RSP_RETRY;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int stop = 0; stop < N_STOPS; stop++) begin
        response_hit[entry][stop] = snoop_answer[stop] && (answer_tag[stop] == TAG_WIDTH'(entry));
      end
    end
  end

  assign snoop_return = snp_in_valid && (snp_in_class == CLASS_SNP);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      returned[entry] = snoop_return && (snp_in_data[REQ_TAG_HI:REQ_TAG_LO] == TAG_WIDTH'(entry));
    end
  end

  // ==========================================================================
  // Insert decision
  // ==========================================================================

  // Every choice below comes from registers, so the decision is short. A
  // slot is free when it is empty or holds a request or a snoop that the OP
  // takes off the ring in this cycle.
  logic               slot_owned;
  logic               slot_mark;
  logic               credits_ok;
  logic [ENTRIES-1:0] snoop_select;
  logic               snoop_select_valid;
  logic [ENTRIES-1:0] combined_select;
  logic               combined_select_valid;
  logic               slot_free;
  logic               insert_combined;
  logic               insert_snoop;
  logic               insert;

  assign slot_free = !snp_in_valid || (snp_in_class == CLASS_REQ) || (snp_in_class == CLASS_SNP);

  assign insert_combined = slot_free && slot_owned && combined_select_valid;
  assign insert_snoop    = slot_free && slot_owned && !combined_select_valid
                        && snoop_select_valid && credits_ok;
  assign insert          = insert_combined || insert_snoop;

  logic [ENTRIES-1:0] issue;
  logic [ENTRIES-1:0] combined_sent;

  assign issue         = snoop_select & {ENTRIES{insert_snoop}};
  assign combined_sent = combined_select & {ENTRIES{insert_combined}};

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [WRITEBACKS-1:0]                        writeback_issue;
  logic [READS-1:0][WRITEBACKS-1:0]             writeback_match;
  logic [READS-1:0][READS-1:0]                  read_match;

  logic [READS-1:0]                             read_waiting;
  logic [READS-1:0]                             read_due;
  logic [READS-1:0]                             read_released;
  logic [READS-1:0]                             read_busy;
  logic [READS-1:0]                             read_freed;
  logic [READS-1:0]                             read_reservation_release;
  logic [WRITEBACKS-1:0]                        writeback_waiting;
  logic [WRITEBACKS-1:0]                        writeback_freed;
  logic [ENTRIES-1:0]                           combined_ready;
  logic [ENTRIES-1:0]                           complete_request;
  logic [ENTRIES-1:0]                           complete_retry;
  logic [ENTRIES-1:0]                           complete_grant;

  logic [ENTRIES-1:0][3:0]                      entry_opcode;
  logic [ENTRIES-1:0][TXN_WIDTH-1:0]            entry_txn;
  logic [ENTRIES-1:0][11:0]                     entry_reserved;
  logic [ENTRIES-1:0][47:0]                     entry_address;
  logic [ENTRIES-1:0][STAMP_WIDTH-1:0]          entry_stamp;
  logic [ENTRIES-1:0][3:0]                      entry_result;
  logic [ENTRIES-1:0][LINE_WIDTH-1:0]           entry_line;

  assign writeback_issue = issue[ENTRIES-1:READS];

  for (genvar read = 0; read < READS; read++) begin : g_read
    logic writeback_issued;

    assign writeback_issued = |(writeback_issue & writeback_match[read]);

    op_read_entry u_entry (
      .clk                 (clk),
      .rst_n               (rst_n),
      .checks_held         (checks_held),
      .scan_en             (scan_en),
      .allocate            (allocate_read[read]),
      .request_opcode      (eject_opcode),
      .request_txn         (eject_txn),
      .request_reserved    (eject_reserved),
      .request_address     (eject_address),
      .timestamp           (timestamp),
      .issue               (issue[read]),
      .combined_sent       (combined_sent[read]),
      .snoop_returned      (returned[read]),
      .complete_grant      (complete_grant[read]),
      .writeback_issued    (writeback_issued),
      .response_hit        (response_hit[read]),
      .response_shared     (answer_shared),
      .response_forward    (answer_forward),
      .response_retry      (answer_retry),
      .comp_ack_valid      (comp_ack[read/OP_RD_CREDITS]),
      .comp_ack_txn        (answer_tag[read/OP_RD_CREDITS][TXN_WIDTH-1:0]),
      .valid               (read_valid[read]),
      .waiting             (read_waiting[read]),
      .due                 (read_due[read]),
      .released            (read_released[read]),
      .parked              (read_parked[read]),
      .busy                (read_busy[read]),
      .combined_ready      (combined_ready[read]),
      .complete_request    (complete_request[read]),
      .retried             (complete_retry[read]),
      .freed               (read_freed[read]),
      .reservation_release (read_reservation_release[read]),
      .opcode              (entry_opcode[read]),
      .txn                 (entry_txn[read]),
      .reserved            (entry_reserved[read]),
      .address             (entry_address[read]),
      .stamp               (entry_stamp[read]),
      .result              (entry_result[read])
    );
  end

  for (genvar writeback = 0; writeback < WRITEBACKS; writeback++) begin : g_writeback
    op_writeback_entry u_entry (
      .clk              (clk),
      .rst_n            (rst_n),
      .checks_held      (checks_held),
      .scan_en          (scan_en),
      .allocate         (allocate_writeback[writeback]),
      .request_txn      (eject_txn),
      .request_reserved (eject_reserved),
      .request_address  (eject_address),
      .timestamp        (timestamp),
      .issue            (issue[READS+writeback]),
      .combined_sent    (combined_sent[READS+writeback]),
      .snoop_returned   (returned[READS+writeback]),
      .complete_grant   (complete_grant[READS+writeback]),
      .response_hit     (response_hit[READS+writeback]),
      .valid            (writeback_valid[writeback]),
      .waiting          (writeback_waiting[writeback]),
      .combined_ready   (combined_ready[READS+writeback]),
      .complete_request (complete_request[READS+writeback]),
      .freed            (writeback_freed[writeback]),
      .txn              (entry_txn[READS+writeback]),
      .reserved         (entry_reserved[READS+writeback]),
      .address          (entry_address[READS+writeback]),
      .stamp            (entry_stamp[READS+writeback])
    );

    // a writeback combined response carries no agent result
    assign complete_retry[READS+writeback] = 1'b0;
    assign entry_opcode[READS+writeback]   = OPCODE_WB;
    assign entry_result[READS+writeback]   = 4'(1 << (RESULT_CR_BIT - REQ_RESULT_LO));
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_line[entry] = entry_address[entry][REQ_LINE_HI:REQ_LINE_LO];
    end
  end

  assign entry_valid = {writeback_valid, read_valid};

  // ==========================================================================
  // Line match, scheduling, credits and table
  // ==========================================================================

  op_line_match #(
    .READS      (READS),
    .WRITEBACKS (WRITEBACKS)
  ) u_line_match (
    .clk             (clk),
    .allocate        ({allocate_writeback, allocate_read}),
    .new_line        (eject_address[REQ_LINE_HI:REQ_LINE_LO]),
    .entry_line      (entry_line),
    .read_match      (read_match),
    .writeback_match (writeback_match)
  );

  op_scheduler #(
    .READS      (READS),
    .WRITEBACKS (WRITEBACKS)
  ) u_scheduler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .checks_held           (checks_held),
    .allocate_read         (allocate_read),
    .allocate_writeback    (allocate_writeback),
    .writeback_waiting     (writeback_waiting),
    .read_waiting          (read_waiting),
    .read_due              (read_due),
    .read_released         (read_released),
    .read_busy             (read_busy),
    .read_match            (read_match),
    .complete_request      (complete_request),
    .complete_retry        (complete_retry),
    .snoop_inserted        (insert_snoop),
    .combined_inserted     (insert_combined),
    .snoop_select          (snoop_select),
    .snoop_select_valid    (snoop_select_valid),
    .combined_select       (combined_select),
    .combined_select_valid (combined_select_valid),
    .complete_grant        (complete_grant)
  );

  op_credits u_credits (
    .clk                 (clk),
    .rst_n               (rst_n),
    .checks_held         (checks_held),
    .snoop_credit        (snp_credit),
    .snoop_issued        (insert_snoop),
    .reservation_release (|read_reservation_release),
    .credits_ok          (credits_ok),
    .read_freed          (read_freed),
    .writeback_freed     (writeback_freed),
    .read_credit         (rd_credit),
    .writeback_credit    (wb_credit)
  );

  op_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .checks_held       (checks_held),
    .snp_ahead_frame   (snp_ahead_frame),
    .snp_mark_returned (snp_in_switch),
    .slot_owned        (slot_owned),
    .slot_mark         (slot_mark),
    .dat_frame         (dat_frame),
    .dat_switch        (dat_switch),
    .dat_mark          (dat_mark),
    .switch_request    (switch_request),
    .shadow_write      (shadow_write),
    .shadow_word       (shadow_word),
    .shadow_data       (shadow_data),
    .shadow_owners     (shadow_owners),
    .switch_count      (switch_count)
  );

  // ==========================================================================
  // Outgoing message
  // ==========================================================================

  // the combined response keeps the snoop's fields and adds the result
  logic [ENTRIES-1:0]   message_select;
  logic [MSG_WIDTH-1:0] message;

  assign message_select = combined_select_valid ? combined_select : snoop_select;

  always_comb begin
    message = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [MSG_WIDTH-1:0] entry_message;
      logic [STOP_WIDTH-1:0] source;
      source = (entry < READS) ? STOP_WIDTH'(entry / OP_RD_CREDITS)
                               : STOP_WIDTH'((entry - READS) / OP_WB_CREDITS);
      entry_message = '0;
      entry_message[REQ_OPCODE_HI:REQ_OPCODE_LO]     = entry_opcode[entry];
      entry_message[REQ_TXN_HI:REQ_TXN_LO]           = entry_txn[entry];
      entry_message[REQ_SOURCE_HI:REQ_SOURCE_LO]     = source;
      entry_message[REQ_TAG_HI:REQ_TAG_LO]           = TAG_WIDTH'(entry);
      entry_message[REQ_STAMP_HI:REQ_STAMP_LO]       = entry_stamp[entry];
      entry_message[REQ_RESULT_HI:REQ_RESULT_LO]     = entry_result[entry] & {4{combined_select_valid}};
      entry_message[REQ_RESERVED_HI:REQ_RESERVED_LO] = entry_reserved[entry];
      entry_message[REQ_ADDRESS_HI:REQ_ADDRESS_LO]   = entry_address[entry];
      message = message | (entry_message & {MSG_WIDTH{message_select[entry]}});
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_out_valid  <= 1'b0;
      snp_out_frame  <= OUTPUT_RESET_FRAME;
      snp_out_switch <= 1'b0;
    end
    else begin
      snp_out_valid  <= insert || (snp_in_valid && !slot_free);
      snp_out_frame  <= snp_in_frame;
      snp_out_switch <= slot_mark;
    end
  end

  always_ff @(posedge clk) begin
    snp_out_retry <= !insert && snp_in_retry;
    snp_out_class <= insert ? (insert_combined ? CLASS_CR : CLASS_SNP) : snp_in_class;
    snp_out_dest  <= insert ? (insert_combined ? {1'b0, HOME_STOP} : OP_NODE) : snp_in_dest;
    snp_out_data  <= insert ? message : snp_in_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  no_combined_at_op: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !(snp_in_valid && (snp_in_class == CLASS_CR)));

  request_for_op: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    (power_up_done(rst_n) && snp_in_valid && (snp_in_class != CLASS_CR)) |->
      (snp_in_dest == OP_NODE));

  combined_from_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    (power_up_done(rst_n) && combined_select_valid) |-> |(combined_select & combined_ready));

  for (genvar stop = 0; stop < N_STOPS; stop++) begin : g_check
    answer_tag_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
      (power_up_done(rst_n) && snoop_answer[stop]) |-> (answer_tag[stop] < TAG_WIDTH'(ENTRIES)));

    writeback_never_retried: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
      (power_up_done(rst_n) && snoop_answer[stop] && answer_retry[stop]) |->
        (answer_tag[stop] < TAG_WIDTH'(READS)));
  end

endmodule
