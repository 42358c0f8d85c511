// ============================================================================
// op_pipe.sv : spine pipeline between one tile and the OP
// ============================================================================

module op_pipe
  import ring_pkg::*;
#(
  parameter int STAGES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // tile side
  input  logic                 tile_rsp_valid,
  input  logic [RSP_WIDTH-1:0] tile_rsp_data,
  input  logic                 tile_snp_credit,
  output logic                 tile_rd_credit,
  output logic                 tile_wb_credit,

  // OP side
  output logic                 op_rsp_valid,
  output logic [RSP_WIDTH-1:0] op_rsp_data,
  output logic                 op_snp_credit,
  input  logic                 op_rd_credit,
  input  logic                 op_wb_credit
);

  logic [STAGES-1:0]                rsp_valid;
  logic [STAGES-1:0][RSP_WIDTH-1:0] rsp_data;
  logic [STAGES-1:0]                snp_credit;
  logic [STAGES-1:0]                rd_credit;
  logic [STAGES-1:0]                wb_credit;

  // ==========================================================================
  // Tile to OP
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= '0;
      snp_credit <= '0;
    end
    else begin
      rsp_valid  <= {rsp_valid[STAGES-2:0], tile_rsp_valid};
      snp_credit <= {snp_credit[STAGES-2:0], tile_snp_credit};
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= {rsp_data[STAGES-2:0], tile_rsp_data};
  end

  assign op_rsp_valid  = rsp_valid[STAGES-1];
  assign op_rsp_data   = rsp_data[STAGES-1];
  assign op_snp_credit = snp_credit[STAGES-1];

  // ==========================================================================
  // OP to tile
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit <= '0;
      wb_credit <= '0;
    end
    else begin
      rd_credit <= {rd_credit[STAGES-2:0], op_rd_credit};
      wb_credit <= {wb_credit[STAGES-2:0], op_wb_credit};
    end
  end

  assign tile_rd_credit = rd_credit[STAGES-1];
  assign tile_wb_credit = wb_credit[STAGES-1];

endmodule
