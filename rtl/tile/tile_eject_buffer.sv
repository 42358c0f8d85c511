// ============================================================================
// tile_eject_buffer.sv : ejection beat buffer and agent read-data port
// ============================================================================

module tile_eject_buffer
  import ring_pkg::*;
#(
  parameter int DEPTH = BEAT_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    checks_held,  // functional checks off (check_hold)
  input  logic                    scan_en,
  input  logic                    link_up,

  // from the data-ring decision
  output logic                    eject_has_free,
  input  logic                    eject_capture,
  input  logic                    eject_push,
  input  logic [HEADER_WIDTH-1:0] eject_header,
  input  logic [BEAT_WIDTH-1:0]   eject_data,

  // agent read-data port
  output logic                    agent_rdat_valid,
  output logic [HEADER_WIDTH-1:0] agent_rdat_header,
  output logic [BEAT_WIDTH-1:0]   agent_rdat_data,
  input  logic                    agent_rdat_credit
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = HEADER_WIDTH + BEAT_WIDTH;

  // ==========================================================================
  // Buffer pointers
  // ==========================================================================

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] count;
  logic                   deliver;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign eject_has_free = count != COUNT_WIDTH'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (eject_push) begin
        tail <= next_index(tail);
      end
      if (deliver) begin
        head <= next_index(head);
      end
      count <= count + COUNT_WIDTH'(eject_push) - COUNT_WIDTH'(deliver);
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  // the tail entry takes every beat for this stop, the push keeps it
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (eject_capture && (tail == INDEX_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {eject_header, eject_data};
    end

    assign entry[index] = value;
  end

  // ==========================================================================
  // Agent read-data credits
  // ==========================================================================

  logic       rdat_credit_in;
  logic [3:0] agent_credits;

  // a credit is usable in the cycle after it arrives at the pin
  assign deliver = (count != '0) && ((agent_credits != '0) || rdat_credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdat_credit_in <= 1'b0;
      agent_credits  <= '0;
    end
    else begin
      rdat_credit_in <= agent_rdat_credit && link_up;
      if (deliver) begin
        agent_credits <= agent_credits - 4'(!rdat_credit_in);
      end
      else if (rdat_credit_in && (agent_credits != 4'hF)) begin
        agent_credits <= agent_credits + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read-data port
  // ==========================================================================

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      agent_rdat_valid <= 1'b0;
    end
    else begin
      agent_rdat_valid <= deliver;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // depths that are not a power of two leave pointer codes unused
  logic [ENTRY_WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (head == INDEX_WIDTH'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    agent_rdat_header <= head_entry[ENTRY_WIDTH-1 -: HEADER_WIDTH];
    agent_rdat_data   <= head_entry[BEAT_WIDTH-1:0];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  push_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !eject_push || eject_has_free);

  push_was_captured: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !eject_push || eject_capture);

endmodule
