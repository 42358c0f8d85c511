// ============================================================================
// tile_registers.sv : ring-domain register file of the tile
// ============================================================================

module tile_registers
  import ring_pkg::*;
#(
  parameter int DEPTH = BEAT_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [STOP_WIDTH-1:0]         stop_id,

  // access from the register-ring node
  input  logic                          access,
  input  logic                          access_write,
  input  logic [OFFSET_WIDTH-1:0]       access_offset,
  output logic [REG_WIDTH-1:0]          read_data,

  // status
  input  logic                          link_up,
  input  logic [3:0]                    request_count,
  input  logic [3:0]                    tracker_count,
  input  logic [3:0]                    snoop_count,
  input  logic                          bypass_event,

  // reservation tables
  input  logic [F_DAT*STOP_WIDTH-1:0]   dat_active,
  input  logic [F_DAT*STOP_WIDTH-1:0]   dat_shadow,
  input  logic [F_SNP*NODE_WIDTH-1:0]   snp_active,
  input  logic [F_SNP*NODE_WIDTH-1:0]   snp_shadow,
  output logic [2:0]                    dat_shadow_write,
  output logic [3:0]                    snp_shadow_write
);

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic write_strobe;

  assign write_strobe = access && access_write;

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      dat_shadow_write[word] = write_strobe && (access_offset == REG_DAT_SHADOW0 + OFFSET_WIDTH'(word));
    end
    for (int word = 0; word < 4; word++) begin
      snp_shadow_write[word] = write_strobe && (access_offset == REG_SNP_SHADOW0 + OFFSET_WIDTH'(word));
    end
  end

  // ==========================================================================
  // Bypass counter
  // ==========================================================================

  // a write of any value clears the count
  logic [REG_WIDTH-1:0] bypass_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_count <= '0;
    end
    else if (write_strobe && (access_offset == REG_BYPASS_COUNT)) begin
      bypass_count <= '0;
    end
    else if (bypass_event) begin
      bypass_count <= bypass_count + 1'b1;
    end
  end

  // ==========================================================================
  // Table words
  // ==========================================================================

  function automatic logic [REG_WIDTH-1:0] dat_word(input logic [F_DAT*STOP_WIDTH-1:0] owners,
                                                    input int word);
    logic [REG_WIDTH-1:0] value;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      value[slot*4 +: STOP_WIDTH] = owners[(word*8 + slot)*STOP_WIDTH +: STOP_WIDTH];
    end
    return value;
  endfunction

  function automatic logic [REG_WIDTH-1:0] snp_word(input logic [F_SNP*NODE_WIDTH-1:0] owners,
                                                    input int word);
    logic [REG_WIDTH-1:0] value;
    value = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (word*8 + slot < F_SNP) begin
        value[slot*4 +: NODE_WIDTH] = owners[(word*8 + slot)*NODE_WIDTH +: NODE_WIDTH];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    read_data = '0;
    case (access_offset)
      REG_ID:                 read_data = {16'b0, TILE_ID_MAGIC, 4'(DEPTH), 1'b0, stop_id};
      REG_STATUS:             read_data = {16'b0, snoop_count, tracker_count, request_count, 3'b0, link_up};
      REG_BYPASS_COUNT:       read_data = bypass_count;
      REG_DAT_SHADOW0:        read_data = dat_word(dat_shadow, 0);
      REG_DAT_SHADOW0 + 8'd1: read_data = dat_word(dat_shadow, 1);
      REG_DAT_SHADOW0 + 8'd2: read_data = dat_word(dat_shadow, 2);
      REG_SNP_SHADOW0:        read_data = snp_word(snp_shadow, 0);
      REG_SNP_SHADOW0 + 8'd1: read_data = snp_word(snp_shadow, 1);
      REG_SNP_SHADOW0 + 8'd2: read_data = snp_word(snp_shadow, 2);
      REG_SNP_SHADOW0 + 8'd3: read_data = snp_word(snp_shadow, 3);
      REG_DAT_ACTIVE0:        read_data = dat_word(dat_active, 0);
      REG_DAT_ACTIVE0 + 8'd1: read_data = dat_word(dat_active, 1);
      REG_DAT_ACTIVE0 + 8'd2: read_data = dat_word(dat_active, 2);
      REG_SNP_ACTIVE0:        read_data = snp_word(snp_active, 0);
      REG_SNP_ACTIVE0 + 8'd1: read_data = snp_word(snp_active, 1);
      REG_SNP_ACTIVE0 + 8'd2: read_data = snp_word(snp_active, 2);
      REG_SNP_ACTIVE0 + 8'd3: read_data = snp_word(snp_active, 3);
      default:                read_data = '0;
    endcase
  end

endmodule
