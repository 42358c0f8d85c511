// ============================================================================
// ring_scoreboard.sv : port monitor feeding the reference model
// ============================================================================

module ring_scoreboard
  import ring_tb_pkg::*;
  import reference_model_pkg::*;
(
  input  logic            clk,
  input  longint unsigned cycle,
  input  logic [7:0]      link_up,

  input  logic [7:0]      req_valid,
  input  logic [767:0]    req_data,
  input  logic [7:0]      req_credit,
  input  logic [7:0]      snp_valid,
  input  logic [767:0]    snp_data,
  input  logic [7:0]      rsp_valid,
  input  logic [127:0]    rsp_data,
  input  logic [7:0]      wdat_valid,
  input  logic [127:0]    wdat_header,
  input  logic [2303:0]   wdat_data,
  input  logic [7:0]      wdat_credit,
  input  logic [7:0]      rdat_valid,
  input  logic [127:0]    rdat_header,
  input  logic [2303:0]   rdat_data
);

  timeunit 1ns;
  timeprecision 1ps;

  reference_model model;

  initial model = new();

  always @(posedge clk) begin
    model.step(cycle, link_up, req_valid, req_data, req_credit, snp_valid, snp_data, rsp_valid, rsp_data,
               wdat_valid, wdat_header, wdat_data, wdat_credit, rdat_valid, rdat_header, rdat_data);
  end

endmodule
