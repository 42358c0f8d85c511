// ============================================================================
// latency_monitor.sv : read latency statistics of one agent
// ============================================================================

module latency_monitor
  import ring_pkg::*;
#(
  parameter int STOP = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // agent ports at the top
  input  logic                  req_valid,
  input  logic [3:0]            req_opcode,
  input  logic [TXN_WIDTH-1:0]  req_txn,
  input  logic                  rdat_valid,
  input  logic [TXN_WIDTH-1:0]  rdat_txn,
  input  logic [3:0]            rdat_kind,

  // register access from the top registers
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [STOP_WIDTH-1:0] access_stop,
  input  logic [2:0]            access_index,
  input  logic [15:0]           access_data,
  output logic [REG_WIDTH-1:0]  read_data
);

  localparam logic [15:0] LIMIT_RESET = 16'd200;
  localparam int          TXNS        = 1 << TXN_WIDTH;

  // register index within the stop's block
  localparam logic [2:0] INDEX_MIN   = 3'd0;
  localparam logic [2:0] INDEX_MAX   = 3'd1;
  localparam logic [2:0] INDEX_SUM   = 3'd2;
  localparam logic [2:0] INDEX_COUNT = 3'd3;
  localparam logic [2:0] INDEX_OVER  = 3'd4;
  localparam logic [2:0] INDEX_LIMIT = 3'd5;
  localparam logic [2:0] INDEX_CLEAR = 3'd6;

  // ==========================================================================
  // Cycle counter
  // ==========================================================================

  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end
    else begin
      now <= now + 16'd1;
    end
  end

  // ==========================================================================
  // Port capture
  // ==========================================================================

  // read requests and the beats that answer them
  logic                 start_valid;
  logic [TXN_WIDTH-1:0] start_txn;
  logic                 beat_valid;
  logic [TXN_WIDTH-1:0] beat_txn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      beat_valid  <= 1'b0;
    end
    else begin
      start_valid <= req_valid && (req_opcode != OPCODE_WB);
      beat_valid  <= rdat_valid && ((rdat_kind == KIND_READ) || (rdat_kind == KIND_FORWARD));
    end
  end

  always_ff @(posedge clk) begin
    start_txn <= req_txn;
    beat_txn  <= rdat_txn;
  end

  // ==========================================================================
  // Start times
  // ==========================================================================

  logic [TXNS-1:0][15:0] start_time;

  for (genvar txn = 0; txn < TXNS; txn++) begin : g_start
    logic        start_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start_valid && (start_txn == TXN_WIDTH'(txn))),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      value <= now;
    end

    assign start_time[txn] = value;
  end

  // ==========================================================================
  // Counter wraps
  // ==========================================================================

  // Each open txn counts the counter's wraps since its start, up to two. A
  // latency over 0xFFFF saturates there: after two wraps, or after one with
  // the counter back at or above the start time.
  logic            wrap;
  logic [TXNS-1:0] wrapped_once;
  logic [TXNS-1:0] wrapped_twice;

  assign wrap = now == 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrapped_once  <= '0;
      wrapped_twice <= '0;
    end
    else begin
      for (int txn = 0; txn < TXNS; txn++) begin
        if (start_valid && (start_txn == TXN_WIDTH'(txn))) begin
          wrapped_once[txn]  <= wrap;
          wrapped_twice[txn] <= 1'b0;
        end
        else if (wrap) begin
          wrapped_once[txn]  <= 1'b1;
          wrapped_twice[txn] <= wrapped_once[txn];
        end
      end
    end
  end

  // ==========================================================================
  // First beats
  // ==========================================================================

  // the beat that finds its first beat already seen is the second one
  logic [TXNS-1:0] first_seen;
  logic            beat_second;

  assign beat_second = beat_valid && first_seen[beat_txn];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_seen <= '0;
    end
    else begin
      for (int txn = 0; txn < TXNS; txn++) begin
        if (start_valid && (start_txn == TXN_WIDTH'(txn))) begin
          first_seen[txn] <= 1'b0;
        end
        else if (beat_valid && (beat_txn == TXN_WIDTH'(txn))) begin
          first_seen[txn] <= !first_seen[txn];
        end
      end
    end
  end

  // ==========================================================================
  // Latency
  // ==========================================================================

  logic        latency_valid;
  logic [15:0] latency;
  logic        latency_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_valid <= 1'b0;
    end
    else begin
      latency_valid <= beat_second;
    end
  end

  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (beat_second),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  logic [16:0] elapsed;
  logic        saturated;

  // bit 16 is the borrow: the counter is below the start time
  assign elapsed   = {1'b0, now} - {1'b0, start_time[beat_txn]};
  assign saturated = wrapped_twice[beat_txn] || (wrapped_once[beat_txn] && !elapsed[16]);

  always_ff @(posedge latency_clk) begin
    latency <= saturated ? 16'hFFFF : elapsed[15:0];
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // The access crosses the spine from the top registers in a cycle of its
  // own and is registered here before it is decoded.
  logic        request_valid;
  logic        request_write;
  logic [2:0]  request_index;
  logic [15:0] request_data;
  logic        selected;
  logic        request_clk;

  assign selected = access_valid && (access_stop == STOP_WIDTH'(STOP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= selected;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= access_write;
    request_index <= access_index;
    request_data  <= access_data;
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic limit_write;
  logic clear;

  assign limit_write = request_valid && request_write && (request_index == INDEX_LIMIT);
  assign clear       = request_valid && request_write && (request_index == INDEX_CLEAR)
                    && request_data[0];

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [15:0] minimum;
  logic [15:0] maximum;
  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic        sum_carry;
  logic [16:0] sum_low_next;
  logic [15:0] count;
  logic [15:0] over;
  logic [15:0] limit;
  logic        statistics_clk;
  logic        sum_high_clk;
  logic        limit_clk;
  logic        count_open;
  logic        over_step;

  // the gates stay open in reset so that the reset values load
  clock_gate u_statistics_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || latency_valid),
    .test_enable (scan_en),
    .gated_clk   (statistics_clk)
  );

  assign count_open   = count != 16'hFFFF;
  assign over_step    = (latency > limit) && (over != 16'hFFFF);
  assign sum_low_next = {1'b0, sum_low} + {1'b0, latency};

  always_ff @(posedge statistics_clk) begin
    if (!rst_n || clear) begin
      minimum <= 16'hFFFF;
      maximum <= '0;
      sum_low <= '0;
      count   <= '0;
      over    <= '0;
    end
    else begin
      minimum <= (latency < minimum) ? latency : minimum;
      maximum <= (latency > maximum) ? latency : maximum;
      sum_low <= sum_low_next[15:0];
      count   <= count + {15'd0, count_open};
      over    <= over + {15'd0, over_step};
    end
  end

  // The sum is split at bit 16 to keep the adder short. The carry out of
  // the low half reaches the high half one cycle later, and a read adds a
  // carry still pending, so every read sees the whole sum.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sum_carry <= 1'b0;
    end
    else begin
      sum_carry <= latency_valid && sum_low_next[16];
    end
  end

  clock_gate u_sum_high_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || sum_carry),
    .test_enable (scan_en),
    .gated_clk   (sum_high_clk)
  );

  always_ff @(posedge sum_high_clk) begin
    if (!rst_n || clear) begin
      sum_high <= '0;
    end
    else begin
      sum_high <= sum_high + 16'd1;
    end
  end

  clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (!rst_n || limit_write),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!rst_n) begin
      limit <= LIMIT_RESET;
    end
    else begin
      limit <= request_data;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  // Zero unless this monitor is read, so that the top can OR all eight. The
  // register here takes the spine crossing back in its own cycle.
  logic [REG_WIDTH-1:0] own_data;
  logic [15:0]          sum_high_read;

  assign sum_high_read = sum_high + {15'd0, sum_carry};

  always_comb begin
    case (request_index)
      INDEX_MIN:   own_data = {16'd0, minimum};
      INDEX_MAX:   own_data = {16'd0, maximum};
      INDEX_SUM:   own_data = {sum_high_read, sum_low};
      INDEX_COUNT: own_data = {16'd0, count};
      INDEX_OVER:  own_data = {16'd0, over};
      INDEX_LIMIT: own_data = {16'd0, limit};
      default:     own_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    read_data <= own_data & {REG_WIDTH{request_valid && !request_write}};
  end

endmodule
