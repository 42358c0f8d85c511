// ============================================================================
// op_scheduler.sv : snoop issue, completion order and combined responses
// ============================================================================

module op_scheduler
  import ring_pkg::*;
#(
  parameter int READS      = 16,
  parameter int WRITEBACKS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   checks_held,  // functional checks off (check_hold)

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
  input  logic [READS+WRITEBACKS-1:0]            complete_request,
  input  logic [READS+WRITEBACKS-1:0]            complete_retry,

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
  // Issue order
  // ==========================================================================

  // Snoops complete in the order in which they were issued. An entry has at
  // most one snoop on the ring, so the queue of issued tags needs one place
  // per entry. The head is kept decoded, so completion is one AND per entry.
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH   = $clog2(ENTRIES + 1);

  function automatic logic [POINTER_WIDTH-1:0] pointer_after(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [ENTRIES-1:0][TAG_WIDTH-1:0] order_tag;
  logic [POINTER_WIDTH-1:0]          order_read;
  logic [POINTER_WIDTH-1:0]          order_write;
  logic [COUNT_WIDTH-1:0]            order_count;
  logic [ENTRIES-1:0]                order_head;
  logic [ENTRIES-1:0]                order_head_next;
  logic [ENTRIES-1:0]                order_second;
  logic [TAG_WIDTH-1:0]              issued_tag;
  logic                              order_push;
  logic                              order_pop;

  assign order_push = snoop_inserted;

  always_comb begin
    issued_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (snoop_select[entry]) begin
        issued_tag = issued_tag | TAG_WIDTH'(entry);
      end
    end
  end

  // entry of the snoop issued after the head
  always_comb begin
    logic [POINTER_WIDTH-1:0] second_place;
    logic [TAG_WIDTH-1:0]     second_tag;
    second_place = pointer_after(order_read);
    second_tag   = '0;
    for (int place = 0; place < ENTRIES; place++) begin
      if (second_place == POINTER_WIDTH'(place)) begin
        second_tag = order_tag[place];
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      order_second[entry] = second_tag == TAG_WIDTH'(entry);
    end
  end

  always_comb begin
    if (order_pop && (order_count > COUNT_WIDTH'(1))) begin
      order_head_next = order_second;
    end
    else if ((order_pop || (order_count == '0)) && order_push) begin
      order_head_next = snoop_select;
    end
    else if (order_pop) begin
      order_head_next = '0;
    end
    else begin
      order_head_next = order_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
      order_head  <= '0;
    end
    else begin
      if (order_push) begin
        order_write <= pointer_after(order_write);
      end
      if (order_pop) begin
        order_read <= pointer_after(order_read);
      end
      order_count <= order_count + COUNT_WIDTH'(order_push) - COUNT_WIDTH'(order_pop);
      order_head  <= order_head_next;
    end
  end

  // places are read only between the pointers, so they need no reset
  always_ff @(posedge clk) begin
    if (order_push) begin
      order_tag[order_write] <= issued_tag;
    end
  end

  // ==========================================================================
  // Completion and combined response
  // ==========================================================================

  // The head completes when its snoop is back and every stop has answered.
  // Without a retry it needs the combined-response register, which is free
  // or sends its response in this cycle, so responses leave in issue order.
  logic combined_room;
  logic combined_grant;

  assign combined_room  = !combined_select_valid || combined_inserted;
  assign complete_grant = order_head & complete_request
                        & (complete_retry | {ENTRIES{combined_room}});
  assign order_pop      = |complete_grant;
  assign combined_grant = |(complete_grant & ~complete_retry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_select       <= '0;
      combined_select_valid <= 1'b0;
    end
    else if (combined_grant) begin
      combined_select       <= complete_grant;
      combined_select_valid <= 1'b1;
    end
    else if (combined_inserted) begin
      combined_select       <= '0;
      combined_select_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  snoop_select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> $onehot0(snoop_select));

  combined_select_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> $onehot0(combined_select));

  order_head_onehot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> $onehot0(order_head) && ((order_head == '0) == (order_count == '0)));

  order_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> (order_count < COUNT_WIDTH'(ENTRIES)) || !order_push || order_pop);

endmodule
