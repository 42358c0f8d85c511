// ============================================================================
// op_table.sv : OP reservation table, shadow copy and table switch
// ============================================================================

module op_table
  import ring_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        checks_held,  // functional checks off (check_hold)

  // snoop ring: frame about to reach the OP, and the mark now at the OP
  input  logic [FRAME_WIDTH-1:0]      snp_ahead_frame,
  input  logic                        snp_mark_returned,
  output logic                        slot_owned,
  output logic                        slot_mark,

  // data ring at the segment leaving stop 7
  input  logic [FRAME_WIDTH-1:0]      dat_frame,
  input  logic                        dat_switch,
  output logic                        dat_mark,

  // register access
  input  logic                        switch_request,
  input  logic                        shadow_write,
  input  logic [1:0]                  shadow_word,
  input  logic [REG_WIDTH-1:0]        shadow_data,
  output logic [F_SNP*NODE_WIDTH-1:0] shadow_owners,
  output logic [7:0]                  switch_count
);

  // ==========================================================================
  // Shadow table
  // ==========================================================================

  // SNP_SHADOW word k holds frames 8k to 8k+7, four bits each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int frame = 0; frame < F_SNP; frame++) begin
        shadow_owners[frame*NODE_WIDTH +: NODE_WIDTH] <= snp_reset_owner(frame);
      end
    end
    else if (shadow_write) begin
      for (int frame = 0; frame < F_SNP; frame++) begin
        if (shadow_word == 2'(frame / 8)) begin
          shadow_owners[frame*NODE_WIDTH +: NODE_WIDTH] <= shadow_data[(frame%8)*NODE_WIDTH +: NODE_WIDTH];
        end
      end
    end
  end

  logic [F_SNP-1:0] shadow_owned;

  always_comb begin
    for (int frame = 0; frame < F_SNP; frame++) begin
      shadow_owned[frame] = shadow_owners[frame*NODE_WIDTH +: NODE_WIDTH] == OP_NODE;
    end
  end

  // ==========================================================================
  // Switch progress
  // ==========================================================================

  // A request made while a switch is still under way is dropped.
  logic snp_pending;
  logic snp_marked;
  logic dat_pending;
  logic dat_marked;
  logic switching;
  logic snp_switch_now;
  logic dat_switch_now;
  logic snp_returned;
  logic dat_returned;

  assign switching      = snp_pending || snp_marked || dat_pending || dat_marked;
  assign snp_switch_now = snp_pending && (snp_ahead_frame == '0);
  assign dat_switch_now = dat_pending && (dat_frame == '0);
  assign snp_returned   = snp_marked && snp_mark_returned;
  assign dat_returned   = dat_marked && dat_switch && (dat_frame == '0);

  assign dat_mark = dat_switch_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_pending  <= 1'b0;
      snp_marked   <= 1'b0;
      dat_pending  <= 1'b0;
      dat_marked   <= 1'b0;
      switch_count <= '0;
    end
    else begin
      if (switch_request && !switching) begin
        snp_pending <= 1'b1;
        dat_pending <= 1'b1;
      end
      else begin
        if (snp_switch_now) begin
          snp_pending <= 1'b0;
        end
        if (dat_switch_now) begin
          dat_pending <= 1'b0;
        end
      end

      if (snp_switch_now) begin
        snp_marked <= 1'b1;
      end
      else if (snp_returned) begin
        snp_marked <= 1'b0;
      end

      if (dat_switch_now) begin
        dat_marked <= 1'b1;
      end
      else if (dat_returned) begin
        dat_marked <= 1'b0;
      end

      // the switch is complete once both marks are back
      if ((snp_returned && !dat_pending && !dat_marked)
       || (dat_returned && !snp_pending && !snp_marked)
       || (snp_returned && dat_returned)) begin
        switch_count <= switch_count + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Active table and slot lookup
  // ==========================================================================

  // The lookup is made one cycle ahead from the frame that tile 7 sends into
  // the segment. Frame 0 with a switch pending is handled with the new table.
  localparam int                     OP_INPUT_POSITION = 3 * (N_STOPS - 1) + 2;
  localparam logic [FRAME_WIDTH-1:0] OP_INPUT_FRAME    = reset_frame(F_SNP, OP_INPUT_POSITION);

  logic [F_SNP-1:0] active_owned;
  logic             ahead_owned;

  always_comb begin
    ahead_owned = 1'b0;
    for (int frame = 0; frame < F_SNP; frame++) begin
      if (snp_ahead_frame == FRAME_WIDTH'(frame)) begin
        ahead_owned = active_owned[frame];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int frame = 0; frame < F_SNP; frame++) begin
        active_owned[frame] <= snp_reset_owner(frame) == OP_NODE;
      end
      slot_owned <= snp_reset_owner(int'(OP_INPUT_FRAME)) == OP_NODE;
      slot_mark  <= 1'b0;
    end
    else begin
      if (snp_switch_now) begin
        active_owned <= shadow_owned;
      end
      slot_owned <= snp_switch_now ? shadow_owned[0] : ahead_owned;
      slot_mark  <= snp_switch_now;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  ahead_frame_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> snp_ahead_frame < FRAME_WIDTH'(F_SNP));

endmodule
