// ============================================================================
// tile_dat_stop.sv : data-ring stages and eject, bypass, insert decision
// ============================================================================

module tile_dat_stop
  import ring_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          checks_held,  // functional checks off (check_hold)
  input  logic [STOP_WIDTH-1:0]         stop_id,

  // ring input
  input  logic                          ring_dat_in_valid,
  input  logic [FRAME_WIDTH-1:0]        ring_dat_in_frame,
  input  logic                          ring_dat_in_switch,
  input  logic [HEADER_WIDTH-1:0]       ring_dat_in_header,
  input  logic [BEAT_WIDTH-1:0]         ring_dat_in_data,

  // ring output
  output logic                          ring_dat_out_valid,
  output logic [FRAME_WIDTH-1:0]        ring_dat_out_frame,
  output logic                          ring_dat_out_switch,
  output logic [HEADER_WIDTH-1:0]       ring_dat_out_header,
  output logic [BEAT_WIDTH-1:0]         ring_dat_out_data,

  // reservation table
  input  logic [F_DAT*STOP_WIDTH-1:0]   active_owners,
  input  logic [STOP_WIDTH-1:0]         shadow_owner_frame0,
  output logic                          table_switch,

  // ejection buffer
  input  logic                          eject_has_free,
  output logic                          eject_capture,
  output logic                          eject_push,
  output logic [HEADER_WIDTH-1:0]       eject_header,
  output logic [BEAT_WIDTH-1:0]         eject_data,

  // injection buffer head
  input  logic                          candidate_valid,
  input  logic [3:0]                    candidate_distance,
  input  logic [HEADER_WIDTH-1:0]       candidate_header,
  input  logic [BEAT_WIDTH-1:0]         candidate_data,
  output logic                          candidate_pop,

  // statistics
  output logic                          bypass_event
);

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic                    in_valid;
  logic [FRAME_WIDTH-1:0]  in_frame;
  logic                    in_switch;
  logic [HEADER_WIDTH-1:0] in_header;
  logic [BEAT_WIDTH-1:0]   in_data;

  logic [FRAME_WIDTH-1:0]  input_reset_frame;
  logic [FRAME_WIDTH-1:0]  output_reset_frame;

  assign input_reset_frame  = reset_frame(F_DAT, stage_position(stop_id, 1'b0));
  assign output_reset_frame = reset_frame(F_DAT, stage_position(stop_id, 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_frame  <= input_reset_frame;
      in_switch <= 1'b0;
    end
    else begin
      in_valid  <= ring_dat_in_valid;
      in_frame  <= ring_dat_in_frame;
      in_switch <= ring_dat_in_switch;
    end
  end

  always_ff @(posedge clk) begin
    in_header <= ring_dat_in_header;
    in_data   <= ring_dat_in_data;
  end

  // ==========================================================================
  // Reservation lookup
  // ==========================================================================

  // owner distance per frame, a stop's own frames count as a whole revolution
  logic [F_DAT-1:0] insert_allowed;
  logic [3:0]       shadow_distance;
  logic             frame0_switch;
  logic             allowed_here;

  always_comb begin
    for (int frame = 0; frame < F_DAT; frame++) begin
      logic [STOP_WIDTH-1:0] owner_offset;
      logic [3:0]            owner_distance;
      owner_offset          = active_owners[frame*STOP_WIDTH +: STOP_WIDTH] - stop_id;
      owner_distance        = (owner_offset == '0) ? 4'd8 : {1'b0, owner_offset};
      insert_allowed[frame] = candidate_distance <= owner_distance;
    end
  end

  always_comb begin
    logic [STOP_WIDTH-1:0] shadow_offset;
    shadow_offset   = shadow_owner_frame0 - stop_id;
    shadow_distance = (shadow_offset == '0) ? 4'd8 : {1'b0, shadow_offset};
  end

  // the slot that carries the switch already uses the new table
  assign frame0_switch = in_switch && (in_frame == '0);

  always_comb begin
    allowed_here = 1'b0;
    for (int frame = 0; frame < F_DAT; frame++) begin
      if (in_frame == FRAME_WIDTH'(frame)) begin
        allowed_here = insert_allowed[frame];
      end
    end
    if (frame0_switch) begin
      allowed_here = candidate_distance <= shadow_distance;
    end
  end

  assign table_switch = frame0_switch;

  // ==========================================================================
  // Bypass record
  // ==========================================================================

  // recorded frames and the frame served next
  logic [F_DAT-1:0]       recorded;
  logic [FRAME_WIDTH-1:0] target;
  logic                   recorded_any;

  assign recorded_any = |recorded;

  // next target after serving the present one
  logic [F_DAT-1:0]       recorded_above;
  logic [F_DAT-1:0]       recorded_below;
  logic [FRAME_WIDTH-1:0] target_after_serve;

  always_comb begin
    for (int frame = 0; frame < F_DAT; frame++) begin
      recorded_above[frame] = recorded[frame] && (FRAME_WIDTH'(frame) > target);
      recorded_below[frame] = recorded[frame] && (FRAME_WIDTH'(frame) < target);
    end
  end

  always_comb begin
    target_after_serve = target;
    for (int frame = F_DAT - 1; frame >= 0; frame--) begin
      if (recorded_below[frame]) begin
        target_after_serve = FRAME_WIDTH'(frame);
      end
    end
    for (int frame = F_DAT - 1; frame >= 0; frame--) begin
      if (recorded_above[frame]) begin
        target_after_serve = FRAME_WIDTH'(frame);
      end
    end
  end

  // target after recording the present frame
  // The target is held until its beat is ejected. Choosing again on every
  // record lets later bypasses take the kept entry, and a beat can then
  // circle without bound.
  logic [FRAME_WIDTH-1:0] target_after_record;

  assign target_after_record = recorded_any ? target : in_frame;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic for_this_stop;
  logic eject;
  logic serve;
  logic bypass;
  logic slot_free;
  logic insert;

  assign for_this_stop = in_valid && (in_header[HDR_DEST_HI:HDR_DEST_LO] == stop_id);

  // while frames are recorded only the target frame is ejected
  assign eject     = for_this_stop && eject_has_free && (!recorded_any || (in_frame == target));
  assign serve     = eject && recorded_any;
  assign bypass    = for_this_stop && !eject;
  assign slot_free = !in_valid || eject;
  assign insert    = slot_free && candidate_valid && allowed_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recorded <= '0;
      target   <= '0;
    end
    else if (serve) begin
      recorded[in_frame] <= 1'b0;
      target             <= target_after_serve;
    end
    else if (bypass) begin
      recorded[in_frame] <= 1'b1;
      target             <= target_after_record;
    end
  end

  // ==========================================================================
  // Ejection and injection
  // ==========================================================================

  // payload is written whenever a beat for this stop could be taken
  assign eject_capture = for_this_stop && eject_has_free;
  assign eject_push    = eject;
  assign eject_header  = in_header;
  assign eject_data    = in_data;
  assign candidate_pop = insert;
  assign bypass_event  = bypass;

  // ==========================================================================
  // Output stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_dat_out_valid  <= 1'b0;
      ring_dat_out_frame  <= output_reset_frame;
      ring_dat_out_switch <= 1'b0;
    end
    else begin
      ring_dat_out_valid  <= insert || (in_valid && !eject);
      ring_dat_out_frame  <= in_frame;
      ring_dat_out_switch <= in_switch;
    end
  end

  always_ff @(posedge clk) begin
    ring_dat_out_header <= insert ? candidate_header : in_header;
    ring_dat_out_data   <= insert ? candidate_data : in_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  serve_is_target: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> !serve || (in_frame == target));

  frame_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_held)
    power_up_done(rst_n) |-> in_frame < FRAME_WIDTH'(F_DAT));

endmodule
