// ============================================================================
// tile_request_queue.sv : agent request register and read request queue
// ============================================================================

module tile_request_queue
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_held,  // functional checks off (check_hold)
  input  logic                   scan_en,
  input  logic [STOP_WIDTH-1:0]  stop_id,
  input  logic                   link_up,

  // agent request port
  input  logic                   agent_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MSG_WIDTH-1:0]   agent_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // registered request, writebacks go to the tracker
  output logic                       request_valid,
  output logic                       writeback_write,
  output logic [WRITEBACK_WIDTH-1:0] writeback_entry,

  // send to the ordering point
  output logic                   read_pending,
  output logic [MSG_WIDTH-1:0]   read_message,
  input  logic                   read_sent,

  output logic [3:0]             queue_count
);

  localparam int INDEX_WIDTH = $clog2(RQ_DEPTH);

  // stored fields: opcode, txn, reserved bits and address
  localparam int ENTRY_WIDTH = 4 + TXN_WIDTH + RESERVED_WIDTH + ADDRESS_WIDTH;

  // ==========================================================================
  // Request register
  // ==========================================================================

  // source, tag, stamp and result are not kept, the tile writes them on send
  logic [3:0]                              request_opcode;
  logic [TXN_WIDTH-1:0]                    request_txn;
  logic [RESERVED_WIDTH+ADDRESS_WIDTH-1:0] request_body;
  logic                                    request_is_writeback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= agent_req_valid && link_up;
    end
  end

  always_ff @(posedge clk) begin
    request_opcode <= agent_req_data[REQ_OPCODE_HI:REQ_OPCODE_LO];
    request_txn    <= agent_req_data[REQ_TXN_HI:REQ_TXN_LO];
    request_body   <= agent_req_data[REQ_RESERVED_HI:REQ_ADDRESS_LO];
  end

  assign request_is_writeback = request_opcode == OPCODE_WB;
  assign writeback_write      = request_valid && request_is_writeback;
  assign writeback_entry      = {request_txn, request_body};

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic                   write;
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign write       = request_valid && !request_is_writeback;
  assign write_entry = {request_opcode, request_txn, request_body};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      queue_count <= '0;
    end
    else begin
      if (write) begin
        tail <= tail + 1'b1;
      end
      if (read_sent) begin
        head <= head + 1'b1;
      end
      queue_count <= queue_count + 4'(write) - 4'(read_sent);
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] entry [RQ_DEPTH];

  for (genvar index = 0; index < RQ_DEPTH; index++) begin : g_entry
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
  // Queue head
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] head_entry;

  assign head_entry   = entry[head];
  assign read_pending = queue_count != '0;
  assign read_message = {head_entry[ENTRY_WIDTH-1 -: 4 + TXN_WIDTH],
                         stop_id,
                         {TAG_WIDTH{1'b0}},
                         {STAMP_WIDTH{1'b0}},
                         4'b0000,
                         head_entry[RESERVED_WIDTH+ADDRESS_WIDTH-1:0]};

  // ==========================================================================
  // Checks
  // ==========================================================================

  read_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !write || (queue_count != 4'(RQ_DEPTH)));

  send_from_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !read_sent || (queue_count != '0));

endmodule
