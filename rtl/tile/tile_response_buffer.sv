// ============================================================================
// tile_response_buffer.sv : agent and tile responses to the OP
// ============================================================================

module tile_response_buffer
  import ring_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   checks_held,  // functional checks off (check_hold)
  input  logic                   link_up,

  // agent response port
  input  logic                   agent_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_WIDTH-1:0]   agent_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // snoop queue lookup
  output logic                   answer_valid,
  output logic [TAG_WIDTH-1:0]   answer_tag,
  input  logic                   answer_retry,

  // SKIP or RETRY made by the tile
  input  logic                   tile_answer_valid,
  input  logic                   tile_answer_retry,
  input  logic [TAG_WIDTH-1:0]   tile_answer_tag,

  // ordering point
  output logic                   op_rsp_valid,
  output logic [RSP_WIDTH-1:0]   op_rsp_data,

  // one entry freed, credit back to the agent
  output logic                   response_freed
);

  localparam int INDEX_WIDTH = $clog2(RSP_DEPTH);
  localparam int ENTRY_WIDTH = 4 + TAG_WIDTH;

  // ==========================================================================
  // Response register
  // ==========================================================================

  logic                 response_valid;
  logic [3:0]           response_code;
  logic [TAG_WIDTH-1:0] response_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end
    else begin
      response_valid <= agent_rsp_valid && link_up;
    end
  end

  // reserved bits are zero and are not kept
  always_ff @(posedge clk) begin
    response_code <= agent_rsp_data[RSP_CODE_HI:RSP_CODE_LO];
    response_tag  <= agent_rsp_data[RSP_TAG_HI:RSP_TAG_LO];
  end

  // COMP_ACK carries a txn and frees no snoop-queue entry
  assign answer_valid = response_valid && (response_code != RSP_COMP_ACK);
  assign answer_tag   = response_tag;

  // ==========================================================================
  // Tile answer register
  // ==========================================================================

  logic                 tile_valid;
  logic                 tile_retry;
  logic [TAG_WIDTH-1:0] tile_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end
    else begin
      tile_valid <= tile_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_retry <= tile_answer_retry;
    tile_tag   <= tile_answer_tag;
  end

  // ==========================================================================
  // Agent response queue
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] entry [RSP_DEPTH];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [INDEX_WIDTH:0]   count;
  logic [3:0]             write_code;
  logic                   pop;
  logic                   pass;
  logic                   write;

  // an answer to a snoop marked by a later writeback becomes RETRY
  assign write_code = answer_retry ? RSP_RETRY : response_code;

  // Tile answers go first, they come at most once per snoop slot. An agent
  // response goes straight on while the queue is empty.
  assign pop   = !tile_valid && (count != '0);
  assign pass  = !tile_valid && (count == '0) && response_valid;
  assign write = response_valid && !pass;

  always_ff @(posedge clk) begin
    if (write) begin
      entry[tail] <= {write_code, response_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (write) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + (INDEX_WIDTH + 1)'(write) - (INDEX_WIDTH + 1)'(pop);
    end
  end

  assign response_freed = pop || pass;

  // ==========================================================================
  // Ordering-point port
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] head_entry;

  assign head_entry = entry[head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_rsp_valid <= 1'b0;
    end
    else begin
      op_rsp_valid <= tile_valid || pop || pass;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      op_rsp_data <= {tile_retry ? RSP_RETRY : RSP_SKIP, 7'b0, tile_tag};
    end
    else if (pop) begin
      op_rsp_data <= {head_entry[ENTRY_WIDTH-1 -: 4], 7'b0, head_entry[TAG_WIDTH-1:0]};
    end
    else begin
      op_rsp_data <= {write_code, 7'b0, response_tag};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !write || (count != (INDEX_WIDTH + 1)'(RSP_DEPTH)) || pop);

  agent_codes_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |->
      !response_valid || ((response_code != RSP_SKIP) && (response_code != RSP_RETRY)));

endmodule
