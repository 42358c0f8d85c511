// ============================================================================
// home_agent.sv : home agent at stop 7 with its memory model
// ============================================================================

module home_agent
  import ring_tb_pkg::*;
  import home_model_pkg::*;
(
  input  logic            clk,
  input  longint unsigned cycle,
  input  logic            link_up,

  output logic            req_valid,
  output logic [95:0]     req_data,
  input  logic            req_credit,

  input  logic            snp_valid,
  input  logic [95:0]     snp_data,
  output logic            snp_credit,

  output logic            rsp_valid,
  output logic [15:0]     rsp_data,
  input  logic            rsp_credit,

  output logic            wdat_valid,
  output logic [15:0]     wdat_header,
  output logic [287:0]    wdat_data,
  input  logic            wdat_credit,

  input  logic            rdat_valid,
  input  logic [15:0]     rdat_header,
  input  logic [287:0]    rdat_data,
  output logic            rdat_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  home_model model;

  // Port registers
  logic            link_seen_q;
  logic            req_valid_q;
  logic [95:0]     req_data_q;
  logic            rsp_valid_q;
  logic [15:0]     rsp_data_q;
  logic            wdat_valid_q;
  logic [15:0]     wdat_header_q;
  logic [287:0]    wdat_data_q;
  logic            snp_credit_q;
  logic            rdat_credit_q;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new(seed);
    link_seen_q = 1'b0;
    req_valid_q = 1'b0;
    req_data_q = '0;
    rsp_valid_q = 1'b0;
    rsp_data_q = '0;
    wdat_valid_q = 1'b0;
    wdat_header_q = '0;
    wdat_data_q = '0;
    snp_credit_q = 1'b0;
    rdat_credit_q = 1'b0;
  end

  // ==========================================================================
  // Port drive
  // ==========================================================================

  always_comb begin
    if (link_up === 1'b1) begin
      req_valid   = req_valid_q;
      req_data    = req_data_q;
      rsp_valid   = rsp_valid_q;
      rsp_data    = rsp_data_q;
      wdat_valid  = wdat_valid_q;
      wdat_header = wdat_header_q;
      wdat_data   = wdat_data_q;
      snp_credit  = snp_credit_q | ~link_seen_q;
      rdat_credit = rdat_credit_q | ~link_seen_q;
    end
    else begin
      req_valid   = 1'b0;
      req_data    = '0;
      rsp_valid   = 1'b0;
      rsp_data    = '0;
      wdat_valid  = 1'b0;
      wdat_header = '0;
      wdat_data   = '0;
      snp_credit  = 1'b0;
      rdat_credit = 1'b0;
    end
  end

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    model.step(cycle, link_up, req_credit, snp_valid, snp_data, rsp_credit, wdat_credit,
               rdat_valid, rdat_header, rdat_data);
    link_seen_q   <= model.link_seen;
    req_valid_q   <= model.req_valid;
    req_data_q    <= model.req_data;
    rsp_valid_q   <= model.rsp_valid;
    rsp_data_q    <= model.rsp_data;
    wdat_valid_q  <= model.wdat_valid;
    wdat_header_q <= model.wdat_header;
    wdat_data_q   <= model.wdat_data;
    snp_credit_q  <= model.snp_credit;
    rdat_credit_q <= model.rdat_credit;
  end

endmodule
