// ============================================================================
// regring_master.sv : register host port and register-ring master
// ============================================================================

module regring_master
  import ring_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // host port
  input  logic                    reg_req_valid,
  output logic                    reg_req_ready,
  input  logic                    reg_req_write,
  input  logic [15:0]             reg_req_addr,
  input  logic [REG_WIDTH-1:0]    reg_req_wdata,
  output logic                    reg_rsp_valid,
  input  logic                    reg_rsp_ready,
  output logic [REG_WIDTH-1:0]    reg_rsp_rdata,
  output logic                    reg_rsp_error,

  // register ring, out to tile 0 and back from tile 7
  output logic                    regring_out_valid,
  output logic [FLIT_WIDTH-1:0]   regring_out_data,
  input  logic                    regring_in_valid,
  input  logic [FLIT_WIDTH-1:0]   regring_in_data,

  // four-phase handshake to the top registers
  output logic                    top_request,
  output logic                    top_write,
  output logic [OFFSET_WIDTH-1:0] top_offset,
  output logic [REG_WIDTH-1:0]    top_data,
  input  logic                    top_acknowledge,
  input  logic                    top_error,
  input  logic [REG_WIDTH-1:0]    top_read_data,
  input  logic                    ring_active
);

  typedef enum logic [2:0] {
    STATE_IDLE        = 3'd0,
    STATE_SEND        = 3'd1,
    STATE_RING        = 3'd2,
    STATE_TOP_REQUEST = 3'd3,
    STATE_TOP_RELEASE = 3'd4,
    STATE_RESPOND     = 3'd5
  } state_t;

  // ==========================================================================
  // Crossing from the ring domain
  // ==========================================================================

  logic acknowledge_sync;
  logic active_sync;

  sync_2ff #(
    .WIDTH (1),
    .CLEAR (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (top_acknowledge),
    .data_out (acknowledge_sync)
  );

  // The ring status keeps following the ring domain through a register
  // reset. Cleared, it would read as a ring reset for two cycles after the
  // register reset, and a top access taken then would fail.
  sync_2ff #(
    .WIDTH (1),
    .CLEAR (1'b0)
  ) u_active_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_active),
    .data_out (active_sync)
  );

  // ==========================================================================
  // Request decode
  // ==========================================================================

  // Word offsets above 0xFF fit no packet and no node register, so such an
  // access is answered here: a read returns zero and a write is ignored.
  logic [NODE_WIDTH-1:0] request_node;
  logic                  request_offset_high;
  logic                  request_tile;
  logic                  request_broadcast;
  logic                  request_top;
  logic                  request_error;

  assign request_node        = reg_req_addr[15:12];
  assign request_offset_high = reg_req_addr[11:10] != 2'b00;
  assign request_tile        = !request_node[3];
  assign request_broadcast   = (request_node == NODE_BROADCAST) && reg_req_write;
  assign request_top         = request_node == NODE_TOP;
  assign request_error       = !(request_tile || request_broadcast
                              || (request_top && (active_sync || request_offset_high)));

  // byte address bits below the word
  logic unused_byte_offset;

  assign unused_byte_offset = ^reg_req_addr[1:0];

  // ==========================================================================
  // Sequence
  // ==========================================================================

  state_t                          state;
  logic [NODE_WIDTH-1:0]           node;
  logic [$clog2(PACKET_FLITS)-1:0] flit_count;
  logic                            accept;

  assign accept = (state == STATE_IDLE) && reg_req_valid && reg_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      reg_req_ready <= 1'b0;
      reg_rsp_valid <= 1'b0;
      top_request   <= 1'b0;
      flit_count    <= '0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          reg_req_ready <= 1'b1;
          flit_count    <= '0;
          if (accept) begin
            reg_req_ready <= 1'b0;
            if (request_error || request_offset_high) begin
              reg_rsp_valid <= 1'b1;
              state         <= STATE_RESPOND;
            end
            else if (request_tile || request_broadcast) begin
              state <= STATE_SEND;
            end
            else begin
              top_request <= 1'b1;
              state       <= STATE_TOP_REQUEST;
            end
          end
        end
        STATE_SEND: begin
          flit_count <= flit_count + 1'b1;
          if (flit_count == ($bits(flit_count))'(PACKET_FLITS - 1)) begin
            flit_count <= '0;
            state      <= STATE_RING;
          end
        end
        STATE_RING: begin
          if (regring_in_valid) begin
            flit_count <= flit_count + 1'b1;
            if (flit_count == ($bits(flit_count))'(PACKET_FLITS - 1)) begin
              reg_rsp_valid <= 1'b1;
              state         <= STATE_RESPOND;
            end
          end
        end
        STATE_TOP_REQUEST: begin
          if (acknowledge_sync || !active_sync) begin
            top_request <= 1'b0;
            state       <= STATE_TOP_RELEASE;
          end
        end
        STATE_TOP_RELEASE: begin
          if (!acknowledge_sync) begin
            reg_rsp_valid <= 1'b1;
            state         <= STATE_RESPOND;
          end
        end
        default: begin
          if (reg_rsp_ready) begin
            reg_rsp_valid <= 1'b0;
            state         <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Request fields
  // ==========================================================================

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    node       <= request_node;
    top_write  <= reg_req_write;
    top_offset <= reg_req_addr[9:2];
    top_data   <= reg_req_write ? reg_req_wdata : '0;
  end

  // ==========================================================================
  // Packet out
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regring_out_valid <= 1'b0;
    end
    else begin
      regring_out_valid <= state == STATE_SEND;
    end
  end

  always_ff @(posedge clk) begin
    case (flit_count)
      3'd0:    regring_out_data <= {top_write, 1'b0, 1'b0, 1'b0, node};
      3'd1:    regring_out_data <= top_offset;
      3'd2:    regring_out_data <= top_data[7:0];
      3'd3:    regring_out_data <= top_data[15:8];
      3'd4:    regring_out_data <= top_data[23:16];
      default: regring_out_data <= top_data[31:24];
    endcase
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Every node answers with done set, so a packet back without it is an
  // error, as are an error flag from a node, a missing node, a broadcast
  // read and a top access while the ring domain is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_error <= 1'b0;
    end
    else if (accept) begin
      reg_rsp_rdata <= '0;
      reg_rsp_error <= request_error;
    end
    else if ((state == STATE_RING) && regring_in_valid) begin
      if (flit_count == 3'd0) begin
        reg_rsp_error <= regring_in_data[FLIT_ERROR_BIT] || !regring_in_data[FLIT_DONE_BIT];
      end
      else if (!top_write) begin
        // one byte lane per data flit, written out so that every reader of
        // the RTL sees the same lanes
        case (flit_count)
          3'd2:    reg_rsp_rdata[7:0]   <= regring_in_data;
          3'd3:    reg_rsp_rdata[15:8]  <= regring_in_data;
          3'd4:    reg_rsp_rdata[23:16] <= regring_in_data;
          3'd5:    reg_rsp_rdata[31:24] <= regring_in_data;
          default: ;
        endcase
      end
    end
    else if ((state == STATE_TOP_REQUEST) && acknowledge_sync) begin
      reg_rsp_rdata <= top_error ? '0 : top_read_data;
      reg_rsp_error <= top_error;
    end
    else if ((state == STATE_TOP_REQUEST) && !active_sync) begin
      reg_rsp_error <= 1'b1;
    end
  end

endmodule
