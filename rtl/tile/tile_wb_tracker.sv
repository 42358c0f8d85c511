// ============================================================================
// tile_wb_tracker.sv : pending-writeback tracker with snoop address match
// ============================================================================

module tile_wb_tracker
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_held,  // functional checks off (check_hold)
  input  logic                   scan_en,
  input  logic [STOP_WIDTH-1:0]  stop_id,

  // writeback from the request port
  input  logic                       writeback_write,
  input  logic [WRITEBACK_WIDTH-1:0] writeback_entry,

  // passing snoop
  input  logic [LINE_WIDTH-1:0]  snoop_line,
  output logic                   tracker_hit,
  input  logic                   tracker_free,

  // send to the ordering point
  output logic                   writeback_pending,
  output logic [MSG_WIDTH-1:0]   writeback_message,
  input  logic                   writeback_sent,
  input  logic [LINE_WIDTH-1:0]  read_line,
  output logic                   read_held,

  output logic [3:0]             tracker_count
);

  localparam int INDEX_WIDTH = $clog2(WBT_DEPTH);

  localparam int ENTRY_WIDTH = WRITEBACK_WIDTH;

  // ==========================================================================
  // Entry state
  // ==========================================================================

  // entries are sent and freed in arrival order, at most one is in flight
  logic [WBT_DEPTH-1:0]   entry_valid;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] send_pointer;
  logic [INDEX_WIDTH-1:0] tail;
  logic [3:0]             unsent_count;
  logic                   head_sent;

  logic                   write;
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign write       = writeback_write;
  assign write_entry = writeback_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      head         <= '0;
      send_pointer <= '0;
      tail         <= '0;
      unsent_count <= '0;
      head_sent    <= 1'b0;
    end
    else begin
      if (write) begin
        entry_valid[tail] <= 1'b1;
        tail              <= tail + 1'b1;
      end

      if (writeback_sent) begin
        send_pointer <= send_pointer + 1'b1;
      end

      unsent_count <= unsent_count + 4'(write) - 4'(writeback_sent);

      if (tracker_free) begin
        entry_valid[head] <= 1'b0;
        head              <= head + 1'b1;
      end

      if (writeback_sent) begin
        head_sent <= 1'b1;
      end
      else if (tracker_free) begin
        head_sent <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] entry [WBT_DEPTH];

  for (genvar index = 0; index < WBT_DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (tail == INDEX_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_entry;
    end

    assign entry[index] = value;
  end

  // ==========================================================================
  // Snoop match
  // ==========================================================================

  logic [WBT_DEPTH-1:0] line_match;

  always_comb begin
    for (int index = 0; index < WBT_DEPTH; index++) begin
      line_match[index] = entry_valid[index] && (entry[index][REQ_LINE_HI:REQ_LINE_LO] == snoop_line);
    end
  end

  assign tracker_hit = |line_match;

  // A read of a line whose writeback has not been sent yet would be served
  // the data that the writeback replaces, so it waits behind it.
  logic [WBT_DEPTH-1:0] read_match;

  always_comb begin
    for (int index = 0; index < WBT_DEPTH; index++) begin
      read_match[index] = entry_valid[index]
                          && !(head_sent && (head == INDEX_WIDTH'(index)))
                          && (entry[index][REQ_LINE_HI:REQ_LINE_LO] == read_line);
    end
  end

  assign read_held = |read_match;

  // ==========================================================================
  // Send
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] send_entry;

  assign send_entry        = entry[send_pointer];
  assign writeback_pending = unsent_count != '0;

  assign writeback_message = {OPCODE_WB,
                              send_entry[ENTRY_WIDTH-1 -: TXN_WIDTH],
                              stop_id,
                              {TAG_WIDTH{1'b0}},
                              {STAMP_WIDTH{1'b0}},
                              4'b0000,
                              send_entry[ENTRY_WIDTH-TXN_WIDTH-1:0]};

  always_comb begin
    tracker_count = '0;
    for (int index = 0; index < WBT_DEPTH; index++) begin
      tracker_count = tracker_count + 4'(entry_valid[index]);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // a writeback never arrives without a free entry
  writeback_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !write || !entry_valid[tail]);

  free_only_sent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |->
      !tracker_free || (head_sent && (entry[head][REQ_LINE_HI:REQ_LINE_LO] == snoop_line)));

  one_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !writeback_sent || !head_sent || tracker_free);

endmodule
