// ============================================================================
// tile_regring_node.sv : register-ring node and ring-domain handshake
// ============================================================================

module tile_regring_node
  import ring_pkg::*;
(
  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  logic                     clk_ring,
  input  logic                     rst_ring_n,
  input  logic [STOP_WIDTH-1:0]    stop_id,

  // register ring
  input  logic                     regring_in_valid,
  input  logic [FLIT_WIDTH-1:0]    regring_in_data,
  output logic                     regring_out_valid,
  output logic [FLIT_WIDTH-1:0]    regring_out_data,

  // ring-domain access
  input  logic                     link_up,
  output logic                     access,
  output logic                     access_write,
  output logic [OFFSET_WIDTH-1:0]  access_offset,
  output logic [REG_WIDTH-1:0]     access_data,
  input  logic [REG_WIDTH-1:0]     read_data
);

  // ==========================================================================
  // Register-domain state
  // ==========================================================================

  typedef enum logic [1:0] {
    NODE_PASS,
    NODE_REQUEST,
    NODE_RELEASE,
    NODE_SEND
  } node_state_t;

  node_state_t             state;
  logic [2:0]              flit_index;
  logic [2:0]              send_index;
  logic                    holding;
  logic                    request;

  // held packet
  logic                    packet_write;
  logic                    packet_error;
  logic [NODE_WIDTH-1:0]   packet_node;
  logic [OFFSET_WIDTH-1:0] packet_offset;
  logic [REG_WIDTH-1:0]    packet_data;

  // ring-domain answer
  logic                    acknowledge;
  logic                    ring_error;
  logic [REG_WIDTH-1:0]    ring_read_data;

  logic                    acknowledge_seen;
  logic                    ring_ready_seen;

  sync_2ff #(.WIDTH(1), .CLEAR(1'b1)) u_acknowledge_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff #(.WIDTH(1), .CLEAR(1'b1)) u_ready_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .data_in  (link_up),
    .data_out (ring_ready_seen)
  );

  // ==========================================================================
  // Flit decode
  // ==========================================================================

  logic [NODE_WIDTH-1:0] header_node;
  logic                  header_done;
  logic                  addressed;
  logic                  last_flit;

  assign header_node = regring_in_data[FLIT_NODE_HI:FLIT_NODE_LO];
  assign header_done = regring_in_data[FLIT_DONE_BIT];
  assign addressed   = ((header_node == {1'b0, stop_id}) && !header_done)
                       || (header_node == NODE_BROADCAST);
  assign last_flit   = flit_index == 3'(PACKET_FLITS - 1);

  // ==========================================================================
  // Register-domain sequence
  // ==========================================================================

  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      state             <= NODE_PASS;
      flit_index        <= '0;
      send_index        <= '0;
      holding           <= 1'b0;
      request           <= 1'b0;
      regring_out_valid <= 1'b0;
    end
    else begin
      regring_out_valid <= 1'b0;

      case (state)
        NODE_PASS: begin
          if (regring_in_valid) begin
            flit_index <= last_flit ? '0 : flit_index + 1'b1;

            if (flit_index == '0) begin
              holding           <= addressed;
              regring_out_valid <= !addressed;
            end
            else begin
              regring_out_valid <= !holding;
              if (holding && last_flit) begin
                state   <= NODE_REQUEST;
                request <= 1'b1;
              end
            end
          end
        end

        // an access made while the ring domain is in reset ends with an error
        NODE_REQUEST: begin
          if (acknowledge_seen || !ring_ready_seen) begin
            state   <= NODE_RELEASE;
            request <= 1'b0;
          end
        end

        NODE_RELEASE: begin
          if (!acknowledge_seen) begin
            state      <= NODE_SEND;
            send_index <= '0;
          end
        end

        NODE_SEND: begin
          regring_out_valid <= 1'b1;
          send_index        <= send_index + 1'b1;
          if (send_index == 3'(PACKET_FLITS - 1)) begin
            state   <= NODE_PASS;
            holding <= 1'b0;
          end
        end

        default: begin
          state <= NODE_PASS;
        end
      endcase
    end
  end

  // ==========================================================================
  // Packet capture and answer
  // ==========================================================================

  always_ff @(posedge clk_reg) begin
    case (state)
      NODE_PASS: begin
        if (regring_in_valid) begin
          if (flit_index == '0) begin
            packet_write <= regring_in_data[FLIT_WRITE_BIT];
            packet_error <= regring_in_data[FLIT_ERROR_BIT];
            packet_node  <= header_node;
          end
          else if (flit_index == 3'd1) begin
            packet_offset <= regring_in_data;
          end
          else if (flit_index == 3'd2) begin
            packet_data[7:0] <= regring_in_data;
          end
          else if (flit_index == 3'd3) begin
            packet_data[15:8] <= regring_in_data;
          end
          else if (flit_index == 3'd4) begin
            packet_data[23:16] <= regring_in_data;
          end
          else begin
            packet_data[31:24] <= regring_in_data;
          end
        end
      end

      NODE_REQUEST: begin
        if (acknowledge_seen) begin
          packet_error <= packet_error || ring_error;
          if (!packet_write) begin
            packet_data <= ring_error ? '0 : ring_read_data;
          end
        end
        else if (!ring_ready_seen) begin
          packet_error <= 1'b1;
          if (!packet_write) begin
            packet_data <= '0;
          end
        end
      end

      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  always_ff @(posedge clk_reg) begin
    if (state == NODE_SEND) begin
      case (send_index)
        3'd0:    regring_out_data <= {packet_write, 1'b1, packet_error, 1'b0, packet_node};
        3'd1:    regring_out_data <= packet_offset;
        3'd2:    regring_out_data <= packet_data[7:0];
        3'd3:    regring_out_data <= packet_data[15:8];
        3'd4:    regring_out_data <= packet_data[23:16];
        default: regring_out_data <= packet_data[31:24];
      endcase
    end
    else begin
      regring_out_data <= regring_in_data;
    end
  end

  // ==========================================================================
  // Ring-domain side
  // ==========================================================================

  // The request synchronizer keeps running through a ring reset, so a request
  // still raised from before the reset is seen and answered with an error.
  // The register side may still hold an acknowledge from before a ring reset,
  // so the answer flops have no reset and follow the request through it, and
  // only an access made outside reset loads the read data.
  logic request_seen;
  logic armed;

  sync_2ff #(.WIDTH(1), .CLEAR(1'b0)) u_request_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      armed <= 1'b0;
    end
    else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!request_seen) begin
      acknowledge <= 1'b0;
    end
    else if (!acknowledge) begin
      acknowledge <= 1'b1;
      ring_error  <= !access;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (access) begin
      ring_read_data <= read_data;
    end
  end

  // packet fields are held steady from before the request until its release
  assign access        = rst_ring_n && armed && request_seen && !acknowledge;
  assign access_write  = packet_write;
  assign access_offset = packet_offset;
  assign access_data   = packet_data;

endmodule
