// ============================================================================
// op_scheduler.sv : snoop issue order and combined-response choice
// ============================================================================

module op_scheduler
  import ring_pkg::*;
#(
  parameter int READS      = 16,
  parameter int WRITEBACKS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // allocation, for the age order
  input  logic [READS-1:0]                       allocate_read,
  input  logic [WRITEBACKS-1:0]                  allocate_writeback,

  // entry state
  input  logic [WRITEBACKS-1:0]                  writeback_waiting,
  input  logic [READS-1:0]                       read_waiting,
  input  logic [READS-1:0]                       read_due,
  input  logic [READS-1:0]                       read_released,
  input  logic [READS-1:0]                       read_busy,
  input  logic [READS-1:0][READS-1:0]            read_match,
  input  logic [READS+WRITEBACKS-1:0]            combined_ready,
  input  logic [READS+WRITEBACKS-1:0]            complete_request,

  // what the ring port did with the last choice
  input  logic                                   snoop_inserted,
  input  logic                                   combined_inserted,

  // choices
  output logic [READS+WRITEBACKS-1:0]            snoop_select,
  output logic                                   snoop_select_valid,
  output logic [READS+WRITEBACKS-1:0]            combined_select,
  output logic                                   combined_select_valid,
  output logic [READS+WRITEBACKS-1:0]            complete_grant
);

  localparam int ENTRIES          = READS + WRITEBACKS;
  localparam int READ_PAIRS       = READS * (READS - 1) / 2;
  localparam int WRITEBACK_PAIRS  = WRITEBACKS * (WRITEBACKS - 1) / 2;

  function automatic int pair_index(input int size, input int low, input int high);
    return low * size - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] grant;
    logic               taken;
    grant = '0;
    taken = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant[entry] = request[entry] && !taken;
      taken        = taken || request[entry];
    end
    return grant;
  endfunction

  function automatic logic [READS-1:0] lowest_read(input logic [READS-1:0] request);
    logic [READS-1:0] grant;
    logic             taken;
    grant = '0;
    taken = 1'b0;
    for (int entry = 0; entry < READS; entry++) begin
      grant[entry] = request[entry] && !taken;
      taken        = taken || request[entry];
    end
    return grant;
  endfunction

  // ==========================================================================
  // Age order
  // ==========================================================================

  // A pair bit is set while its lower-numbered entry is the older one. A new
  // entry is younger than every other, and only pairs of valid entries are
  // used, so the bits need no reset.
  logic [READ_PAIRS-1:0]      read_age;
  logic [WRITEBACK_PAIRS-1:0] writeback_age;

  always_ff @(posedge clk) begin
    for (int low = 0; low < READS; low++) begin
      for (int high = low + 1; high < READS; high++) begin
        if (allocate_read[low]) begin
          read_age[pair_index(READS, low, high)] <= 1'b0;
        end
        else if (allocate_read[high]) begin
          read_age[pair_index(READS, low, high)] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int low = 0; low < WRITEBACKS; low++) begin
      for (int high = low + 1; high < WRITEBACKS; high++) begin
        if (allocate_writeback[low]) begin
          writeback_age[pair_index(WRITEBACKS, low, high)] <= 1'b0;
        end
        else if (allocate_writeback[high]) begin
          writeback_age[pair_index(WRITEBACKS, low, high)] <= 1'b1;
        end
      end
    end
  end

  // elder[entry][other] is set when other is the older of the two
  logic [READS-1:0][READS-1:0]           read_elder;
  logic [WRITEBACKS-1:0][WRITEBACKS-1:0] writeback_elder;

  always_comb begin
    for (int entry = 0; entry < READS; entry++) begin
      for (int other = 0; other < READS; other++) begin
        if (entry < other) begin
          read_elder[entry][other] = !read_age[pair_index(READS, entry, other)];
        end
        else if (entry > other) begin
          read_elder[entry][other] = read_age[pair_index(READS, other, entry)];
        end
        else begin
          read_elder[entry][other] = 1'b0;
        end
      end
    end
    for (int entry = 0; entry < WRITEBACKS; entry++) begin
      for (int other = 0; other < WRITEBACKS; other++) begin
        if (entry < other) begin
          writeback_elder[entry][other] = !writeback_age[pair_index(WRITEBACKS, entry, other)];
        end
        else if (entry > other) begin
          writeback_elder[entry][other] = writeback_age[pair_index(WRITEBACKS, other, entry)];
        end
        else begin
          writeback_elder[entry][other] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Snoop candidates
  // ==========================================================================

  // The entry issued in this cycle has not changed phase yet, so it is taken
  // out here. The registered choice already counts as busy for its line.
  logic [ENTRIES-1:0]    issued;
  logic [READS-1:0]      line_taken;
  logic [READS-1:0]      blocked;
  logic [WRITEBACKS-1:0] writeback_candidate;
  logic [READS-1:0]      released_candidate;
  logic [READS-1:0]      due_candidate;
  logic [READS-1:0]      waiting_candidate;

  assign issued     = snoop_select & {ENTRIES{snoop_inserted}};
  assign line_taken = read_busy | snoop_select[READS-1:0];

  always_comb begin
    for (int read = 0; read < READS; read++) begin
      blocked[read] = |(read_match[read] & line_taken);
    end
  end

  assign writeback_candidate = writeback_waiting & ~issued[ENTRIES-1:READS];
  assign released_candidate  = read_released & ~issued[READS-1:0];
  assign due_candidate       = read_due & ~issued[READS-1:0];
  assign waiting_candidate   = read_waiting & ~blocked & ~issued[READS-1:0];

  // ==========================================================================
  // Choice within each class
  // ==========================================================================

  logic [WRITEBACKS-1:0] writeback_choice;
  logic [READS-1:0]      released_choice;
  logic [READS-1:0]      due_choice;
  logic [READS-1:0]      waiting_choice;
  // oldest writeback and oldest waiting read: no other candidate is older
  always_comb begin
    for (int entry = 0; entry < WRITEBACKS; entry++) begin
      writeback_choice[entry] = writeback_candidate[entry]
                             && !(|(writeback_candidate & writeback_elder[entry]));
    end
    for (int entry = 0; entry < READS; entry++) begin
      waiting_choice[entry] = waiting_candidate[entry]
                           && !(|(waiting_candidate & read_elder[entry]));
    end
  end

  // released and retried reads go out at once, lowest entry first
  assign released_choice = lowest_read(released_candidate);
  assign due_choice      = lowest_read(due_candidate);

  // ==========================================================================
  // Snoop choice, in issue order
  // ==========================================================================

  logic [ENTRIES-1:0] snoop_next;

  always_comb begin
    if (|writeback_candidate) begin
      snoop_next = {writeback_choice, {READS{1'b0}}};
    end
    else if (|released_candidate) begin
      snoop_next = {{WRITEBACKS{1'b0}}, released_choice};
    end
    else if (|due_candidate) begin
      snoop_next = {{WRITEBACKS{1'b0}}, due_choice};
    end
    else begin
      snoop_next = {{WRITEBACKS{1'b0}}, waiting_choice};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_select       <= '0;
      snoop_select_valid <= 1'b0;
    end
    else begin
      snoop_select       <= snoop_next;
      snoop_select_valid <= |snoop_next;
    end
  end

  // ==========================================================================
  // Combined response choice
  // ==========================================================================

  logic [ENTRIES-1:0] combined_next;

  assign combined_next = lowest_one(combined_ready & ~(combined_select & {ENTRIES{combined_inserted}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_select       <= '0;
      combined_select_valid <= 1'b0;
    end
    else begin
      combined_select       <= combined_next;
      combined_select_valid <= |combined_next;
    end
  end

  // ==========================================================================
  // Completion, one entry per cycle
  // ==========================================================================

  assign complete_grant = lowest_one(complete_request);

  // ==========================================================================
  // Checks
  // ==========================================================================

  snoop_select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(snoop_select));

  combined_select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(combined_select));

endmodule
