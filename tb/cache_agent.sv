// ============================================================================
// cache_agent.sv : CPU cluster or I/O agent with an MSI cache
// ============================================================================

module cache_agent
  import ring_tb_pkg::*;
  import cache_model_pkg::*;
#(
  parameter int STOP = 0
) (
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

  cache_model model;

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
  logic            junk_active_q;
  logic [4:0]      junk_valid_q;
  logic [95:0]     junk_request_q;
  logic [15:0]     junk_header_q;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new(STOP, seed);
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
    junk_active_q = 1'b0;
    junk_valid_q = '0;
    junk_request_q = '0;
    junk_header_q = '0;
  end

  // ==========================================================================
  // Port drive
  // ==========================================================================

  // The first snoop and read-data credits go out combinationally in the
  // first cycle that agent_link_up is high. Junk is driven only while the
  // link is low, to check that the tile ignores it.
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
    else if (junk_active_q) begin
      req_valid   = junk_valid_q[0];
      req_data    = junk_request_q;
      rsp_valid   = junk_valid_q[1];
      rsp_data    = junk_request_q[15:0];
      wdat_valid  = junk_valid_q[2];
      wdat_header = junk_header_q;
      wdat_data   = {3{junk_request_q}};
      snp_credit  = junk_valid_q[3];
      rdat_credit = junk_valid_q[4];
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
    link_seen_q    <= model.link_seen;
    req_valid_q    <= model.req_valid;
    req_data_q     <= model.req_data;
    rsp_valid_q    <= model.rsp_valid;
    rsp_data_q     <= model.rsp_data;
    wdat_valid_q   <= model.wdat_valid;
    wdat_header_q  <= model.wdat_header;
    wdat_data_q    <= model.wdat_data;
    snp_credit_q   <= model.snp_credit;
    rdat_credit_q  <= model.rdat_credit;
    junk_active_q  <= model.junk_active;
    junk_valid_q   <= model.junk_valid;
    junk_request_q <= model.junk_request;
    junk_header_q  <= model.junk_header;
  end

endmodule
