// ============================================================================
// ring_tile.sv : ring stop with snoop and data ring stages
// ============================================================================

module ring_tile #(
  parameter int BEAT_DEPTH = ring_pkg::BEAT_DEPTH
) (
  // clocks and resets
  input  logic                              clk_ring,
  input  logic                              clk_reg,
  input  logic                              rst_ring_n,
  input  logic                              rst_reg_n,
  input  logic [ring_pkg::STOP_WIDTH-1:0]   stop_id,

  // agent request port
  input  logic                              agent_req_valid,
  input  logic [ring_pkg::MSG_WIDTH-1:0]    agent_req_data,
  output logic                              agent_req_credit,

  // agent snoop port
  output logic                              agent_snp_valid,
  output logic [ring_pkg::MSG_WIDTH-1:0]    agent_snp_data,
  input  logic                              agent_snp_credit,

  // agent response port
  input  logic                              agent_rsp_valid,
  input  logic [ring_pkg::RSP_WIDTH-1:0]    agent_rsp_data,
  output logic                              agent_rsp_credit,

  // agent write-data port
  input  logic                              agent_wdat_valid,
  input  logic [ring_pkg::HEADER_WIDTH-1:0] agent_wdat_header,
  input  logic [ring_pkg::BEAT_WIDTH-1:0]   agent_wdat_data,
  output logic                              agent_wdat_credit,

  // agent read-data port
  output logic                              agent_rdat_valid,
  output logic [ring_pkg::HEADER_WIDTH-1:0] agent_rdat_header,
  output logic [ring_pkg::BEAT_WIDTH-1:0]   agent_rdat_data,
  input  logic                              agent_rdat_credit,

  output logic                              agent_link_up,

  // snoop ring
  input  logic                              ring_snp_in_valid,
  input  logic [ring_pkg::FRAME_WIDTH-1:0]  ring_snp_in_frame,
  input  logic                              ring_snp_in_switch,
  input  logic                              ring_snp_in_retry,
  input  logic [ring_pkg::CLASS_WIDTH-1:0]  ring_snp_in_class,
  input  logic [ring_pkg::NODE_WIDTH-1:0]   ring_snp_in_dest,
  input  logic [ring_pkg::MSG_WIDTH-1:0]    ring_snp_in_data,
  output logic                              ring_snp_out_valid,
  output logic [ring_pkg::FRAME_WIDTH-1:0]  ring_snp_out_frame,
  output logic                              ring_snp_out_switch,
  output logic                              ring_snp_out_retry,
  output logic [ring_pkg::CLASS_WIDTH-1:0]  ring_snp_out_class,
  output logic [ring_pkg::NODE_WIDTH-1:0]   ring_snp_out_dest,
  output logic [ring_pkg::MSG_WIDTH-1:0]    ring_snp_out_data,

  // data ring
  input  logic                              ring_dat_in_valid,
  input  logic [ring_pkg::FRAME_WIDTH-1:0]  ring_dat_in_frame,
  input  logic                              ring_dat_in_switch,
  input  logic [ring_pkg::HEADER_WIDTH-1:0] ring_dat_in_header,
  input  logic [ring_pkg::BEAT_WIDTH-1:0]   ring_dat_in_data,
  output logic                              ring_dat_out_valid,
  output logic [ring_pkg::FRAME_WIDTH-1:0]  ring_dat_out_frame,
  output logic                              ring_dat_out_switch,
  output logic [ring_pkg::HEADER_WIDTH-1:0] ring_dat_out_header,
  output logic [ring_pkg::BEAT_WIDTH-1:0]   ring_dat_out_data,

  // ordering point
  output logic                              op_rsp_valid,
  output logic [ring_pkg::RSP_WIDTH-1:0]    op_rsp_data,
  output logic                              op_snp_credit,
  input  logic                              op_rd_credit,
  input  logic                              op_wb_credit,

  // register ring
  input  logic                              regring_in_valid,
  input  logic [ring_pkg::FLIT_WIDTH-1:0]   regring_in_data,
  output logic                              regring_out_valid,
  output logic [ring_pkg::FLIT_WIDTH-1:0]   regring_out_data,

  // test, chains are stitched in layout
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                              test_mode,
  input  logic [ring_pkg::TILE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ring_pkg::TILE_CHAINS-1:0]  scan_out
);

  import ring_pkg::*;

  // ==========================================================================
  // Internal signals
  // ==========================================================================

  // request path
  logic                        request_valid;
  logic                        writeback_write;
  logic [WRITEBACK_WIDTH-1:0]  writeback_entry;
  logic                        read_pending;
  logic [MSG_WIDTH-1:0]        read_message;
  logic                        read_held;
  logic                        read_sent;
  logic [3:0]                  request_count;

  // writeback tracker
  logic [LINE_WIDTH-1:0]       snoop_line;
  logic                        tracker_hit;
  logic                        tracker_free;
  logic                        writeback_pending;
  logic [MSG_WIDTH-1:0]        writeback_message;
  logic                        writeback_sent;
  logic [3:0]                  tracker_count;

  // snoop queue
  logic                        queue_capture;
  logic [MSG_WIDTH-1:0]        queue_data;
  logic                        queue_copy;
  logic                        queue_eject;
  logic                        queue_credit;
  logic [3:0]                  snoop_count;

  // responses
  logic                        tile_answer_valid;
  logic                        tile_answer_retry;
  logic [TAG_WIDTH-1:0]        tile_answer_tag;
  logic                        answer_valid;
  logic [TAG_WIDTH-1:0]        answer_tag;
  logic                        answer_retry;
  logic                        response_freed;

  // data ring
  logic                        eject_has_free;
  logic                        eject_capture;
  logic                        eject_push;
  logic [HEADER_WIDTH-1:0]     eject_header;
  logic [BEAT_WIDTH-1:0]       eject_data;
  logic                        candidate_valid;
  logic [3:0]                  candidate_distance;
  logic [HEADER_WIDTH-1:0]     candidate_header;
  logic [BEAT_WIDTH-1:0]       candidate_data;
  logic                        candidate_pop;
  logic                        bypass_event;

  // reservation tables
  logic                        dat_switch;
  logic                        snp_switch;
  logic [2:0]                  dat_shadow_write;
  logic [3:0]                  snp_shadow_write;
  logic [F_DAT*STOP_WIDTH-1:0] dat_active;
  logic [F_DAT*STOP_WIDTH-1:0] dat_shadow;
  logic [F_SNP*NODE_WIDTH-1:0] snp_active;
  logic [F_SNP*NODE_WIDTH-1:0] snp_shadow;

  // register access
  logic                        access;
  logic                        access_write;
  logic [OFFSET_WIDTH-1:0]     access_offset;
  logic [REG_WIDTH-1:0]        access_data;
  logic [REG_WIDTH-1:0]        read_data;

  // ==========================================================================
  // Test
  // ==========================================================================

  assign scan_out = '0;

  // functional checks held off from test mode until the next ring reset
  logic checks_held;

  check_hold u_check_hold (
    .clk         (clk_ring),
    .rst_n       (rst_ring_n),
    .test_mode   (test_mode),
    .checks_held (checks_held)
  );

  // ==========================================================================
  // Snoop ring
  // ==========================================================================

  tile_snp_stop u_snp_stop (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_n),
    .checks_held         (checks_held),
    .stop_id             (stop_id),
    .ring_snp_in_valid   (ring_snp_in_valid),
    .ring_snp_in_frame   (ring_snp_in_frame),
    .ring_snp_in_switch  (ring_snp_in_switch),
    .ring_snp_in_retry   (ring_snp_in_retry),
    .ring_snp_in_class   (ring_snp_in_class),
    .ring_snp_in_dest    (ring_snp_in_dest),
    .ring_snp_in_data    (ring_snp_in_data),
    .ring_snp_out_valid  (ring_snp_out_valid),
    .ring_snp_out_frame  (ring_snp_out_frame),
    .ring_snp_out_switch (ring_snp_out_switch),
    .ring_snp_out_retry  (ring_snp_out_retry),
    .ring_snp_out_class  (ring_snp_out_class),
    .ring_snp_out_dest   (ring_snp_out_dest),
    .ring_snp_out_data   (ring_snp_out_data),
    .op_rd_credit        (op_rd_credit),
    .op_wb_credit        (op_wb_credit),
    .active_owners       (snp_active),
    .shadow_owner_frame0 (snp_shadow[NODE_WIDTH-1:0]),
    .table_switch        (snp_switch),
    .snoop_line          (snoop_line),
    .tracker_hit         (tracker_hit),
    .tracker_free        (tracker_free),
    .writeback_pending   (writeback_pending),
    .writeback_message   (writeback_message),
    .writeback_sent      (writeback_sent),
    .read_pending        (read_pending),
    .read_message        (read_message),
    .read_held           (read_held),
    .read_sent           (read_sent),
    .queue_capture       (queue_capture),
    .queue_data          (queue_data),
    .queue_copy          (queue_copy),
    .queue_eject         (queue_eject),
    .queue_credit        (queue_credit),
    .answer_valid        (tile_answer_valid),
    .answer_retry        (tile_answer_retry),
    .answer_tag          (tile_answer_tag)
  );

  tile_request_queue u_request_queue (
    .clk             (clk_ring),
    .rst_n           (rst_ring_n),
    .checks_held     (checks_held),
    .scan_en         (scan_en),
    .stop_id         (stop_id),
    .link_up         (agent_link_up),
    .agent_req_valid (agent_req_valid),
    .agent_req_data  (agent_req_data),
    .request_valid   (request_valid),
    .writeback_write (writeback_write),
    .writeback_entry (writeback_entry),
    .read_pending    (read_pending),
    .read_message    (read_message),
    .read_sent       (read_sent),
    .queue_count     (request_count)
  );

  tile_wb_tracker u_wb_tracker (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .checks_held       (checks_held),
    .scan_en           (scan_en),
    .stop_id           (stop_id),
    .writeback_write   (writeback_write),
    .writeback_entry   (writeback_entry),
    .snoop_line        (snoop_line),
    .tracker_hit       (tracker_hit),
    .tracker_free      (tracker_free),
    .writeback_pending (writeback_pending),
    .writeback_message (writeback_message),
    .writeback_sent    (writeback_sent),
    .read_line         (read_message[REQ_LINE_HI:REQ_LINE_LO]),
    .read_held         (read_held),
    .tracker_count     (tracker_count)
  );

  tile_snoop_queue u_snoop_queue (
    .clk              (clk_ring),
    .rst_n            (rst_ring_n),
    .checks_held      (checks_held),
    .scan_en          (scan_en),
    .link_up          (agent_link_up),
    .queue_capture    (queue_capture),
    .queue_data       (queue_data),
    .queue_copy       (queue_copy),
    .queue_eject      (queue_eject),
    .queue_credit     (queue_credit),
    .writeback_write  (writeback_write),
    .writeback_line   (writeback_entry[REQ_LINE_HI:REQ_LINE_LO]),
    .answer_valid     (answer_valid),
    .answer_tag       (answer_tag),
    .answer_retry     (answer_retry),
    .agent_snp_valid  (agent_snp_valid),
    .agent_snp_data   (agent_snp_data),
    .agent_snp_credit (agent_snp_credit),
    .op_snp_credit    (op_snp_credit),
    .queue_count      (snoop_count)
  );

  tile_response_buffer u_response_buffer (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .checks_held       (checks_held),
    .link_up           (agent_link_up),
    .agent_rsp_valid   (agent_rsp_valid),
    .agent_rsp_data    (agent_rsp_data),
    .answer_valid      (answer_valid),
    .answer_tag        (answer_tag),
    .answer_retry      (answer_retry),
    .tile_answer_valid (tile_answer_valid),
    .tile_answer_retry (tile_answer_retry),
    .tile_answer_tag   (tile_answer_tag),
    .op_rsp_valid      (op_rsp_valid),
    .op_rsp_data       (op_rsp_data),
    .response_freed    (response_freed)
  );

  // ==========================================================================
  // Data ring
  // ==========================================================================

  tile_dat_stop u_dat_stop (
    .clk                 (clk_ring),
    .rst_n               (rst_ring_n),
    .checks_held         (checks_held),
    .stop_id             (stop_id),
    .ring_dat_in_valid   (ring_dat_in_valid),
    .ring_dat_in_frame   (ring_dat_in_frame),
    .ring_dat_in_switch  (ring_dat_in_switch),
    .ring_dat_in_header  (ring_dat_in_header),
    .ring_dat_in_data    (ring_dat_in_data),
    .ring_dat_out_valid  (ring_dat_out_valid),
    .ring_dat_out_frame  (ring_dat_out_frame),
    .ring_dat_out_switch (ring_dat_out_switch),
    .ring_dat_out_header (ring_dat_out_header),
    .ring_dat_out_data   (ring_dat_out_data),
    .active_owners       (dat_active),
    .shadow_owner_frame0 (dat_shadow[STOP_WIDTH-1:0]),
    .table_switch        (dat_switch),
    .eject_has_free      (eject_has_free),
    .eject_capture       (eject_capture),
    .eject_push          (eject_push),
    .eject_header        (eject_header),
    .eject_data          (eject_data),
    .candidate_valid     (candidate_valid),
    .candidate_distance  (candidate_distance),
    .candidate_header    (candidate_header),
    .candidate_data      (candidate_data),
    .candidate_pop       (candidate_pop),
    .bypass_event        (bypass_event)
  );

  tile_inject_buffer #(
    .DEPTH (BEAT_DEPTH)
  ) u_inject_buffer (
    .clk                (clk_ring),
    .rst_n              (rst_ring_n),
    .checks_held        (checks_held),
    .scan_en            (scan_en),
    .stop_id            (stop_id),
    .link_up            (agent_link_up),
    .agent_wdat_valid   (agent_wdat_valid),
    .agent_wdat_header  (agent_wdat_header),
    .agent_wdat_data    (agent_wdat_data),
    .candidate_valid    (candidate_valid),
    .candidate_distance (candidate_distance),
    .candidate_header   (candidate_header),
    .candidate_data     (candidate_data),
    .candidate_pop      (candidate_pop)
  );

  tile_eject_buffer #(
    .DEPTH (BEAT_DEPTH)
  ) u_eject_buffer (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .checks_held       (checks_held),
    .scan_en           (scan_en),
    .link_up           (agent_link_up),
    .eject_has_free    (eject_has_free),
    .eject_capture     (eject_capture),
    .eject_push        (eject_push),
    .eject_header      (eject_header),
    .eject_data        (eject_data),
    .agent_rdat_valid  (agent_rdat_valid),
    .agent_rdat_header (agent_rdat_header),
    .agent_rdat_data   (agent_rdat_data),
    .agent_rdat_credit (agent_rdat_credit)
  );

  // ==========================================================================
  // Tables, registers and link
  // ==========================================================================

  tile_reservation_table u_reservation_table (
    .clk              (clk_ring),
    .rst_n            (rst_ring_n),
    .dat_switch       (dat_switch),
    .snp_switch       (snp_switch),
    .dat_shadow_write (dat_shadow_write),
    .snp_shadow_write (snp_shadow_write),
    .write_data       (access_data),
    .dat_active       (dat_active),
    .dat_shadow       (dat_shadow),
    .snp_active       (snp_active),
    .snp_shadow       (snp_shadow)
  );

  tile_regring_node u_regring_node (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .stop_id           (stop_id),
    .regring_in_valid  (regring_in_valid),
    .regring_in_data   (regring_in_data),
    .regring_out_valid (regring_out_valid),
    .regring_out_data  (regring_out_data),
    .link_up           (agent_link_up),
    .access            (access),
    .access_write      (access_write),
    .access_offset     (access_offset),
    .access_data       (access_data),
    .read_data         (read_data)
  );

  tile_registers #(
    .DEPTH (BEAT_DEPTH)
  ) u_registers (
    .clk              (clk_ring),
    .rst_n            (rst_ring_n),
    .stop_id          (stop_id),
    .access           (access),
    .access_write     (access_write),
    .access_offset    (access_offset),
    .read_data        (read_data),
    .link_up          (agent_link_up),
    .request_count    (request_count),
    .tracker_count    (tracker_count),
    .snoop_count      (snoop_count),
    .bypass_event     (bypass_event),
    .dat_active       (dat_active),
    .dat_shadow       (dat_shadow),
    .snp_active       (snp_active),
    .snp_shadow       (snp_shadow),
    .dat_shadow_write (dat_shadow_write),
    .snp_shadow_write (snp_shadow_write)
  );

  tile_link #(
    .DEPTH (BEAT_DEPTH)
  ) u_link (
    .clk               (clk_ring),
    .rst_n             (rst_ring_n),
    .checks_held       (checks_held),
    .request_entered   (request_valid),
    .request_count     (request_count),
    .tracker_count     (tracker_count),
    .beat_freed        (candidate_pop),
    .response_freed    (response_freed),
    .agent_link_up     (agent_link_up),
    .agent_req_credit  (agent_req_credit),
    .agent_wdat_credit (agent_wdat_credit),
    .agent_rsp_credit  (agent_rsp_credit)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  beat_depth_range: assert property (@(posedge clk_ring) (BEAT_DEPTH >= 2) && (BEAT_DEPTH <= 5));

endmodule
