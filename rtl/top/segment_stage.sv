// ============================================================================
// segment_stage.sv : snoop-ring and data-ring register of one segment
// ============================================================================

module segment_stage
  import ring_pkg::*;
#(
  parameter int SEGMENT = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // snoop ring
  input  logic                    snp_in_valid,
  input  logic [FRAME_WIDTH-1:0]  snp_in_frame,
  input  logic                    snp_in_switch,
  input  logic                    snp_in_retry,
  input  logic [CLASS_WIDTH-1:0]  snp_in_class,
  input  logic [NODE_WIDTH-1:0]   snp_in_dest,
  input  logic [MSG_WIDTH-1:0]    snp_in_data,
  output logic                    snp_out_valid,
  output logic [FRAME_WIDTH-1:0]  snp_out_frame,
  output logic                    snp_out_switch,
  output logic                    snp_out_retry,
  output logic [CLASS_WIDTH-1:0]  snp_out_class,
  output logic [NODE_WIDTH-1:0]   snp_out_dest,
  output logic [MSG_WIDTH-1:0]    snp_out_data,

  // data ring
  input  logic                    dat_in_valid,
  input  logic [FRAME_WIDTH-1:0]  dat_in_frame,
  input  logic                    dat_in_switch,
  input  logic [HEADER_WIDTH-1:0] dat_in_header,
  input  logic [BEAT_WIDTH-1:0]   dat_in_data,
  output logic                    dat_out_valid,
  output logic [FRAME_WIDTH-1:0]  dat_out_frame,
  output logic                    dat_out_switch,
  output logic [HEADER_WIDTH-1:0] dat_out_header,
  output logic [BEAT_WIDTH-1:0]   dat_out_data
);

  // the segment register sits after both stages of its source tile
  localparam int POSITION = 3 * SEGMENT + 2;

  localparam logic [FRAME_WIDTH-1:0] SNP_RESET_FRAME = reset_frame(F_SNP, POSITION);
  localparam logic [FRAME_WIDTH-1:0] DAT_RESET_FRAME = reset_frame(F_DAT, POSITION);

  // ==========================================================================
  // Snoop ring
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_out_valid  <= 1'b0;
      snp_out_frame  <= SNP_RESET_FRAME;
      snp_out_switch <= 1'b0;
    end
    else begin
      snp_out_valid  <= snp_in_valid;
      snp_out_frame  <= snp_in_frame;
      snp_out_switch <= snp_in_switch;
    end
  end

  always_ff @(posedge clk) begin
    snp_out_retry <= snp_in_retry;
    snp_out_class <= snp_in_class;
    snp_out_dest  <= snp_in_dest;
    snp_out_data  <= snp_in_data;
  end

  // ==========================================================================
  // Data ring
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dat_out_valid  <= 1'b0;
      dat_out_frame  <= DAT_RESET_FRAME;
      dat_out_switch <= 1'b0;
    end
    else begin
      dat_out_valid  <= dat_in_valid;
      dat_out_frame  <= dat_in_frame;
      dat_out_switch <= dat_in_switch;
    end
  end

  always_ff @(posedge clk) begin
    dat_out_header <= dat_in_header;
    dat_out_data   <= dat_in_data;
  end

endmodule
