// ============================================================================
// tile_inject_buffer.sv : write-data register and injection beat buffer
// ============================================================================

module tile_inject_buffer
  import ring_pkg::*;
#(
  parameter int DEPTH = BEAT_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    checks_held,  // functional checks off (check_hold)
  input  logic                    scan_en,
  input  logic [STOP_WIDTH-1:0]   stop_id,
  input  logic                    link_up,

  // agent write-data port
  input  logic                    agent_wdat_valid,
  input  logic [HEADER_WIDTH-1:0] agent_wdat_header,
  input  logic [BEAT_WIDTH-1:0]   agent_wdat_data,

  // insert candidate
  output logic                    candidate_valid,
  output logic [3:0]              candidate_distance,
  output logic [HEADER_WIDTH-1:0] candidate_header,
  output logic [BEAT_WIDTH-1:0]   candidate_data,
  input  logic                    candidate_pop
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = HEADER_WIDTH + BEAT_WIDTH;

  // ==========================================================================
  // Write-data register
  // ==========================================================================

  logic                    beat_valid;
  logic [HEADER_WIDTH-1:0] beat_header;
  logic [BEAT_WIDTH-1:0]   beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= agent_wdat_valid && link_up;
    end
  end

  always_ff @(posedge clk) begin
    beat_header <= agent_wdat_header;
    beat_data   <= agent_wdat_data;
  end

  // the tile writes the source stop
  logic [HEADER_WIDTH-1:0] write_header;

  always_comb begin
    write_header                              = beat_header;
    write_header[HDR_SOURCE_HI:HDR_SOURCE_LO] = stop_id;
  end

  // ==========================================================================
  // Buffer pointers
  // ==========================================================================

  // A beat in the write-data register goes to the ring at once while the
  // buffer is empty, so a credit returns in four cycles and four credits
  // carry a beat per cycle.
  logic                   from_buffer;
  logic                   buffer_pop;
  logic                   write;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] count;
  logic [INDEX_WIDTH-1:0] head_plus_one;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign from_buffer   = count != '0;
  assign buffer_pop    = candidate_pop && from_buffer;
  assign write         = beat_valid && !(candidate_pop && !from_buffer);
  assign head_plus_one = next_index(head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end
    else begin
      if (write) begin
        tail <= next_index(tail);
      end
      if (buffer_pop) begin
        head <= head_plus_one;
      end
      count <= count + COUNT_WIDTH'(write) - COUNT_WIDTH'(buffer_pop);
    end
  end

  // ==========================================================================
  // Entry storage
  // ==========================================================================

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (tail == INDEX_WIDTH'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {write_header, beat_data};
    end

    assign entry[index] = value;
  end

  // depths that are not a power of two leave pointer codes unused
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [STOP_WIDTH-1:0]  second_dest;

  always_comb begin
    head_entry  = '0;
    second_dest = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (head == INDEX_WIDTH'(index)) begin
        head_entry = entry[index];
      end
      if (head_plus_one == INDEX_WIDTH'(index)) begin
        second_dest = entry[index][BEAT_WIDTH + HDR_DEST_HI -: STOP_WIDTH];
      end
    end
  end

  // ==========================================================================
  // Insert candidate
  // ==========================================================================

  function automatic logic [3:0] distance_to(input logic [STOP_WIDTH-1:0] dest,
                                             input logic [STOP_WIDTH-1:0] stop);
    logic [STOP_WIDTH-1:0] offset;
    offset = dest - stop;
    return (offset == '0) ? 4'd8 : {1'b0, offset};
  endfunction

  // buffer head distance, registered one cycle ahead
  logic [3:0]            buffer_distance;
  logic [STOP_WIDTH-1:0] head_dest;
  logic [STOP_WIDTH-1:0] write_dest;
  logic [STOP_WIDTH-1:0] next_dest;
  logic                  older_entry_next;

  assign head_dest  = head_entry[BEAT_WIDTH + HDR_DEST_HI -: STOP_WIDTH];
  assign write_dest = beat_header[HDR_DEST_HI:HDR_DEST_LO];

  // next head is a stored entry, else the beat now being written
  assign older_entry_next = buffer_pop ? (count > COUNT_WIDTH'(1)) : from_buffer;

  always_comb begin
    if (!older_entry_next) begin
      next_dest = write_dest;
    end
    else if (buffer_pop) begin
      next_dest = second_dest;
    end
    else begin
      next_dest = head_dest;
    end
  end

  always_ff @(posedge clk) begin
    buffer_distance <= distance_to(next_dest, stop_id);
  end

  assign candidate_valid    = from_buffer || beat_valid;
  assign candidate_distance = from_buffer ? buffer_distance : distance_to(write_dest, stop_id);
  assign candidate_header   = from_buffer ? head_entry[ENTRY_WIDTH-1 -: HEADER_WIDTH] : write_header;
  assign candidate_data     = from_buffer ? head_entry[BEAT_WIDTH-1:0] : beat_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !write || (count != COUNT_WIDTH'(DEPTH)) || buffer_pop);

  pop_has_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !candidate_pop || candidate_valid);

endmodule
