// ============================================================================
// ring_top.sv : eight ring stops with spine, OP and register master
// ============================================================================

module ring_top
  import ring_pkg::*;
(
  // clocks and resets
  input  logic                             clk_ring,
  input  logic                             clk_reg,
  input  logic                             clk_test,
  input  logic                             rst_ring_n,
  input  logic                             rst_reg_n,

  // agent ports, indexed by stop
  input  logic [N_STOPS-1:0]               agent_req_valid,
  input  logic [N_STOPS*MSG_WIDTH-1:0]     agent_req_data,
  output logic [N_STOPS-1:0]               agent_req_credit,
  output logic [N_STOPS-1:0]               agent_snp_valid,
  output logic [N_STOPS*MSG_WIDTH-1:0]     agent_snp_data,
  input  logic [N_STOPS-1:0]               agent_snp_credit,
  input  logic [N_STOPS-1:0]               agent_rsp_valid,
  input  logic [N_STOPS*RSP_WIDTH-1:0]     agent_rsp_data,
  output logic [N_STOPS-1:0]               agent_rsp_credit,
  input  logic [N_STOPS-1:0]               agent_wdat_valid,
  input  logic [N_STOPS*HEADER_WIDTH-1:0]  agent_wdat_header,
  input  logic [N_STOPS*BEAT_WIDTH-1:0]    agent_wdat_data,
  output logic [N_STOPS-1:0]               agent_wdat_credit,
  output logic [N_STOPS-1:0]               agent_rdat_valid,
  output logic [N_STOPS*HEADER_WIDTH-1:0]  agent_rdat_header,
  output logic [N_STOPS*BEAT_WIDTH-1:0]    agent_rdat_data,
  input  logic [N_STOPS-1:0]               agent_rdat_credit,
  output logic [N_STOPS-1:0]               agent_link_up,

  // register host port
  input  logic                             reg_req_valid,
  output logic                             reg_req_ready,
  input  logic                             reg_req_write,
  input  logic [15:0]                      reg_req_addr,
  input  logic [REG_WIDTH-1:0]             reg_req_wdata,
  output logic                             reg_rsp_valid,
  input  logic                             reg_rsp_ready,
  output logic [REG_WIDTH-1:0]             reg_rsp_rdata,
  output logic                             reg_rsp_error,

  // test
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [N_STOPS*TILE_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [N_STOPS*TILE_CHAINS+TOP_CHAINS-1:0] scan_out,
  output logic                             shift_phase
);

  // ==========================================================================
  // Floorplan order
  // ==========================================================================

  // Stops 0 to 3 stand in rows 0, 2, 4, 6 and stops 4 to 7 in rows 7, 5, 3,
  // 1. Shift group g holds rows 2g and 2g+1.
  function automatic int stop_row(input int stop);
    return (stop < N_STOPS / 2) ? 2 * stop : 2 * N_STOPS - 1 - 2 * stop;
  endfunction

  function automatic int stop_group(input int stop);
    return stop_row(stop) / 2;
  endfunction

  localparam int GROUPS             = N_STOPS / 2;
  localparam int RING_RESET_STAGES  = 3;
  localparam int REG_RESET_STAGES   = 2;
  localparam int OP_PIPE_STAGES     = 3;
  localparam int MONITOR_STAGES     = 3;

  // ==========================================================================
  // Shift clocks
  // ==========================================================================

  logic [GROUPS-1:0] shift_enable;
  logic [GROUPS-1:0] clk_shift;
  logic [GROUPS-1:0] clk_ring_group;
  logic [GROUPS-1:0] clk_reg_group;

  shift_counter u_shift_counter (
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .phase_enable (shift_enable)
  );

  clock_gate u_shift_gate0 (
    .clk         (clk_test),
    .enable      (shift_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift[0])
  );

  clock_gate u_shift_gate1 (
    .clk         (clk_test),
    .enable      (shift_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift[1])
  );

  clock_gate u_shift_gate2 (
    .clk         (clk_test),
    .enable      (shift_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift[2])
  );

  clock_gate u_shift_gate3 (
    .clk         (clk_test),
    .enable      (shift_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (clk_shift[3])
  );

  // group 0 pulse marker at the boundary
  shift_phase_flag u_shift_phase (
    .clk_shift   (clk_shift[0]),
    .test_mode   (test_mode),
    .shift_phase (shift_phase)
  );

  // ==========================================================================
  // Group clock muxes
  // ==========================================================================

  clock_mux u_ring_mux0 (
    .clk0    (clk_ring),
    .clk1    (clk_shift[0]),
    .select  (scan_en),
    .clk_out (clk_ring_group[0])
  );

  clock_mux u_ring_mux1 (
    .clk0    (clk_ring),
    .clk1    (clk_shift[1]),
    .select  (scan_en),
    .clk_out (clk_ring_group[1])
  );

  clock_mux u_ring_mux2 (
    .clk0    (clk_ring),
    .clk1    (clk_shift[2]),
    .select  (scan_en),
    .clk_out (clk_ring_group[2])
  );

  clock_mux u_ring_mux3 (
    .clk0    (clk_ring),
    .clk1    (clk_shift[3]),
    .select  (scan_en),
    .clk_out (clk_ring_group[3])
  );

  clock_mux u_reg_mux0 (
    .clk0    (clk_reg),
    .clk1    (clk_shift[0]),
    .select  (scan_en),
    .clk_out (clk_reg_group[0])
  );

  clock_mux u_reg_mux1 (
    .clk0    (clk_reg),
    .clk1    (clk_shift[1]),
    .select  (scan_en),
    .clk_out (clk_reg_group[1])
  );

  clock_mux u_reg_mux2 (
    .clk0    (clk_reg),
    .clk1    (clk_shift[2]),
    .select  (scan_en),
    .clk_out (clk_reg_group[2])
  );

  clock_mux u_reg_mux3 (
    .clk0    (clk_reg),
    .clk1    (clk_shift[3]),
    .select  (scan_en),
    .clk_out (clk_reg_group[3])
  );

  // the top's own logic is in group 0
  logic clk_ring_top;
  logic clk_reg_top;

  assign clk_ring_top = clk_ring_group[0];
  assign clk_reg_top  = clk_reg_group[0];

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic rst_ring_sync_n;
  logic rst_reg_sync_n;

  reset_sync u_ring_reset_sync (
    .clk         (clk_ring_top),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_ring_sync_n)
  );

  reset_sync u_reg_reset_sync (
    .clk         (clk_reg_top),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_reg_sync_n)
  );

  // Every ring register of the tiles and the spine leaves reset in the same
  // cycle, so every ring-domain reset path has the same depth: one register
  // at the north end, one for each group and one beside each load.
  logic              rst_ring_north_n;
  logic [GROUPS-1:0] rst_ring_group_n;
  logic              rst_ring_op_n;
  logic              rst_reg_master_n;

  reset_pipe #(
    .STAGES (1)
  ) u_north_ring_reset (
    .clk       (clk_ring_top),
    .rst_in_n  (rst_ring_sync_n),
    .rst_out_n (rst_ring_north_n)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    reset_pipe #(
      .STAGES (1)
    ) u_ring_reset (
      .clk       (clk_ring_top),
      .rst_in_n  (rst_ring_north_n),
      .rst_out_n (rst_ring_group_n[group])
    );
  end

  // the ordering point and the top registers share the north end
  reset_pipe #(
    .STAGES (RING_RESET_STAGES - 1)
  ) u_op_reset (
    .clk       (clk_ring_top),
    .rst_in_n  (rst_ring_north_n),
    .rst_out_n (rst_ring_op_n)
  );

  reset_pipe #(
    .STAGES (REG_RESET_STAGES)
  ) u_master_reset (
    .clk       (clk_reg_top),
    .rst_in_n  (rst_reg_sync_n),
    .rst_out_n (rst_reg_master_n)
  );

  // functional checks held off from test mode until the next ring reset
  logic checks_held;

  check_hold u_check_hold (
    .clk         (clk_ring_top),
    .rst_n       (rst_ring_op_n),
    .test_mode   (test_mode),
    .checks_held (checks_held)
  );

  // ==========================================================================
  // Ring, spine and OP wires
  // ==========================================================================

  // tile outputs
  logic [N_STOPS-1:0]                  tile_snp_valid;
  logic [N_STOPS-1:0][FRAME_WIDTH-1:0] tile_snp_frame;
  logic [N_STOPS-1:0]                  tile_snp_switch;
  logic [N_STOPS-1:0]                  tile_snp_retry;
  logic [N_STOPS-1:0][CLASS_WIDTH-1:0] tile_snp_class;
  logic [N_STOPS-1:0][NODE_WIDTH-1:0]  tile_snp_dest;
  logic [N_STOPS-1:0][MSG_WIDTH-1:0]   tile_snp_data;
  logic [N_STOPS-1:0]                  tile_dat_valid;
  logic [N_STOPS-1:0][FRAME_WIDTH-1:0] tile_dat_frame;
  logic [N_STOPS-1:0]                  tile_dat_switch;
  logic [N_STOPS-1:0][HEADER_WIDTH-1:0] tile_dat_header;
  logic [N_STOPS-1:0][BEAT_WIDTH-1:0]  tile_dat_data;

  // segment outputs
  logic [N_STOPS-1:0]                  segment_snp_valid;
  logic [N_STOPS-1:0][FRAME_WIDTH-1:0] segment_snp_frame;
  logic [N_STOPS-1:0]                  segment_snp_switch;
  logic [N_STOPS-1:0]                  segment_snp_retry;
  logic [N_STOPS-1:0][CLASS_WIDTH-1:0] segment_snp_class;
  logic [N_STOPS-1:0][NODE_WIDTH-1:0]  segment_snp_dest;
  logic [N_STOPS-1:0][MSG_WIDTH-1:0]   segment_snp_data;
  logic [N_STOPS-1:0]                  segment_dat_valid;
  logic [N_STOPS-1:0][FRAME_WIDTH-1:0] segment_dat_frame;
  logic [N_STOPS-1:0]                  segment_dat_switch;
  logic [N_STOPS-1:0][HEADER_WIDTH-1:0] segment_dat_header;
  logic [N_STOPS-1:0][BEAT_WIDTH-1:0]  segment_dat_data;

  // OP output stage, into stop 0
  logic                                op_snp_valid;
  logic [FRAME_WIDTH-1:0]              op_snp_frame;
  logic                                op_snp_switch;
  logic                                op_snp_retry;
  logic [CLASS_WIDTH-1:0]              op_snp_class;
  logic [NODE_WIDTH-1:0]               op_snp_dest;
  logic [MSG_WIDTH-1:0]                op_snp_data;
  logic                                op_dat_mark;

  // spine wires, tile side and OP side
  logic [N_STOPS-1:0]                  tile_op_rsp_valid;
  logic [N_STOPS-1:0][RSP_WIDTH-1:0]   tile_op_rsp_data;
  logic [N_STOPS-1:0]                  tile_op_snp_credit;
  logic [N_STOPS-1:0]                  tile_op_rd_credit;
  logic [N_STOPS-1:0]                  tile_op_wb_credit;
  logic [N_STOPS-1:0]                  op_rsp_valid;
  logic [N_STOPS*RSP_WIDTH-1:0]        op_rsp_data;
  logic [N_STOPS-1:0]                  op_snp_credit;
  logic [N_STOPS-1:0]                  op_rd_credit;
  logic [N_STOPS-1:0]                  op_wb_credit;

  // register ring, entry k feeds tile k, entry 8 returns to the master
  logic [N_STOPS:0]                    regring_valid;
  logic [N_STOPS:0][FLIT_WIDTH-1:0]    regring_data;

  // monitor register access
  logic                                monitor_valid;
  logic                                monitor_write;
  logic [STOP_WIDTH-1:0]               monitor_stop;
  logic [2:0]                          monitor_index;
  logic [15:0]                         monitor_data;
  logic [N_STOPS-1:0][REG_WIDTH-1:0]   monitor_read;

  // ==========================================================================
  // Stops
  // ==========================================================================

  for (genvar stop = 0; stop < N_STOPS; stop++) begin : g_stop
    localparam int GROUP    = stop_group(stop);
    localparam int PREVIOUS = (stop + N_STOPS - 1) % N_STOPS;

    logic rst_ring_tile_n;
    logic rst_ring_segment_n;
    logic rst_ring_monitor_n;
    logic rst_ring_pipe_n;
    logic rst_reg_tile_n;

    // Scan inputs of groups 1 to 3 are registered on the group's own clocks
    // beside the tile. Their shift clocks reach no other register of the
    // top, so without this stage the ports would be timed against the ideal
    // edge while the tile's registers see the whole tree. The tile's last
    // chain holds its register-clock flops, so its stage is on that clock.
    logic [TILE_CHAINS-1:0] tile_scan_in;

    if (GROUP == 0) begin : g_scan_direct
      assign tile_scan_in = scan_in[stop*TILE_CHAINS +: TILE_CHAINS];
    end
    else begin : g_scan_stage
      logic [TILE_CHAINS-2:0] scan_stage;
      logic                   reg_scan_stage;

      always_ff @(posedge clk_ring_group[GROUP]) begin
        scan_stage <= scan_in[stop*TILE_CHAINS +: TILE_CHAINS-1];
      end

      always_ff @(posedge clk_reg_group[GROUP]) begin
        reg_scan_stage <= scan_in[stop*TILE_CHAINS+TILE_CHAINS-1];
      end

      assign tile_scan_in = {reg_scan_stage, scan_stage};
    end

    // last ring reset register of each load, placed beside it
    reset_pipe #(
      .STAGES (RING_RESET_STAGES - 2)
    ) u_tile_ring_reset (
      .clk       (clk_ring_top),
      .rst_in_n  (rst_ring_group_n[GROUP]),
      .rst_out_n (rst_ring_tile_n)
    );

    reset_pipe #(
      .STAGES (RING_RESET_STAGES - 2)
    ) u_segment_reset (
      .clk       (clk_ring_top),
      .rst_in_n  (rst_ring_group_n[GROUP]),
      .rst_out_n (rst_ring_segment_n)
    );

    reset_pipe #(
      .STAGES (RING_RESET_STAGES - 2)
    ) u_monitor_reset (
      .clk       (clk_ring_top),
      .rst_in_n  (rst_ring_group_n[GROUP]),
      .rst_out_n (rst_ring_monitor_n)
    );

    reset_pipe #(
      .STAGES (RING_RESET_STAGES - 2)
    ) u_op_pipe_reset (
      .clk       (clk_ring_top),
      .rst_in_n  (rst_ring_group_n[GROUP]),
      .rst_out_n (rst_ring_pipe_n)
    );

    reset_pipe #(
      .STAGES (REG_RESET_STAGES)
    ) u_tile_reg_reset (
      .clk       (clk_reg_top),
      .rst_in_n  (rst_reg_sync_n),
      .rst_out_n (rst_reg_tile_n)
    );

    // ring inputs: stop 0 takes the snoop ring from the OP
    logic                   snp_in_valid;
    logic [FRAME_WIDTH-1:0] snp_in_frame;
    logic                   snp_in_switch;
    logic                   snp_in_retry;
    logic [CLASS_WIDTH-1:0] snp_in_class;
    logic [NODE_WIDTH-1:0]  snp_in_dest;
    logic [MSG_WIDTH-1:0]   snp_in_data;
    logic                   dat_switch;

    if (stop == 0) begin : g_from_op
      assign snp_in_valid  = op_snp_valid;
      assign snp_in_frame  = op_snp_frame;
      assign snp_in_switch = op_snp_switch;
      assign snp_in_retry  = op_snp_retry;
      assign snp_in_class  = op_snp_class;
      assign snp_in_dest   = op_snp_dest;
      assign snp_in_data   = op_snp_data;
    end
    else begin : g_from_segment
      assign snp_in_valid  = segment_snp_valid[PREVIOUS];
      assign snp_in_frame  = segment_snp_frame[PREVIOUS];
      assign snp_in_switch = segment_snp_switch[PREVIOUS];
      assign snp_in_retry  = segment_snp_retry[PREVIOUS];
      assign snp_in_class  = segment_snp_class[PREVIOUS];
      assign snp_in_dest   = segment_snp_dest[PREVIOUS];
      assign snp_in_data   = segment_snp_data[PREVIOUS];
    end

    // the OP marks the data ring on the segment leaving stop 7
    if (stop == N_STOPS - 1) begin : g_dat_mark
      assign dat_switch = op_dat_mark;
    end
    else begin : g_dat_pass
      assign dat_switch = tile_dat_switch[stop];
    end

    ring_tile u_tile (
      .clk_ring            (clk_ring_group[GROUP]),
      .clk_reg             (clk_reg_group[GROUP]),
      .rst_ring_n          (rst_ring_tile_n),
      .rst_reg_n           (rst_reg_tile_n),
      .stop_id             (STOP_WIDTH'(stop)),
      .agent_req_valid     (agent_req_valid[stop]),
      .agent_req_data      (agent_req_data[stop*MSG_WIDTH +: MSG_WIDTH]),
      .agent_req_credit    (agent_req_credit[stop]),
      .agent_snp_valid     (agent_snp_valid[stop]),
      .agent_snp_data      (agent_snp_data[stop*MSG_WIDTH +: MSG_WIDTH]),
      .agent_snp_credit    (agent_snp_credit[stop]),
      .agent_rsp_valid     (agent_rsp_valid[stop]),
      .agent_rsp_data      (agent_rsp_data[stop*RSP_WIDTH +: RSP_WIDTH]),
      .agent_rsp_credit    (agent_rsp_credit[stop]),
      .agent_wdat_valid    (agent_wdat_valid[stop]),
      .agent_wdat_header   (agent_wdat_header[stop*HEADER_WIDTH +: HEADER_WIDTH]),
      .agent_wdat_data     (agent_wdat_data[stop*BEAT_WIDTH +: BEAT_WIDTH]),
      .agent_wdat_credit   (agent_wdat_credit[stop]),
      .agent_rdat_valid    (agent_rdat_valid[stop]),
      .agent_rdat_header   (agent_rdat_header[stop*HEADER_WIDTH +: HEADER_WIDTH]),
      .agent_rdat_data     (agent_rdat_data[stop*BEAT_WIDTH +: BEAT_WIDTH]),
      .agent_rdat_credit   (agent_rdat_credit[stop]),
      .agent_link_up       (agent_link_up[stop]),
      .ring_snp_in_valid   (snp_in_valid),
      .ring_snp_in_frame   (snp_in_frame),
      .ring_snp_in_switch  (snp_in_switch),
      .ring_snp_in_retry   (snp_in_retry),
      .ring_snp_in_class   (snp_in_class),
      .ring_snp_in_dest    (snp_in_dest),
      .ring_snp_in_data    (snp_in_data),
      .ring_snp_out_valid  (tile_snp_valid[stop]),
      .ring_snp_out_frame  (tile_snp_frame[stop]),
      .ring_snp_out_switch (tile_snp_switch[stop]),
      .ring_snp_out_retry  (tile_snp_retry[stop]),
      .ring_snp_out_class  (tile_snp_class[stop]),
      .ring_snp_out_dest   (tile_snp_dest[stop]),
      .ring_snp_out_data   (tile_snp_data[stop]),
      .ring_dat_in_valid   (segment_dat_valid[PREVIOUS]),
      .ring_dat_in_frame   (segment_dat_frame[PREVIOUS]),
      .ring_dat_in_switch  (segment_dat_switch[PREVIOUS]),
      .ring_dat_in_header  (segment_dat_header[PREVIOUS]),
      .ring_dat_in_data    (segment_dat_data[PREVIOUS]),
      .ring_dat_out_valid  (tile_dat_valid[stop]),
      .ring_dat_out_frame  (tile_dat_frame[stop]),
      .ring_dat_out_switch (tile_dat_switch[stop]),
      .ring_dat_out_header (tile_dat_header[stop]),
      .ring_dat_out_data   (tile_dat_data[stop]),
      .op_rsp_valid        (tile_op_rsp_valid[stop]),
      .op_rsp_data         (tile_op_rsp_data[stop]),
      .op_snp_credit       (tile_op_snp_credit[stop]),
      .op_rd_credit        (tile_op_rd_credit[stop]),
      .op_wb_credit        (tile_op_wb_credit[stop]),
      .regring_in_valid    (regring_valid[stop]),
      .regring_in_data     (regring_data[stop]),
      .regring_out_valid   (regring_valid[stop+1]),
      .regring_out_data    (regring_data[stop+1]),
      .test_mode           (test_mode),
      .scan_en             (scan_en),
      .scan_in             (tile_scan_in),
      .scan_out            (scan_out[stop*TILE_CHAINS +: TILE_CHAINS])
    );

    segment_stage #(
      .SEGMENT (stop)
    ) u_segment (
      .clk            (clk_ring_top),
      .rst_n          (rst_ring_segment_n),
      .snp_in_valid   (tile_snp_valid[stop]),
      .snp_in_frame   (tile_snp_frame[stop]),
      .snp_in_switch  (tile_snp_switch[stop]),
      .snp_in_retry   (tile_snp_retry[stop]),
      .snp_in_class   (tile_snp_class[stop]),
      .snp_in_dest    (tile_snp_dest[stop]),
      .snp_in_data    (tile_snp_data[stop]),
      .snp_out_valid  (segment_snp_valid[stop]),
      .snp_out_frame  (segment_snp_frame[stop]),
      .snp_out_switch (segment_snp_switch[stop]),
      .snp_out_retry  (segment_snp_retry[stop]),
      .snp_out_class  (segment_snp_class[stop]),
      .snp_out_dest   (segment_snp_dest[stop]),
      .snp_out_data   (segment_snp_data[stop]),
      .dat_in_valid   (tile_dat_valid[stop]),
      .dat_in_frame   (tile_dat_frame[stop]),
      .dat_in_switch  (dat_switch),
      .dat_in_header  (tile_dat_header[stop]),
      .dat_in_data    (tile_dat_data[stop]),
      .dat_out_valid  (segment_dat_valid[stop]),
      .dat_out_frame  (segment_dat_frame[stop]),
      .dat_out_switch (segment_dat_switch[stop]),
      .dat_out_header (segment_dat_header[stop]),
      .dat_out_data   (segment_dat_data[stop])
    );

    op_pipe #(
      .STAGES (OP_PIPE_STAGES)
    ) u_op_pipe (
      .clk             (clk_ring_top),
      .rst_n           (rst_ring_pipe_n),
      .tile_rsp_valid  (tile_op_rsp_valid[stop]),
      .tile_rsp_data   (tile_op_rsp_data[stop]),
      .tile_snp_credit (tile_op_snp_credit[stop]),
      .tile_rd_credit  (tile_op_rd_credit[stop]),
      .tile_wb_credit  (tile_op_wb_credit[stop]),
      .op_rsp_valid    (op_rsp_valid[stop]),
      .op_rsp_data     (op_rsp_data[stop*RSP_WIDTH +: RSP_WIDTH]),
      .op_snp_credit   (op_snp_credit[stop]),
      .op_rd_credit    (op_rd_credit[stop]),
      .op_wb_credit    (op_wb_credit[stop])
    );

    logic                 pipe_valid;
    logic                 pipe_write;
    logic [2:0]           pipe_index;
    logic [15:0]          pipe_data;
    logic [REG_WIDTH-1:0] pipe_read;

    monitor_pipe #(
      .STAGES (MONITOR_STAGES),
      .STOP   (stop)
    ) u_monitor_pipe (
      .clk               (clk_ring_top),
      .rst_n             (rst_ring_pipe_n),
      .access_valid      (monitor_valid),
      .access_write      (monitor_write),
      .access_stop       (monitor_stop),
      .access_index      (monitor_index),
      .access_data       (monitor_data),
      .read_data         (monitor_read[stop]),
      .monitor_valid     (pipe_valid),
      .monitor_write     (pipe_write),
      .monitor_index     (pipe_index),
      .monitor_data      (pipe_data),
      .monitor_read_data (pipe_read)
    );

    latency_monitor #(
      .STOP (stop)
    ) u_monitor (
      .clk          (clk_ring_top),
      .rst_n        (rst_ring_monitor_n),
      .scan_en      (scan_en),
      .req_valid    (agent_req_valid[stop]),
      .req_opcode   (agent_req_data[stop*MSG_WIDTH+REQ_OPCODE_HI:stop*MSG_WIDTH+REQ_OPCODE_LO]),
      .req_txn      (agent_req_data[stop*MSG_WIDTH+REQ_TXN_HI:stop*MSG_WIDTH+REQ_TXN_LO]),
      .rdat_valid   (agent_rdat_valid[stop]),
      .rdat_txn     (agent_rdat_header[stop*HEADER_WIDTH+HDR_TXN_HI:stop*HEADER_WIDTH+HDR_TXN_LO]),
      .rdat_kind    (agent_rdat_header[stop*HEADER_WIDTH+HDR_KIND_HI:stop*HEADER_WIDTH+HDR_KIND_LO]),
      .access_valid (pipe_valid),
      .access_write (pipe_write),
      .access_stop  (STOP_WIDTH'(stop)),
      .access_index (pipe_index),
      .access_data  (pipe_data),
      .read_data    (pipe_read)
    );
  end

  // ==========================================================================
  // Ordering point
  // ==========================================================================

  logic                              switch_request;
  logic                              shadow_write;
  logic [1:0]                        shadow_word;
  logic [REG_WIDTH-1:0]              shadow_data;
  logic [F_SNP*NODE_WIDTH-1:0]       shadow_owners;
  logic [7:0]                        switch_count;
  logic [OP_ENTRIES-1:0]             entry_valid;
  logic [N_STOPS*OP_RD_CREDITS-1:0]  read_parked;

  ordering_point u_ordering_point (
    .clk             (clk_ring_top),
    .rst_n           (rst_ring_op_n),
    .checks_held     (checks_held),
    .scan_en         (scan_en),
    .snp_in_valid    (segment_snp_valid[N_STOPS-1]),
    .snp_in_frame    (segment_snp_frame[N_STOPS-1]),
    .snp_in_switch   (segment_snp_switch[N_STOPS-1]),
    .snp_in_retry    (segment_snp_retry[N_STOPS-1]),
    .snp_in_class    (segment_snp_class[N_STOPS-1]),
    .snp_in_dest     (segment_snp_dest[N_STOPS-1]),
    .snp_in_data     (segment_snp_data[N_STOPS-1]),
    .snp_out_valid   (op_snp_valid),
    .snp_out_frame   (op_snp_frame),
    .snp_out_switch  (op_snp_switch),
    .snp_out_retry   (op_snp_retry),
    .snp_out_class   (op_snp_class),
    .snp_out_dest    (op_snp_dest),
    .snp_out_data    (op_snp_data),
    .snp_ahead_frame (tile_snp_frame[N_STOPS-1]),
    .dat_frame       (tile_dat_frame[N_STOPS-1]),
    .dat_switch      (tile_dat_switch[N_STOPS-1]),
    .dat_mark        (op_dat_mark),
    .rsp_valid       (op_rsp_valid),
    .rsp_data        (op_rsp_data),
    .snp_credit      (op_snp_credit),
    .rd_credit       (op_rd_credit),
    .wb_credit       (op_wb_credit),
    .switch_request  (switch_request),
    .shadow_write    (shadow_write),
    .shadow_word     (shadow_word),
    .shadow_data     (shadow_data),
    .shadow_owners   (shadow_owners),
    .switch_count    (switch_count),
    .entry_valid     (entry_valid),
    .read_parked     (read_parked)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                    top_request;
  logic                    top_write;
  logic [OFFSET_WIDTH-1:0] top_offset;
  logic [REG_WIDTH-1:0]    top_data;
  logic                    top_acknowledge;
  logic                    top_error;
  logic [REG_WIDTH-1:0]    top_read_data;
  logic                    ring_active;

  regring_master u_regring_master (
    .clk               (clk_reg_top),
    .rst_n             (rst_reg_master_n),
    .scan_en           (scan_en),
    .reg_req_valid     (reg_req_valid),
    .reg_req_ready     (reg_req_ready),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_ready     (reg_rsp_ready),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .reg_rsp_error     (reg_rsp_error),
    .regring_out_valid (regring_valid[0]),
    .regring_out_data  (regring_data[0]),
    .regring_in_valid  (regring_valid[N_STOPS]),
    .regring_in_data   (regring_data[N_STOPS]),
    .top_request       (top_request),
    .top_write         (top_write),
    .top_offset        (top_offset),
    .top_data          (top_data),
    .top_acknowledge   (top_acknowledge),
    .top_error         (top_error),
    .top_read_data     (top_read_data),
    .ring_active       (ring_active)
  );

  top_registers #(
    .MONITOR_STAGES (MONITOR_STAGES)
  ) u_top_registers (
    .clk               (clk_ring_top),
    .rst_n             (rst_ring_op_n),
    .scan_en           (scan_en),
    .host_request      (top_request),
    .host_write        (top_write),
    .host_offset       (top_offset),
    .host_data         (top_data),
    .host_acknowledge  (top_acknowledge),
    .host_error        (top_error),
    .host_read_data    (top_read_data),
    .ring_active       (ring_active),
    .switch_request    (switch_request),
    .shadow_write      (shadow_write),
    .shadow_word       (shadow_word),
    .shadow_data       (shadow_data),
    .shadow_owners     (shadow_owners),
    .switch_count      (switch_count),
    .entry_valid       (entry_valid),
    .read_parked       (read_parked),
    .monitor_valid     (monitor_valid),
    .monitor_write     (monitor_write),
    .monitor_stop      (monitor_stop),
    .monitor_index     (monitor_index),
    .monitor_data      (monitor_data),
    .monitor_read_data (monitor_read)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // The top's own chains are stitched in layout. Until then their inputs
  // end here and their outputs are low.
  logic unused_top_chains;

  assign scan_out[N_STOPS*TILE_CHAINS +: TOP_CHAINS] = '0;

  assign unused_top_chains = ^scan_in[N_STOPS*TILE_CHAINS +: TOP_CHAINS];

endmodule
