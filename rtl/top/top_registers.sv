// ============================================================================
// top_registers.sv : node 8 registers in the ring clock domain
// ============================================================================

module top_registers
  import ring_pkg::*;
#(
  parameter int MONITOR_STAGES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // four-phase handshake from the register-ring master
  input  logic                              host_request,
  input  logic                              host_write,
  input  logic [OFFSET_WIDTH-1:0]           host_offset,
  input  logic [REG_WIDTH-1:0]              host_data,
  output logic                              host_acknowledge,
  output logic                              host_error,
  output logic [REG_WIDTH-1:0]              host_read_data,
  output logic                              ring_active,

  // ordering point
  output logic                              switch_request,
  output logic                              shadow_write,
  output logic [1:0]                        shadow_word,
  output logic [REG_WIDTH-1:0]              shadow_data,
  input  logic [F_SNP*NODE_WIDTH-1:0]       shadow_owners,
  input  logic [7:0]                        switch_count,
  input  logic [OP_ENTRIES-1:0]             entry_valid,
  input  logic [N_STOPS*OP_RD_CREDITS-1:0]  read_parked,

  // latency monitors along the spine
  output logic                              monitor_valid,
  output logic                              monitor_write,
  output logic [STOP_WIDTH-1:0]             monitor_stop,
  output logic [2:0]                        monitor_index,
  output logic [15:0]                       monitor_data,
  input  logic [N_STOPS-1:0][REG_WIDTH-1:0] monitor_read_data
);

  // word offsets of node 8
  localparam logic [OFFSET_WIDTH-1:0] WORD_ID           = 8'h00;
  localparam logic [OFFSET_WIDTH-1:0] WORD_OP_STATUS    = 8'h01;
  localparam logic [OFFSET_WIDTH-1:0] WORD_TABLE_SWITCH = 8'h02;
  localparam logic [OFFSET_WIDTH-1:0] WORD_SWITCH_COUNT = 8'h03;
  localparam logic [OFFSET_WIDTH-1:0] WORD_SNP_SHADOW0  = 8'h08;
  localparam logic [OFFSET_WIDTH-1:0] WORD_SNP_SHADOW1  = 8'h09;
  localparam logic [OFFSET_WIDTH-1:0] WORD_SNP_SHADOW2  = 8'h0A;
  localparam logic [OFFSET_WIDTH-1:0] WORD_SNP_SHADOW3  = 8'h0B;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic request_sync;

  // The request synchronizer keeps running through a ring reset, so that a
  // request still high from before the reset is seen as such.
  sync_2ff #(
    .WIDTH (1),
    .CLEAR (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (host_request),
    .data_out (request_sync)
  );

  // A request still high from before a ring reset is not served but answered
  // with an error, so that the master never waits on a reset that was too
  // short for its synchronizer. A monitor access passes the spine pipeline
  // down, takes one cycle in the monitor, passes the pipeline back up and
  // takes one cycle in the merge register. Every access waits for them.
  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_ACCESS  = 3'd1,
    STATE_REQUEST = 3'd2,
    STATE_READ    = 3'd3,
    STATE_MERGE   = 3'd4,
    STATE_COLLECT = 3'd5,
    STATE_DONE    = 3'd6
  } state_t;

  state_t                  state;
  logic                    armed;
  logic                    access_write;
  logic [OFFSET_WIDTH-1:0] access_offset;
  logic [REG_WIDTH-1:0]    access_data;
  logic [REG_WIDTH-1:0]    local_data;
  logic                    monitor_region;
  logic                    start;
  logic                    refuse;
  logic [3:0]              wait_count;

  assign monitor_region = access_offset[7:6] == 2'b01;
  assign start          = (state == STATE_IDLE) && request_sync && armed;
  assign refuse         = (state == STATE_IDLE) && request_sync && !armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      armed         <= 1'b0;
      monitor_valid <= 1'b0;
      wait_count    <= '0;
    end
    else begin
      monitor_valid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (!request_sync) begin
            armed <= 1'b1;
          end
          if (start) begin
            state <= STATE_ACCESS;
          end
          if (refuse) begin
            state <= STATE_DONE;
          end
        end
        STATE_ACCESS: begin
          monitor_valid <= monitor_region;
          wait_count    <= 4'(2 * MONITOR_STAGES);
          state         <= STATE_REQUEST;
        end
        STATE_REQUEST: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == '0) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          state <= STATE_MERGE;
        end
        STATE_MERGE: begin
          state <= STATE_COLLECT;
        end
        STATE_COLLECT: begin
          state <= STATE_DONE;
        end
        default: begin
          if (!request_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The master may still hold an acknowledge from before a ring reset, so the
  // acknowledge and the error flag have no reset and follow the request
  // through it. The read data is written only before the acknowledge.
  logic answer;

  assign answer = rst_n && request_sync && !host_acknowledge
               && ((state == STATE_COLLECT) || refuse);

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      host_acknowledge <= 1'b0;
    end
    else if (answer) begin
      host_acknowledge <= 1'b1;
      host_error       <= refuse;
    end
  end

  // The host fields are held by the master from before its request until
  // the acknowledge, so they are stable when the synchronized request is.
  logic access_clk;
  logic read_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write  <= host_write;
    access_offset <= host_offset;
    access_data   <= host_data;
  end

  // monitor read data, zero from every monitor that is not read
  logic [REG_WIDTH-1:0] monitor_any;
  logic [REG_WIDTH-1:0] monitor_merge;
  logic                 merge_clk;

  always_comb begin
    monitor_any = '0;
    for (int stop = 0; stop < N_STOPS; stop++) begin
      monitor_any = monitor_any | monitor_read_data[stop];
    end
  end

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (state == STATE_MERGE),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    monitor_merge <= monitor_any;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((state == STATE_ACCESS) || (state == STATE_COLLECT)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == STATE_ACCESS) begin
      host_read_data <= access_write ? '0 : local_data;
    end
    else begin
      host_read_data <= host_read_data | monitor_merge;
    end
  end

  // ==========================================================================
  // Ring domain status
  // ==========================================================================

  // high from the first cycle after a ring reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_active <= 1'b0;
    end
    else begin
      ring_active <= 1'b1;
    end
  end

  // ==========================================================================
  // Local registers
  // ==========================================================================

  logic [4:0] entries_in_use;
  logic [4:0] parked_reads;

  always_comb begin
    entries_in_use = '0;
    for (int entry = 0; entry < OP_ENTRIES; entry++) begin
      entries_in_use = entries_in_use + 5'(entry_valid[entry]);
    end
    parked_reads = '0;
    for (int entry = 0; entry < N_STOPS * OP_RD_CREDITS; entry++) begin
      parked_reads = parked_reads + 5'(read_parked[entry]);
    end
  end

  always_comb begin
    local_data = '0;
    case (access_offset)
      WORD_ID:           local_data = TOP_ID_VALUE;
      WORD_OP_STATUS:    local_data = {19'd0, parked_reads, 3'd0, entries_in_use};
      WORD_SWITCH_COUNT: local_data = {24'd0, switch_count};
      WORD_SNP_SHADOW0:  local_data = shadow_owners[0 +: REG_WIDTH];
      WORD_SNP_SHADOW1:  local_data = shadow_owners[REG_WIDTH +: REG_WIDTH];
      WORD_SNP_SHADOW2:  local_data = shadow_owners[2*REG_WIDTH +: REG_WIDTH];
      WORD_SNP_SHADOW3:  local_data = {28'd0, shadow_owners[3*REG_WIDTH +: NODE_WIDTH]};
      default:           local_data = '0;
    endcase
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic write_now;

  assign write_now = (state == STATE_ACCESS) && access_write;

  assign switch_request = write_now && (access_offset == WORD_TABLE_SWITCH) && access_data[0];
  assign shadow_write   = write_now && (access_offset[7:2] == WORD_SNP_SHADOW0[7:2]);
  assign shadow_word    = access_offset[1:0];
  assign shadow_data    = access_data;

  // monitor fields stay stable from the access to the acknowledge
  assign monitor_write = access_write;
  assign monitor_stop  = access_offset[5:3];
  assign monitor_index = access_offset[2:0];
  assign monitor_data  = access_data[15:0];

endmodule
