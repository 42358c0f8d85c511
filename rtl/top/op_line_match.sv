// ============================================================================
// op_line_match.sv : line equality between ordering-point entries
// ============================================================================

module op_line_match
  import ring_pkg::*;
#(
  parameter int READS      = 16,
  parameter int WRITEBACKS = 8
) (
  input  logic                                   clk,

  // entry being allocated and its line
  input  logic [READS+WRITEBACKS-1:0]            allocate,
  input  logic [LINE_WIDTH-1:0]                  new_line,
  input  logic [READS+WRITEBACKS-1:0][LINE_WIDTH-1:0] entry_line,

  // pairs with the same line
  output logic [READS-1:0][READS-1:0]            read_match,
  output logic [READS-1:0][WRITEBACKS-1:0]       writeback_match
);

  localparam int ENTRIES = READS + WRITEBACKS;

  // ==========================================================================
  // Compare the new line with every stored line
  // ==========================================================================

  logic [ENTRIES-1:0] same_line;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      same_line[entry] = (entry_line[entry] == new_line);
    end
  end

  // ==========================================================================
  // Pair flags
  // ==========================================================================

  localparam int READ_PAIRS = READS * (READS - 1) / 2;

  // position of the read pair (low, high) with low < high
  function automatic int pair_index(input int low, input int high);
    return low * READS - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  // Each pair is written when either of its entries is allocated, and only
  // pairs of two valid entries are ever used, so the flags need no reset.
  logic [READ_PAIRS-1:0]            read_pair;
  logic [READS-1:0][WRITEBACKS-1:0] writeback_pair;

  always_ff @(posedge clk) begin
    for (int low = 0; low < READS; low++) begin
      for (int high = low + 1; high < READS; high++) begin
        if (allocate[low]) begin
          read_pair[pair_index(low, high)] <= same_line[high];
        end
        else if (allocate[high]) begin
          read_pair[pair_index(low, high)] <= same_line[low];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int read = 0; read < READS; read++) begin
      for (int writeback = 0; writeback < WRITEBACKS; writeback++) begin
        if (allocate[read]) begin
          writeback_pair[read][writeback] <= same_line[READS+writeback];
        end
        else if (allocate[READS+writeback]) begin
          writeback_pair[read][writeback] <= same_line[read];
        end
      end
    end
  end

  // ==========================================================================
  // Symmetric read view
  // ==========================================================================

  always_comb begin
    for (int row = 0; row < READS; row++) begin
      for (int column = 0; column < READS; column++) begin
        if (row < column) begin
          read_match[row][column] = read_pair[pair_index(row, column)];
        end
        else if (row > column) begin
          read_match[row][column] = read_pair[pair_index(column, row)];
        end
        else begin
          read_match[row][column] = 1'b0;
        end
      end
    end
  end

  assign writeback_match = writeback_pair;

endmodule
