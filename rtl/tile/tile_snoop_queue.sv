// ============================================================================
// tile_snoop_queue.sv : snoop queue, agent snoop port and OP credits
// ============================================================================

module tile_snoop_queue
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_held,  // functional checks off (check_hold)
  input  logic                   scan_en,
  input  logic                   link_up,

  // from the snoop-ring decision
  input  logic                   queue_capture,
  input  logic [MSG_WIDTH-1:0]   queue_data,
  input  logic                   queue_copy,
  input  logic                   queue_eject,
  input  logic                   queue_credit,

  // writeback entering the tracker
  input  logic                   writeback_write,
  input  logic [LINE_WIDTH-1:0]  writeback_line,

  // agent answer lookup
  input  logic                   answer_valid,
  input  logic [TAG_WIDTH-1:0]   answer_tag,
  output logic                   answer_retry,

  // agent snoop port
  output logic                   agent_snp_valid,
  output logic [MSG_WIDTH-1:0]   agent_snp_data,
  input  logic                   agent_snp_credit,

  // credit return to the ordering point
  output logic                   op_snp_credit,

  output logic [3:0]             queue_count
);

  localparam int INDEX_WIDTH = $clog2(SQ_DEPTH);

  // ==========================================================================
  // Entry allocation
  // ==========================================================================

  logic [SQ_DEPTH-1:0]    entry_valid;
  logic [SQ_DEPTH-1:0]    entry_delivered;
  logic [SQ_DEPTH-1:0]    entry_combined;
  logic [SQ_DEPTH-1:0]    entry_marked;
  logic [MSG_WIDTH-1:0]   entry [SQ_DEPTH];

  // lowest free entry
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   queue_full;

  always_comb begin
    free_index = '0;
    for (int index = SQ_DEPTH - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_index = INDEX_WIDTH'(index);
      end
    end
  end

  assign queue_full = &entry_valid;

  for (genvar index = 0; index < SQ_DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic [MSG_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_capture && !queue_full && (free_index == INDEX_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= queue_data;
    end

    assign entry[index] = value;
  end

  // ==========================================================================
  // Writeback line match
  // ==========================================================================

  logic [SQ_DEPTH-1:0] writeback_match;
  logic                capture_match;

  always_comb begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      writeback_match[index] = writeback_write && entry_valid[index]
                               && (entry[index][REQ_LINE_HI:REQ_LINE_LO] == writeback_line);
    end
  end

  assign capture_match = writeback_write && (queue_data[REQ_LINE_HI:REQ_LINE_LO] == writeback_line);

  // ==========================================================================
  // Answer lookup
  // ==========================================================================

  // a writeback entering in the same cycle also turns the answer into RETRY
  logic [SQ_DEPTH-1:0] answer_match;

  always_comb begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      answer_match[index] = answer_valid && entry_valid[index] && entry_delivered[index]
                            && !entry_combined[index]
                            && (entry[index][REQ_TAG_HI:REQ_TAG_LO] == answer_tag);
    end
  end

  assign answer_retry = |(answer_match & (entry_marked | writeback_match));

  // ==========================================================================
  // Delivery order
  // ==========================================================================

  logic [INDEX_WIDTH-1:0] order [SQ_DEPTH];
  logic [INDEX_WIDTH-1:0] order_head;
  logic [INDEX_WIDTH-1:0] order_tail;
  logic [3:0]             order_count;
  logic [INDEX_WIDTH-1:0] deliver_index;
  logic                   allocate;

  assign allocate      = queue_copy || queue_eject;
  assign deliver_index = order[order_head];

  always_ff @(posedge clk) begin
    if (allocate) begin
      order[order_tail] <= free_index;
    end
  end

  // ==========================================================================
  // Agent snoop credits
  // ==========================================================================

  logic       snp_credit_in;
  logic [3:0] agent_credits;
  logic       deliver;

  // a credit is usable in the cycle after it arrives at the pin
  assign deliver = (order_count != '0) && ((agent_credits != '0) || snp_credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_credit_in <= 1'b0;
      agent_credits <= '0;
    end
    else begin
      snp_credit_in <= agent_snp_credit && link_up;
      if (deliver) begin
        agent_credits <= agent_credits - 4'(!snp_credit_in);
      end
      else if (snp_credit_in && (agent_credits != 4'hF)) begin
        agent_credits <= agent_credits + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic deliver_combined;

  assign deliver_combined = deliver && entry_combined[deliver_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_delivered <= '0;
      entry_combined  <= '0;
      entry_marked    <= '0;
      order_head      <= '0;
      order_tail      <= '0;
      order_count     <= '0;
    end
    else begin
      entry_marked <= entry_marked | writeback_match;

      if (deliver) begin
        entry_delivered[deliver_index] <= 1'b1;
        order_head                     <= order_head + 1'b1;
      end

      if (deliver_combined) begin
        entry_valid[deliver_index] <= 1'b0;
      end

      for (int index = 0; index < SQ_DEPTH; index++) begin
        if (answer_match[index]) begin
          entry_valid[index] <= 1'b0;
        end
      end

      if (allocate) begin
        entry_valid[free_index]     <= 1'b1;
        entry_delivered[free_index] <= 1'b0;
        entry_combined[free_index]  <= queue_eject;
        entry_marked[free_index]    <= capture_match;
        order_tail                  <= order_tail + 1'b1;
      end

      order_count <= order_count + 4'(allocate) - 4'(deliver);
    end
  end

  // ==========================================================================
  // Snoop port
  // ==========================================================================

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agent_snp_valid <= 1'b0;
    end
    else begin
      agent_snp_valid <= deliver;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    agent_snp_data <= entry[deliver_index];
  end

  // ==========================================================================
  // Ordering-point credits
  // ==========================================================================

  // up to three credits fall due in one cycle, one is returned per cycle
  logic [3:0] credits_due;
  logic [3:0] credits_total;

  assign credits_total = credits_due + 4'(queue_credit) + 4'(|answer_match) + 4'(deliver_combined);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_due   <= '0;
      op_snp_credit <= 1'b0;
    end
    else begin
      op_snp_credit <= credits_total != '0;
      credits_due   <= credits_total - 4'(credits_total != '0);
    end
  end

  always_comb begin
    queue_count = '0;
    for (int index = 0; index < SQ_DEPTH; index++) begin
      queue_count = queue_count + 4'(entry_valid[index]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // the ordering point never sends beyond its credits
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !allocate || !queue_full);

  answer_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |->
      !answer_valid || ((answer_match != '0) && ((answer_match & (answer_match - 1'b1)) == '0)));

  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> credits_due <= 4'(SQ_DEPTH));

endmodule
