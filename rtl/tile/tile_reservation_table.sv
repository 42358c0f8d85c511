// ============================================================================
// tile_reservation_table.sv : active and shadow slot owner tables
// ============================================================================

module tile_reservation_table
  import ring_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // switch marks at the ring input stages
  input  logic                          dat_switch,
  input  logic                          snp_switch,

  // shadow writes, one strobe per register word
  input  logic [2:0]                    dat_shadow_write,
  input  logic [3:0]                    snp_shadow_write,
  input  logic [REG_WIDTH-1:0]          write_data,

  output logic [F_DAT*STOP_WIDTH-1:0]   dat_active,
  output logic [F_DAT*STOP_WIDTH-1:0]   dat_shadow,
  output logic [F_SNP*NODE_WIDTH-1:0]   snp_active,
  output logic [F_SNP*NODE_WIDTH-1:0]   snp_shadow
);

  // ==========================================================================
  // Reset tables
  // ==========================================================================

  logic [F_DAT*STOP_WIDTH-1:0] dat_reset_table;
  logic [F_SNP*NODE_WIDTH-1:0] snp_reset_table;

  always_comb begin
    for (int frame = 0; frame < F_DAT; frame++) begin
      dat_reset_table[frame*STOP_WIDTH +: STOP_WIDTH] = dat_reset_owner(frame);
    end
    for (int frame = 0; frame < F_SNP; frame++) begin
      snp_reset_table[frame*NODE_WIDTH +: NODE_WIDTH] = snp_reset_owner(frame);
    end
  end

  // ==========================================================================
  // Data-ring table
  // ==========================================================================

  // register word k holds frames 8k to 8k+7, one nibble each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_shadow <= dat_reset_table;
    end
    else begin
      for (int frame = 0; frame < F_DAT; frame++) begin
        if (dat_shadow_write[frame / 8]) begin
          dat_shadow[frame*STOP_WIDTH +: STOP_WIDTH] <= write_data[(frame % 8)*4 +: STOP_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_active <= dat_reset_table;
    end
    else if (dat_switch) begin
      dat_active <= dat_shadow;
    end
  end

  // ==========================================================================
  // Snoop-ring table
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_shadow <= snp_reset_table;
    end
    else begin
      for (int frame = 0; frame < F_SNP; frame++) begin
        if (snp_shadow_write[frame / 8]) begin
          snp_shadow[frame*NODE_WIDTH +: NODE_WIDTH] <= write_data[(frame % 8)*4 +: NODE_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_active <= snp_reset_table;
    end
    else if (snp_switch) begin
      snp_active <= snp_shadow;
    end
  end

endmodule
