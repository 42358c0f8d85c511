// ============================================================================
// ring_top_tb.sv : self-checking testbench of ring_top
// ============================================================================

module ring_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ring_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real             period_ns;
  real             clock_high_ns;
  real             clock_low_ns;
  logic            clk_ring;
  logic            clk_reg;
  logic            clk_test;
  logic            rst_ring_n;
  logic            rst_reg_n;
  longint unsigned cycle;
  bit              clocks_parked;

  // A parked clock stays low from the end of its high phase, and starts
  // again at its own phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clock_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    clk_ring = 1'b0;
    forever begin
      #(clock_low_ns) clk_ring = !clocks_parked;
      #(clock_high_ns) clk_ring = 1'b0;
    end
  end

  // The register clock starts 3.7 ns in, so its edges never fall into a
  // fixed pattern against the ring clock.
  initial begin
    clk_reg = 1'b0;
    #3.7;
    forever #5.0 clk_reg = !clk_reg && !clocks_parked;
  end

  initial begin
    clk_test = 1'b0;
    cycle = 0;
  end

  always @(posedge clk_ring) cycle <= cycle + 1;

  always @(cycle) ring_cycle = cycle;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  wire  [7:0]    agent_req_valid;
  wire  [767:0]  agent_req_data;
  wire  [7:0]    agent_req_credit;
  wire  [7:0]    agent_snp_valid;
  wire  [767:0]  agent_snp_data;
  wire  [7:0]    agent_snp_credit;
  wire  [7:0]    agent_rsp_valid;
  wire  [127:0]  agent_rsp_data;
  wire  [7:0]    agent_rsp_credit;
  wire  [7:0]    agent_wdat_valid;
  wire  [127:0]  agent_wdat_header;
  wire  [2303:0] agent_wdat_data;
  wire  [7:0]    agent_wdat_credit;
  wire  [7:0]    agent_rdat_valid;
  wire  [127:0]  agent_rdat_header;
  wire  [2303:0] agent_rdat_data;
  wire  [7:0]    agent_rdat_credit;
  wire  [7:0]    agent_link_up;
  wire           reg_req_valid;
  wire           reg_req_ready;
  wire           reg_req_write;
  wire  [15:0]   reg_req_addr;
  wire  [31:0]   reg_req_wdata;
  wire           reg_rsp_valid;
  wire           reg_rsp_ready;
  wire  [31:0]   reg_rsp_rdata;
  wire           reg_rsp_error;
  logic          test_mode;
  logic          scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;
  wire                    shift_phase;

  // every agent valid and credit input high, as a tester may hold them
  bit                     ports_held;

  ring_top dut (
    .clk_ring          (clk_ring),
    .clk_reg           (clk_reg),
    .clk_test          (clk_test),
    .rst_ring_n        (rst_ring_n),
    .rst_reg_n         (rst_reg_n),
    .agent_req_valid   (agent_req_valid | {8{ports_held}}),
    .agent_req_data    (agent_req_data),
    .agent_req_credit  (agent_req_credit),
    .agent_snp_valid   (agent_snp_valid),
    .agent_snp_data    (agent_snp_data),
    .agent_snp_credit  (agent_snp_credit | {8{ports_held}}),
    .agent_rsp_valid   (agent_rsp_valid | {8{ports_held}}),
    .agent_rsp_data    (agent_rsp_data),
    .agent_rsp_credit  (agent_rsp_credit),
    .agent_wdat_valid  (agent_wdat_valid | {8{ports_held}}),
    .agent_wdat_header (agent_wdat_header),
    .agent_wdat_data   (agent_wdat_data),
    .agent_wdat_credit (agent_wdat_credit),
    .agent_rdat_valid  (agent_rdat_valid),
    .agent_rdat_header (agent_rdat_header),
    .agent_rdat_data   (agent_rdat_data),
    .agent_rdat_credit (agent_rdat_credit | {8{ports_held}}),
    .agent_link_up     (agent_link_up),
    .reg_req_valid     (reg_req_valid),
    .reg_req_ready     (reg_req_ready),
    .reg_req_write     (reg_req_write),
    .reg_req_addr      (reg_req_addr),
    .reg_req_wdata     (reg_req_wdata),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp_ready     (reg_rsp_ready),
    .reg_rsp_rdata     (reg_rsp_rdata),
    .reg_rsp_error     (reg_rsp_error),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .shift_phase       (shift_phase)
  );

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // The design's registers start unknown, and the ring reset reaches them
  // through a synchronizer and a register pipeline. Its outputs are judged
  // only once rst_ring_n has been low for RESET_CYCLES ring cycles, well
  // beyond that pipeline. Until then the agents and the scoreboard see
  // every stop down and silent. From then on agent_link_up must be low
  // while the reset input stays low. A shift burst leaves the registers as
  // meaningless as at power-up, so a test clears ring_reset_acted before it.
  localparam int RESET_CYCLES = 16;

  int         ring_reset_cycles;
  bit         ring_reset_acted;
  wire  [7:0] seen_link_up;
  wire  [7:0] seen_req_credit;
  wire  [7:0] seen_snp_valid;
  wire  [7:0] seen_rsp_credit;
  wire  [7:0] seen_wdat_credit;
  wire  [7:0] seen_rdat_valid;

  initial begin
    ring_reset_cycles = 0;
    ring_reset_acted = 1'b0;
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b1) begin
      ring_reset_cycles <= 0;
    end
    else if (ring_reset_cycles < RESET_CYCLES) begin
      ring_reset_cycles <= ring_reset_cycles + 1;
    end
    else begin
      ring_reset_acted <= 1'b1;
      if (agent_link_up !== 8'h00) begin
        report_error($sformatf("agent_link_up is %b after %0d ring cycles with rst_ring_n low", agent_link_up, RESET_CYCLES));
      end
    end
  end

  assign seen_link_up     = ring_reset_acted ? agent_link_up : 8'h00;
  assign seen_req_credit  = ring_reset_acted ? agent_req_credit : 8'h00;
  assign seen_snp_valid   = ring_reset_acted ? agent_snp_valid : 8'h00;
  assign seen_rsp_credit  = ring_reset_acted ? agent_rsp_credit : 8'h00;
  assign seen_wdat_credit = ring_reset_acted ? agent_wdat_credit : 8'h00;
  assign seen_rdat_valid  = ring_reset_acted ? agent_rdat_valid : 8'h00;

  // ==========================================================================
  // Agents
  // ==========================================================================

  for (genvar stop = 0; stop < HOME_STOP; stop++) begin : gen_cache_agent
    cache_agent #(
      .STOP (stop)
    ) u_agent (
      .clk         (clk_ring),
      .cycle       (cycle),
      .link_up     (seen_link_up[stop]),
      .req_valid   (agent_req_valid[stop]),
      .req_data    (agent_req_data[stop*96 +: 96]),
      .req_credit  (seen_req_credit[stop]),
      .snp_valid   (seen_snp_valid[stop]),
      .snp_data    (agent_snp_data[stop*96 +: 96]),
      .snp_credit  (agent_snp_credit[stop]),
      .rsp_valid   (agent_rsp_valid[stop]),
      .rsp_data    (agent_rsp_data[stop*16 +: 16]),
      .rsp_credit  (seen_rsp_credit[stop]),
      .wdat_valid  (agent_wdat_valid[stop]),
      .wdat_header (agent_wdat_header[stop*16 +: 16]),
      .wdat_data   (agent_wdat_data[stop*288 +: 288]),
      .wdat_credit (seen_wdat_credit[stop]),
      .rdat_valid  (seen_rdat_valid[stop]),
      .rdat_header (agent_rdat_header[stop*16 +: 16]),
      .rdat_data   (agent_rdat_data[stop*288 +: 288]),
      .rdat_credit (agent_rdat_credit[stop])
    );
  end

  home_agent u_home (
    .clk         (clk_ring),
    .cycle       (cycle),
    .link_up     (seen_link_up[HOME_STOP]),
    .req_valid   (agent_req_valid[HOME_STOP]),
    .req_data    (agent_req_data[HOME_STOP*96 +: 96]),
    .req_credit  (seen_req_credit[HOME_STOP]),
    .snp_valid   (seen_snp_valid[HOME_STOP]),
    .snp_data    (agent_snp_data[HOME_STOP*96 +: 96]),
    .snp_credit  (agent_snp_credit[HOME_STOP]),
    .rsp_valid   (agent_rsp_valid[HOME_STOP]),
    .rsp_data    (agent_rsp_data[HOME_STOP*16 +: 16]),
    .rsp_credit  (seen_rsp_credit[HOME_STOP]),
    .wdat_valid  (agent_wdat_valid[HOME_STOP]),
    .wdat_header (agent_wdat_header[HOME_STOP*16 +: 16]),
    .wdat_data   (agent_wdat_data[HOME_STOP*288 +: 288]),
    .wdat_credit (seen_wdat_credit[HOME_STOP]),
    .rdat_valid  (seen_rdat_valid[HOME_STOP]),
    .rdat_header (agent_rdat_header[HOME_STOP*16 +: 16]),
    .rdat_data   (agent_rdat_data[HOME_STOP*288 +: 288]),
    .rdat_credit (agent_rdat_credit[HOME_STOP])
  );

  ring_scoreboard u_scoreboard (
    .clk         (clk_ring),
    .cycle       (cycle),
    .link_up     (seen_link_up),
    .req_valid   (agent_req_valid),
    .req_data    (agent_req_data),
    .req_credit  (seen_req_credit),
    .snp_valid   (seen_snp_valid),
    .snp_data    (agent_snp_data),
    .rsp_valid   (agent_rsp_valid),
    .rsp_data    (agent_rsp_data),
    .wdat_valid  (agent_wdat_valid),
    .wdat_header (agent_wdat_header),
    .wdat_data   (agent_wdat_data),
    .wdat_credit (seen_wdat_credit),
    .rdat_valid  (seen_rdat_valid),
    .rdat_header (agent_rdat_header),
    .rdat_data   (agent_rdat_data)
  );

  register_host u_register_host (
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req_valid (reg_req_valid),
    .reg_req_ready (reg_req_ready),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_ready (reg_rsp_ready),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string           test_name;
  int              seed;
  bit              trace_cases;
  longint unsigned watchdog_cycles;
  longint unsigned random_state;
  bit              run_over;

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    $display("summary: %0d reads and %0d writebacks combined, %0d snoop copies, %0d reads behind a writeback, %0d register accesses, %0d cycles",
             u_scoreboard.model.reads_completed, u_scoreboard.model.writebacks_completed, u_scoreboard.model.snoop_copies,
             u_scoreboard.model.reads_behind_writeback, u_register_host.accesses, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge clk_ring) begin
    if (!run_over && cycle >= watchdog_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d ring cycles", test_name, watchdog_cycles));
      u_scoreboard.model.report_outstanding();
      finish_run();
    end
    if (!run_over && error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  function automatic longint unsigned top_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(top_random() % longint'(high - low + 1));
  endfunction

  // ==========================================================================
  // Traffic settings
  // ==========================================================================

  function automatic void apply_defaults();
    for (int stop = 0; stop < STOPS; stop++) begin
      traffic_enable[stop] = 1'b0;
      request_percent[stop] = 20;
      store_percent[stop] = 35;
      evict_percent[stop] = 2;
      cache_capacity[stop] = (stop == IO_STOP) ? 2 : 12;
      fill_mode[stop] = FILL_NONE;
      snoop_delay[stop] = 0;
      snoop_credits[stop] = 4;
      read_credits[stop] = 8;
      read_credit_interval[stop] = 1;
      wait_writeback[stop] = 1'b1;
      comp_ack_delay[stop] = 0;
    end
    line_base = 0;
    line_count = 16;
    junk_while_link_down = 1'b0;
    home_holds_snoops = 1'b0;
    exactly_one_copy = 1'b0;
  endfunction

  function automatic void coherent_traffic(input int base, input int count, input int request, input int store, input int evict);
    line_base = base;
    line_count = count;
    for (int stop = 0; stop < HOME_STOP; stop++) begin
      traffic_enable[stop] = 1'b1;
      request_percent[stop] = request;
      store_percent[stop] = store;
      evict_percent[stop] = evict;
    end
  endfunction

  function automatic void fill_all(input int mode);
    for (int stop = 0; stop < STOPS; stop++) begin
      fill_mode[stop] = mode;
    end
  endfunction

  function automatic void stop_traffic();
    for (int stop = 0; stop < STOPS; stop++) begin
      traffic_enable[stop] = 1'b0;
      fill_mode[stop] = FILL_NONE;
    end
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_link(input bit level, input int limit, input string what, output int waited);
    waited = 0;
    while (seen_link_up !== {8{level}}) begin
      @(posedge clk_ring);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: agent_link_up is %b, not all %0d, after %0d cycles", what, seen_link_up, level, limit));
        finish_run();
      end
    end
  endtask

  function automatic bit bench_idle();
    for (int stop = 0; stop < STOPS; stop++) begin
      if (agent_busy[stop] || command_queue[stop].size() != 0) return 1'b0;
    end
    return u_scoreboard.model.idle();
  endfunction

  // Stops new traffic and waits until every message has arrived. A bench
  // that cannot settle has lost a message or deadlocked, so the run ends.
  task automatic settle(input string what);
    int quiet;
    stop_traffic();
    quiet = 0;
    for (int waited = 0; waited < 20000; waited++) begin
      @(posedge clk_ring);
      if (bench_idle()) quiet++;
      else quiet = 0;
      if (quiet >= 64) return;
    end
    report_error($sformatf("%s: traffic did not drain within 20000 cycles", what));
    for (int stop = 0; stop < STOPS; stop++) begin
      if (agent_busy[stop]) $display("  agent of stop %0d still busy", stop);
    end
    u_scoreboard.model.report_outstanding();
    finish_run();
  endtask

  // Both resets are held for 20 register cycles, longer than the register
  // host needs to see before it judges the register port.
  task automatic power_up();
    int waited;
    rst_ring_n = 1'b0;
    rst_reg_n = 1'b0;
    #200.3;
    rst_reg_n = 1'b1;
    #17.9;
    rst_ring_n = 1'b1;
    wait_link(1'b1, 200, "power-up", waited);
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic run_steps();
    register_step step;
    int           polls;
    while (pending_steps.size() > 0) begin
      step = pending_steps.pop_front();
      polls = 0;
      forever begin
        step.done = 1'b0;
        register_queue.push_back(step);
        while (!step.done) @(posedge clk_reg);
        polls++;
        if (step.kind != STEP_POLL || step.answer_matches() || polls >= 20) break;
      end
      step.judge();
    end
  endtask

  // ==========================================================================
  // Reservation tables
  // ==========================================================================

  // ==========================================================================
  // Monitors and credits
  // ==========================================================================

  function automatic void set_monitor_limit(input int stop, input int limit);
    register_plan::add_write(monitor_address(stop, MON_LIMIT), 32'(limit), $sformatf("MON_LIMIT of stop %0d", stop));
    register_plan::add_read(monitor_address(stop, MON_LIMIT), 32'(limit), 32'h0000_FFFF, $sformatf("MON_LIMIT of stop %0d", stop));
    u_scoreboard.model.latency_limit[stop] = limit;
  endfunction

  function automatic void clear_monitor(input int stop);
    register_plan::add_write(monitor_address(stop, MON_CLEAR), 32'd1, $sformatf("MON_CLEAR of stop %0d", stop));
    u_scoreboard.model.clear_latency(stop);
  endfunction

  // With every queue empty each tile reports its link and nothing else, and
  // the OP holds no entry.
  function automatic void plan_idle_checks();
    for (int stop = 0; stop < STOPS; stop++) begin
      register_plan::add_read(node_address(stop, TILE_STATUS), 32'h0000_0001, 32'h0000_FFFF,
                              $sformatf("STATUS of stop %0d when idle", stop));
    end
    register_plan::add_read(node_address(NODE_TOP, TOP_OP_STATUS), 32'd0, 32'h0000_1F1F, "OP_STATUS when idle");
  endfunction

  // With every queue empty the agent holds the full credit of each port.
  function automatic void check_credits();
    for (int stop = 0; stop < STOPS; stop++) begin
      if (agent_request_credits[stop] != RQ_DEPTH || agent_write_credits[stop] != BEAT_DEPTH ||
          agent_response_credits[stop] != RSP_DEPTH) begin
        report_error($sformatf("stop %0d idle with request, write-data and response credits %0d %0d %0d, expected %0d %0d %0d",
                               stop, agent_request_credits[stop], agent_write_credits[stop], agent_response_credits[stop],
                               RQ_DEPTH, BEAT_DEPTH, RSP_DEPTH));
      end
    end
  endfunction

  // ==========================================================================
  // Throughput figures
  // ==========================================================================

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    real least;
    real busiest;
    watchdog_cycles = 60000;
    power_up();

    // coherent warm-up
    coherent_traffic(0, 24, 25, 35, 2);
    wait_cycles(2000);
    settle("coherent warm-up");

    // Data-ring capacity. Every stop sends to the next, the one pattern in
    // which every slot can be refilled at the stop that empties it, so the
    // least loaded hop shows what a hop can carry.
    fill_all(FILL_NEIGHBOUR);
    wait_cycles(300);
    u_scoreboard.model.open_window();
    wait_cycles(4000);
    u_scoreboard.model.close_window();
    least = u_scoreboard.model.report_hops("neighbour traffic", period_ns);
    $display("FIGURE hop_payload_gbps %.2f", least);
    settle("neighbour traffic");

    // uniform data beats with coherent traffic on the snoop ring
    fill_all(FILL_UNIFORM);
    coherent_traffic(24, 32, 60, 35, 3);
    wait_cycles(300);
    u_scoreboard.model.open_window();
    wait_cycles(3000);
    u_scoreboard.model.close_window();
    void'(u_scoreboard.model.report_hops("uniform traffic", period_ns));
    void'(u_scoreboard.model.report_snoop_rates());
    settle("uniform traffic");

    // Snoop-ring load. Every CPU and I/O stop reads lines that no cache
    // holds, while the data ring stays full. A writeback can only be of an
    // older line that no read matches, so nothing is retried, each request
    // combined stands for exactly one SNP, and the port counts are exact.
    fill_all(FILL_UNIFORM);
    coherent_traffic(8192, 1024, 100, 0, 0);
    exactly_one_copy = 1'b1;
    wait_cycles(300);
    u_scoreboard.model.open_window();
    wait_cycles(3000);
    u_scoreboard.model.close_window();
    busiest = u_scoreboard.model.report_snoop_rates();
    $display("FIGURE snoop_hop_use %.3f", busiest);
    $display("FIGURE snoop_issue_per_cycle %.4f", u_scoreboard.model.snoop_issue_rate());
    void'(u_scoreboard.model.report_home_credits());
    settle("reads on the snoop ring");
    exactly_one_copy = 1'b0;

    u_scoreboard.model.plan_monitor_checks();
    run_steps();
    check_credits();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: ring-domain reset alone
  // ==========================================================================

  // The top registers see the end of a ring reset through a synchronizer
  // on clk_reg, so an access to them can still fail in the first three
  // clk_reg cycles after it.
  localparam int TOP_RELEASE_CYCLES = 3;

  // the stop whose snoop queue holds SNPs across the reset, the first line
  // index of the reads whose SNPs it holds, and the ring cycles within which
  // those SNPs must reach its snoop queue: a frame for the agents to transfer
  // the reads, below 4F + 8 cycles from the transfer of the first read to the
  // delivery of its SNP (Coherent ring interconnect: specification, section
  // 4.5), and a frame for each of the other five SNPs, since the OP owns at
  // least one slot per frame
  localparam int HELD_SNOOP_STOP  = 3;
  localparam int HELD_READ_LINE   = 220;
  localparam int HELD_READ_CYCLES = F_SNP + 4 * F_SNP + 8 + 5 * F_SNP;

  // Reads STATUS of STOP until its snoop-queue count is COUNT, and judges the
  // last read. A read that starts LIMIT ring cycles or more after the task
  // was called is the last one.
  task automatic wait_snoop_queue_count(input int stop, input int count, input int limit, input string what);
    register_step    step;
    longint unsigned start;
    longint unsigned read_start;
    int              reads;
    start = cycle;
    reads = 0;
    forever begin
      step = register_plan::make_step(STEP_READ, node_address(stop, TILE_STATUS), 32'd0, 32'(count) << 12, 32'h0000_F000, what);
      read_start = cycle;
      register_queue.push_back(step);
      while (!step.done) @(posedge clk_reg);
      reads++;
      if (step.answer_matches() || read_start - start >= longint'(limit)) break;
    end
    step.judge();
    $display("%s: snoop-queue count %0d in read %0d, which started %0d ring cycles after the held reads were queued, limit %0d cycles",
             what, step.read_data[15:12], reads, read_start - start, limit);
  endtask

  task automatic test_ring_reset();
    int              waited;
    longint unsigned fall_cycles;
    longint unsigned asserted;
    logic [31:0]     data;
    bit              error;
    watchdog_cycles = 80000;
    power_up();

    // a table other than the reset table, and a monitor limit, for the
    // reset to restore
    register_plan::switch_tables(3, 1);
    set_monitor_limit(2, 150);
    run_steps();

    // traffic, with junk on the agent inputs while the link is down
    coherent_traffic(0, 16, 30, 40, 3);
    fill_all(FILL_UNIFORM);
    junk_while_link_down = 1'b1;
    wait_cycles(1000);

    // The traffic drains, and stop 3's agent then holds every SNP it is
    // given. Each other CPU stop reads a line that no other request uses, so
    // each read's SNP is copied into stop 3's snoop queue, whatever the
    // seed. The agent has granted four snoop credits, so the tile delivers
    // four of the six and two wait there for a credit. The traffic then
    // starts again and the reset comes in it. An SNP that the tile still
    // counted after the reset would reach the agent with its first credit
    // and match no open request in the reference model.
    settle("before the held SNPs");
    snoop_delay[HELD_SNOOP_STOP] = 100000;
    for (int stop = 0; stop < HOME_STOP; stop++) begin
      if (stop != HELD_SNOOP_STOP) read_new_line(stop, HELD_READ_LINE + stop);
    end
    wait_snoop_queue_count(HELD_SNOOP_STOP, HOME_STOP - 1, HELD_READ_CYCLES,
                           $sformatf("STATUS of stop %0d with SNPs waiting for snoop credits", HELD_SNOOP_STOP));
    coherent_traffic(0, 16, 30, 40, 3);
    fill_all(FILL_UNIFORM);
    wait_cycles(300);

    // reset in mid-traffic
    #0.29;
    rst_ring_n = 1'b0;
    asserted = cycle;
    wait_link(1'b0, 64, "ring reset entry", waited);
    snoop_delay[HELD_SNOOP_STOP] = 0;
    $display("ring reset: agent_link_up fell %0d cycles after rst_ring_n", cycle - asserted);
    fall_cycles = cycle - asserted;

    // register accesses to ring-domain registers fail and change nothing
    for (int stop = 0; stop < STOPS; stop++) begin
      register_plan::add_error(1'b0, node_address(stop, TILE_STATUS), $sformatf("STATUS of stop %0d in ring reset", stop));
    end
    register_plan::add_error(1'b1, monitor_address(2, MON_LIMIT), "MON_LIMIT of stop 2 in ring reset");
    register_plan::add_error(1'b1, node_address(2, TILE_DAT_SHADOW), "DAT_SHADOW0 of stop 2 in ring reset");
    register_plan::add_error(1'b0, node_address(NODE_TOP, TOP_OP_STATUS), "OP_STATUS in ring reset");
    run_steps();

    // requests waiting for the first credit after the reset
    for (int stop = 0; stop < HOME_STOP; stop++) begin
      command_queue[stop].push_back('{kind: COMMAND_READ_SHARED, line: 42'(codec::line_of(200 + stop)), value: 32'd0});
    end
    #0.61;
    rst_ring_n = 1'b1;
    asserted = cycle;
    wait_link(1'b1, 64, "ring reset exit", waited);
    $display("ring reset: agent_link_up rose %0d cycles after rst_ring_n", cycle - asserted);
    register_plan::add_read(node_address(3, TILE_STATUS), 32'h0000_0001, 32'h0000_0001, "STATUS of stop 3 after ring reset");
    run_steps();

    // each agent sent in the first cycle that it held a credit
    for (int stop = 0; stop < HOME_STOP; stop++) begin
      if (agent_first_request_credit[stop] == 0 || agent_first_request[stop] != agent_first_request_credit[stop] + 1) begin
        report_error($sformatf("stop %0d: first request credit at cycle %0d, first request at %0d, the test expects the next cycle",
                               stop, agent_first_request_credit[stop], agent_first_request[stop]));
      end
      if (agent_first_write_credit[stop] == 0 || agent_first_write[stop] != agent_first_write_credit[stop] + 1) begin
        report_error($sformatf("stop %0d: first write-data credit at cycle %0d, first beat at %0d, the test expects the next cycle",
                               stop, agent_first_write_credit[stop], agent_first_write[stop]));
      end
      $display("stop %0d after ring reset: link up at cycle %0d, first request credit %0d, first write-data credit %0d",
               stop, agent_link_rise[stop], agent_first_request_credit[stop], agent_first_write_credit[stop]);
    end

    wait_cycles(1000);
    settle("after ring reset");
    junk_while_link_down = 1'b0;

    // the reset restored the tables, the switch count and the monitors
    register_plan::add_read(monitor_address(2, MON_LIMIT), 32'd200, 32'h0000_FFFF, "MON_LIMIT of stop 2 after ring reset");
    register_plan::add_read(node_address(NODE_TOP, TOP_SWITCH_COUNT), 32'd0, 32'h0000_00FF, "SWITCH_COUNT after ring reset");
    register_plan::check_active_tables(0, 1'b1);
    u_scoreboard.model.plan_monitor_checks();
    run_steps();

    short_ring_reset(6.3, 4.8);
    short_ring_reset(6.9, 4.8);
    short_ring_reset(2.0, 40.0);

    // a tile and a top register in ring reset and in each of the first
    // clk_reg cycles after it
    release_accesses(0, 1'b1);
    for (int delay = 0; delay < 6; delay++) release_accesses(delay, 1'b0);

    // In test mode the port drives the ring reset past the synchronizer,
    // so the link falls sooner than through it.
    test_mode = 1'b1;
    wait_cycles(4);
    #0.29;
    rst_ring_n = 1'b0;
    asserted = cycle;
    wait_link(1'b0, 64, "ring reset in test mode", waited);
    $display("ring reset in test mode: agent_link_up fell %0d cycles after rst_ring_n", cycle - asserted);
    if (cycle - asserted >= fall_cycles) begin
      report_error($sformatf("ring reset in test mode: agent_link_up fell %0d cycles after rst_ring_n, no sooner than through the synchronizer",
                             cycle - asserted));
    end
    wait_cycles(8);
    #0.29;
    rst_ring_n = 1'b1;
    wait_link(1'b1, 64, "ring reset release in test mode", waited);
    test_mode = 1'b0;
    register_plan::add_read(node_address(3, TILE_STATUS), 32'h0000_0001, 32'h0000_FFFF, "STATUS of stop 3 after a ring reset in test mode");
    run_steps();
    settle("after short ring resets");
    check_credits();

    check_shift_phase();
  endtask

  // ==========================================================================
  // Shift phase marker
  // ==========================================================================

  // clk_test pulses at its 800 MHz with test_mode high and scan_en low, so
  // the shift clocks reach only the phase counter and the marker, and the
  // ring keeps its own clocks. The marker must change on exactly one pulse
  // in every four, always the same one, and clear when test_mode falls.
  localparam real TEST_PERIOD_NS = 1.25;
  localparam int  SHIFT_PULSES   = 16;

  task automatic check_shift_phase();
    logic previous;
    int   changes;
    int   first_change;
    int   last_change;
    changes = 0;
    first_change = -1;
    last_change = -1;
    test_mode = 1'b1;
    #(TEST_PERIOD_NS);
    for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
      previous = shift_phase;
      clk_test = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      if (shift_phase !== previous) begin
        if (shift_phase !== !previous) begin
          report_error($sformatf("shift_phase is %b after clk_test pulse %0d", shift_phase, pulse));
        end
        else if (last_change >= 0 && pulse - last_change != 4) begin
          report_error($sformatf("shift_phase changed on clk_test pulses %0d and %0d, not on every fourth", last_change, pulse));
        end
        if (first_change < 0) first_change = pulse;
        last_change = pulse;
        changes++;
      end
      clk_test = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
    if (first_change < 0 || first_change > 3 || changes != SHIFT_PULSES / 4) begin
      report_error($sformatf("shift_phase changed %0d times in %0d clk_test pulses, first on pulse %0d; it must change on one pulse in four",
                             changes, SHIFT_PULSES, first_change));
    end
    test_mode = 1'b0;
    #(TEST_PERIOD_NS);
    if (shift_phase !== 1'b0) report_error($sformatf("shift_phase is %b with test_mode low", shift_phase));
    $display("shift phase: %0d changes in %0d clk_test pulses, first on pulse %0d", changes, SHIFT_PULSES, first_change);
  endtask

  // A ring reset during a write to a top register, which must end with an
  // error and change nothing. A reset of five cycles that starts a few ns
  // after the master takes the access ends before the next clk_reg edge can
  // see the ring domain down, so the master keeps its request raised across
  // it, and the top registers must refuse the request they find raised. A
  // longer one is seen by the master, which ends the access itself.
  task automatic short_ring_reset(input real delay_ns, input real length_ns);
    register_step step;
    int           accesses;
    int           waited;
    accesses = u_register_host.accesses;
    step = register_plan::make_step(STEP_WRITE_ERROR, monitor_address(4, MON_LIMIT), 32'd77, 32'd0, 32'd0,
                                    $sformatf("MON_LIMIT of stop 4 across a ring reset of %.1f ns, %.1f ns after it was taken",
                                              length_ns, delay_ns));
    register_queue.push_back(step);
    while (u_register_host.accesses == accesses) @(posedge clk_reg);
    #(delay_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
    while (!step.done) @(posedge clk_reg);
    step.judge();
    wait_link(1'b1, 64, "short ring reset", waited);
    register_plan::add_read(monitor_address(4, MON_LIMIT), 32'd200, 32'h0000_FFFF, "MON_LIMIT of stop 4 after a refused write");
    run_steps();
  endtask

  // A ring reset whose end falls between two clk_reg edges, with STEP taken
  // by the host DELAY clk_reg cycles after the first edge that follows it,
  // or with the reset held until STEP is answered. The host drives a
  // request on the falling edge two cycles after it was queued, and it is
  // taken on the rising edge 5 ns later.
  localparam real REG_PERIOD_NS = 10.0;

  task automatic ring_release_access(input register_step step, input int delay, input bit taken_in_reset);
    longint unsigned released;
    int              waited;
    #0.29;
    rst_ring_n = 1'b0;
    wait_link(1'b0, 64, "ring reset around a register access", waited);
    @(negedge clk_reg);
    fork
      begin
        #(REG_PERIOD_NS * delay + 0.5);
        register_queue.push_back(step);
      end
      begin
        #(2.0 * REG_PERIOD_NS + 2.0);
        if (!taken_in_reset) rst_ring_n = 1'b1;
        released = u_register_host.reg_cycle;
      end
    join
    while (!step.done) @(posedge clk_reg);
    if (taken_in_reset) begin
      rst_ring_n = 1'b1;
    end
    else if (step.lost || u_register_host.accept_cycle != released + longint'(delay)) begin
      report_error($sformatf("register %s: taken at clk_reg cycle %0d, the test expects %0d, %0d after the ring reset ended",
                             step.name, u_register_host.accept_cycle, released + longint'(delay), delay));
    end
    wait_link(1'b1, 64, "ring reset around a register access", waited);
  endtask

  // An access in ring reset fails. Just after the reset an access may fail
  // or be made, but a failed write changes nothing and an answered read is
  // right, and from the cycle RELEASE_CYCLES on every access is made.
  task automatic release_write(input logic [15:0] address, input logic [31:0] value, input logic [31:0] reset_value,
                               input logic [31:0] mask, input string name, input int delay, input bit taken_in_reset,
                               input int release_cycles);
    register_step step;
    step = register_plan::make_step(STEP_WRITE, address, value, 32'd0, 32'd0, name);
    ring_release_access(step, delay, taken_in_reset);
    report_release(step, delay, taken_in_reset, release_cycles);
    register_plan::add_read(address, step.error ? reset_value : value, mask, $sformatf("%s after the write", name));
    register_plan::add_write(address, reset_value, name);
    run_steps();
  endtask

  task automatic release_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string name, input int delay, input bit taken_in_reset, input int release_cycles);
    register_step step;
    step = register_plan::make_step(STEP_READ, address, 32'd0, expected, mask, name);
    ring_release_access(step, delay, taken_in_reset);
    report_release(step, delay, taken_in_reset, release_cycles);
    if (!step.error && !step.lost && !step.answer_matches()) begin
      report_error($sformatf("register %s (%h): read %h, expected %h under mask %h", name, address, step.read_data, expected, mask));
    end
  endtask

  task automatic release_accesses(input int delay, input bit taken_in_reset);
    release_write(node_address(2, TILE_DAT_SHADOW), reservation_table::data_word(3, 0), reservation_table::data_word(0, 0),
                  32'hFFFF_FFFF, "DAT_SHADOW0 of stop 2", delay, taken_in_reset, 0);
    release_write(monitor_address(5, MON_LIMIT), 32'd123, 32'd200, 32'h0000_FFFF, "MON_LIMIT of stop 5", delay, taken_in_reset,
                  TOP_RELEASE_CYCLES);
    release_read(node_address(2, TILE_ID), tile_id(2), TILE_ID_MASK, "ID of stop 2", delay, taken_in_reset, 0);
    release_read(node_address(NODE_TOP, TOP_ID), 32'h5249_4E47, 32'hFFFF_FFFF, "top ID", delay, taken_in_reset, TOP_RELEASE_CYCLES);
  endtask

  function automatic void report_release(input register_step step, input int delay, input bit taken_in_reset, input int release_cycles);
    string outcome;
    if (step.error) outcome = "failed";
    else outcome = "was made";
    if (taken_in_reset) begin
      $display("register access in ring reset: %s %s", step.name, outcome);
      if (!step.error) report_error($sformatf("register %s (%h): answered without an error in ring reset", step.name, step.address));
      return;
    end
    $display("register access after ring reset: %s taken %0d clk_reg cycles after the first edge, %s",
             step.name, delay, outcome);
    if (step.error && delay >= release_cycles) begin
      report_error($sformatf("register %s (%h): error response %0d clk_reg cycles after the ring reset ended", step.name, step.address, delay));
    end
  endfunction

  // ==========================================================================
  // Test: register-domain reset alone
  // ==========================================================================

  task automatic test_register_reset();
    register_step step;
    int           accesses;
    watchdog_cycles = 80000;
    power_up();
    register_plan::register_map_checks();
    register_plan::switch_tables(3, 1);
    run_steps();
    coherent_traffic(0, 16, 30, 40, 3);
    fill_mode[0] = FILL_UNIFORM;
    fill_mode[5] = FILL_UNIFORM;
    wait_cycles(500);

    // reset while a tile access is in flight: it is lost without a response
    accesses = u_register_host.accesses;
    step = register_plan::make_step(STEP_READ, node_address(5, TILE_ID), 32'd0, 32'd0, 32'd0, "ID of stop 5 across a register reset");
    register_queue.push_back(step);
    while (u_register_host.accesses == accesses) @(posedge clk_reg);
    repeat (3) @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b0;
    while (!step.done) @(posedge clk_reg);
    if (!step.lost) report_error("a register access across a register-domain reset was answered");
    repeat (10) @(posedge clk_reg);

    // the next access waits through the reset and is taken in the first
    // cycle that reg_req_ready is high
    step = register_plan::make_step(STEP_READ, node_address(NODE_TOP, TOP_ID), 32'd0, 32'h5249_4E47, 32'hFFFF_FFFF, "top ID after a register reset");
    register_queue.push_back(step);
    repeat (30) @(posedge clk_reg);
    #2.1;
    rst_reg_n = 1'b1;
    while (!step.done) @(posedge clk_reg);
    step.judge();
    if (u_register_host.accept_cycle != u_register_host.first_ready_cycle) begin
      report_error($sformatf("first access after a register reset taken at clk_reg cycle %0d, ready rose at %0d",
                             u_register_host.accept_cycle, u_register_host.first_ready_cycle));
    end

    // ring traffic and tables are unaffected
    wait_cycles(300);
    register_plan::add_read(node_address(NODE_TOP, TOP_SWITCH_COUNT), 32'd1, 32'h0000_00FF, "SWITCH_COUNT after register reset");
    register_plan::check_active_tables(3, 1'b0);
    run_steps();

    // a reset while idle, then a tile access in the first cycle
    #0.7;
    rst_reg_n = 1'b0;
    step = register_plan::make_step(STEP_READ, node_address(4, TILE_STATUS), 32'd0, 32'h0000_0001, 32'h0000_0001, "STATUS of stop 4 after a register reset");
    register_queue.push_back(step);
    repeat (12) @(posedge clk_reg);
    #4.4;
    rst_reg_n = 1'b1;
    while (!step.done) @(posedge clk_reg);
    step.judge();
    if (u_register_host.accept_cycle != u_register_host.first_ready_cycle) begin
      report_error($sformatf("first tile access after a register reset taken at clk_reg cycle %0d, ready rose at %0d",
                             u_register_host.accept_cycle, u_register_host.first_ready_cycle));
    end

    wait_cycles(200);
    settle("after register reset");
    u_scoreboard.model.plan_monitor_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: slowly draining home agent
  // ==========================================================================

  task automatic test_slow_drain();
    register_step step;
    int           revolutions;
    watchdog_cycles = 40000;
    power_up();

    // The home agent returns one read-data credit every 4 cycles at a fixed
    // phase, so its frees fall on the same frame phases every revolution.
    read_credits[HOME_STOP] = 2;
    read_credit_interval[HOME_STOP] = 4;
    fill_mode[4] = FILL_TO_HOME;
    fill_mode[5] = FILL_TO_HOME;
    fill_mode[6] = FILL_TO_HOME;
    coherent_traffic(0, 16, 10, 40, 3);
    for (int stop = 4; stop < HOME_STOP; stop++) traffic_enable[stop] = 1'b0;
    u_scoreboard.model.clear_ring_times();
    wait_cycles(5000);
    settle("slow drain");

    revolutions = u_scoreboard.model.revolutions_peak();
    $display("slow drain: longest time on the ring %0d cycles, at most %0d revolutions more than the fastest beat on its path",
             u_scoreboard.model.ring_time_peak(), revolutions);
    if (revolutions > F_DAT) begin
      report_error($sformatf("a bypassed beat circled %0d revolutions, more than the %0d that the reservation of ejection entries allows",
                             revolutions, F_DAT));
    end
    step = register_plan::add_step(STEP_RAW, node_address(HOME_STOP, TILE_BYPASS_COUNT), 32'd0, 32'd0, 32'd0, "BYPASS_COUNT of stop 7");
    run_steps();
    $display("slow drain: BYPASS_COUNT of stop 7 reads %0d", step.read_data);
    if (step.lost || step.error || step.read_data == 0) begin
      report_error("stop 7 bypassed no beat, so the slow drain did not reach its case");
    end
    register_plan::add_write(node_address(HOME_STOP, TILE_BYPASS_COUNT), 32'd0, "BYPASS_COUNT of stop 7");
    register_plan::add_read(node_address(HOME_STOP, TILE_BYPASS_COUNT), 32'd0, 32'hFFFF_FFFF, "BYPASS_COUNT of stop 7 after a write");

    read_credits[HOME_STOP] = 8;
    read_credit_interval[HOME_STOP] = 1;
    wait_cycles(100);
    u_scoreboard.model.plan_monitor_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: reservation-table rewrite under traffic
  // ==========================================================================

  // Every stop always has a beat to send and every agent drains at once, so
  // each owned data slot reaches its owner empty or with a beat for it, and
  // the owner inserts. The write-data credit follows each insertion, so the
  // gap between transfers is bounded by the gap between owned slots, two
  // cycles of credit latency added. A slot taken by another stop shows as a
  // gap of 16 cycles or more. Only in the revolution after the switch may
  // owned slots arrive taken, and the wait then grows by one revolution.
  //
  // The lapse window opens when the TABLE_SWITCH write is taken at the
  // register port. It closes three revolutions after the write is answered:
  // one until the OP marks frame 0, one for the mark to pass every stop and
  // the lapse revolution itself. The answer follows the write in the ring
  // domain by the synchronizers of the return path, which covers the OP's
  // own pipeline.
  task automatic judge_switch(input register_step switch_step, input int allowance);
    longint unsigned lapse_end;
    if (switch_step.lost || switch_step.error || switch_step.answered_cycle == 0) begin
      report_error("table switch: the TABLE_SWITCH write was not answered, so the lapse cannot be dated");
      u_scoreboard.model.gap_check = 1'b0;
      return;
    end
    lapse_end = switch_step.answered_cycle + 3 * F_DAT;
    u_scoreboard.model.judge_gaps(switch_step.taken_cycle, lapse_end, allowance);
    for (int stop = 0; stop < STOPS; stop++) begin
      $display("table switch: stop %0d waited at most %0d cycles between write-data transfers (limit %0d), %0d in the lapse (limit %0d)",
               stop, u_scoreboard.model.gap_peak[stop], u_scoreboard.model.gap_limit[stop],
               u_scoreboard.model.lapse_gap_peak[stop], u_scoreboard.model.gap_limit[stop] + allowance);
    end
  endtask

  function automatic void set_gap_limits(input int rotation_before, input int rotation_after);
    for (int stop = 0; stop < STOPS; stop++) begin
      u_scoreboard.model.gap_limit[stop] = reservation_table::owned_gap(stop, rotation_before, rotation_after) + 2;
    end
  endfunction

  task automatic test_table_switch();
    register_step switch_step;
    watchdog_cycles = 100000;
    power_up();

    // to the rotated table under saturation
    set_gap_limits(0, 3);
    register_plan::write_shadow_tables(3);
    run_steps();
    fill_all(FILL_UNIFORM);
    coherent_traffic(0, 16, 10, 40, 2);
    wait_cycles(300);
    u_scoreboard.model.start_gap_check();
    switch_step = register_plan::switch_to_shadow(1);
    run_steps();
    wait_cycles(300);
    judge_switch(switch_step, F_DAT);
    settle("switch to the rotated table");
    register_plan::check_active_tables(3, 1'b0);

    // To a table that gives frame 0 to stop 6, while every stop but 7 sends
    // to stop 7. No beat then crosses the segment where the OP marks frame
    // 0, so none inserted under the old table can run behind the marked
    // slot, and every owned slot must reach its owner usable in the lapse
    // revolution too. The marked slot itself is handled with the new table
    // at every stop.
    set_gap_limits(3, 6);
    register_plan::write_shadow_tables(6);
    run_steps();
    for (int stop = 0; stop < HOME_STOP; stop++) fill_mode[stop] = FILL_TO_HOME;
    wait_cycles(300);
    u_scoreboard.model.start_gap_check();
    switch_step = register_plan::switch_to_shadow(2);
    run_steps();
    wait_cycles(300);
    judge_switch(switch_step, 0);
    settle("switch with no beat across the marked segment");
    register_plan::write_shadow_tables(0);
    run_steps();

    // and back to the reset table
    set_gap_limits(6, 0);
    fill_all(FILL_UNIFORM);
    coherent_traffic(0, 16, 10, 40, 2);
    wait_cycles(300);
    u_scoreboard.model.start_gap_check();
    switch_step = register_plan::switch_to_shadow(3);
    run_steps();
    wait_cycles(300);
    judge_switch(switch_step, F_DAT);
    settle("switch to the reset table");
    register_plan::check_active_tables(0, 1'b0);
    u_scoreboard.model.plan_monitor_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: home agent holding each snoop until its CR
  // ==========================================================================

  task automatic test_home_hold();
    watchdog_cycles = 40000;
    power_up();

    // Reads only, so no writeback and no retry: every read is one SNP per
    // other stop. The home agent grants eight snoop credits, one more than
    // the snoops the OP may have waiting for a CR at stop 7.
    home_holds_snoops = 1'b1;
    snoop_credits[HOME_STOP] = SQ_DEPTH;
    exactly_one_copy = 1'b1;
    coherent_traffic(300, 96, 60, 0, 0);
    wait_cycles(4000);
    settle("home agent holding snoops");
    $display("home hold: at most %0d snoops waited for their CR at the home agent", u_home.model.held_peak);
    home_holds_snoops = 1'b0;
    exactly_one_copy = 1'b0;
    u_scoreboard.model.plan_monitor_checks();
    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: writebacks of the home agent at every frame phase
  // ==========================================================================

  // Stop 7 has one writeback entry at the OP, and its credit returns only
  // when the OP sends the writeback's CR. Each writeback below starts at the
  // next frame phase, so the OP issues them into each of its own slots in
  // turn and their CRs wait for an owned slot from every position. Each
  // writeback needs the credit of the one before, so one that is not
  // returned leaves the next writeback in the tracker and its CR never
  // comes. The home agent writes back only lines that it recalled, so CPU
  // agents take each line modified first and the home agent reads it.
  localparam int HOME_WRITEBACK_LINE = 40000;

  task automatic test_home_writeback();
    int              crs;
    int              waited;
    longint unsigned line;
    watchdog_cycles = 40000;
    power_up();

    // one line modified at a CPU stop for each phase, then recalled
    for (int phase = 0; phase < F_SNP; phase++) begin
      line = codec::line_of(HOME_WRITEBACK_LINE + phase);
      command_queue[phase % IO_STOP].push_back('{kind: COMMAND_READ_UNIQUE, line: 42'(line), value: 32'd0});
    end
    settle("lines taken modified");
    for (int phase = 0; phase < F_SNP; phase++) begin
      line = codec::line_of(HOME_WRITEBACK_LINE + phase);
      command_queue[HOME_STOP].push_back('{kind: COMMAND_READ_SHARED, line: 42'(line), value: 32'd0});
    end
    settle("lines recalled by the home agent");

    for (int phase = 0; phase < F_SNP; phase++) begin
      line = codec::line_of(HOME_WRITEBACK_LINE + phase);
      if (!u_home.model.recalled.exists(line)) begin
        report_error($sformatf("home writeback at frame phase %0d: line %h was not recalled, so the test did not reach its case", phase, line));
        continue;
      end
      while (cycle % F_SNP != longint'(phase)) @(posedge clk_ring);
      crs = u_scoreboard.model.home_crs;
      command_queue[HOME_STOP].push_back('{kind: COMMAND_EVICT, line: 42'(line), value: 32'd0});
      waited = 0;
      while (u_scoreboard.model.home_crs == crs) begin
        @(posedge clk_ring);
        waited++;
        if (waited > 2000) begin
          report_error($sformatf("home writeback at frame phase %0d: no CR at stop 7 within 2000 cycles, the writeback credit of stop 7 may not have come back",
                                 phase));
          u_scoreboard.model.report_outstanding();
          finish_run();
        end
      end
    end

    settle("home writebacks");
    u_scoreboard.model.plan_monitor_checks();
    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: random coherent traffic
  // ==========================================================================

  task automatic test_coherent();
    watchdog_cycles = 60000;
    power_up();
    for (int stop = 0; stop < HOME_STOP; stop++) begin
      set_monitor_limit(stop, 40 + 12 * stop);
      snoop_delay[stop] = random_range(0, 24);
      snoop_credits[stop] = random_range(2, 6);
      read_credits[stop] = random_range(1, 8);
    end
    run_steps();

    // On even seeds beats contend with filler on the data ring, and two
    // agents drain slowly enough to make their stops bypass coherent data.
    if (seed % 2 == 0) begin
      fill_all(FILL_UNIFORM);
      read_credits[2] = 1;
      read_credit_interval[2] = 3;
      read_credits[5] = 1;
      read_credit_interval[5] = 5;
    end
    coherent_traffic(500, 12, 30, 40, 4);
    wait_cycles(6000);
    settle("coherent traffic on 12 lines");
    u_scoreboard.model.plan_monitor_checks();
    clear_monitor(2);
    u_scoreboard.model.plan_monitor_checks();
    run_steps();

    coherent_traffic(600, 40, 40, 50, 6);
    wait_cycles(3000);
    settle("coherent traffic on 40 lines");
    u_scoreboard.model.plan_monitor_checks();
    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: slot reservation of the snoop ring
  // ==========================================================================

  // One read at a time crosses the snoop ring, so each finds the ring empty.
  // The reads of each stop of 0 to 6 start at frame phases STEP apart, from
  // a random first phase. Twelve reads two phases apart leave only one pair
  // of adjacent frames unvisited, so a stop of 0 to 5 that also took the
  // slots of later stops, which the reset table gives in runs of two or
  // more, would fit no phase. A round for every phase leaves none. The
  // reads of stop 7 that follow start at every phase in turn. Every line is
  // new, so every agent answers INV and nothing is retried.
  task automatic isolated_reads(input int rounds, input int step, input int first_line);
    int crs;
    int waited;
    int line;
    int first_phase [HOME_STOP];
    line = first_line;
    foreach (first_phase[stop]) first_phase[stop] = random_range(0, F_SNP - 1);
    u_scoreboard.model.start_insert_probe();
    for (int round = 0; round < rounds; round++) begin
      for (int stop = 0; stop < HOME_STOP; stop++) begin
        while (cycle % F_SNP != longint'((first_phase[stop] + step * round) % F_SNP)) @(posedge clk_ring);
        crs = u_scoreboard.model.home_crs;
        command_queue[stop].push_back('{kind: COMMAND_READ_SHARED, line: 42'(codec::line_of(line)), value: 32'd0});
        line++;
        waited = 0;
        while (u_scoreboard.model.home_crs == crs) begin
          @(posedge clk_ring);
          waited++;
          if (waited > 2000) begin
            report_error($sformatf("isolated read of stop %0d: no CR at stop 7 within 2000 cycles", stop));
            u_scoreboard.model.report_outstanding();
            finish_run();
          end
        end
      end
    end

    // Reads of the home agent, one sent at each frame phase, date the OP's
    // own slots.
    for (int phase = 0; phase < F_SNP; phase++) begin
      while (cycle % F_SNP != longint'(phase)) @(posedge clk_ring);
      crs = u_scoreboard.model.home_crs;
      command_queue[HOME_STOP].push_back('{kind: COMMAND_READ_SHARED, line: 42'(codec::line_of(line)), value: 32'd0});
      line++;
      waited = 0;
      while (u_scoreboard.model.home_crs == crs) begin
        @(posedge clk_ring);
        waited++;
        if (waited > 2000) begin
          report_error("isolated read of stop 7: no CR at stop 7 within 2000 cycles");
          u_scoreboard.model.report_outstanding();
          finish_run();
        end
      end
    end
  endtask

  // The agents of three stops answer each SNP 300 cycles late and grant two
  // snoop credits, while the other CPU stops read lines of their own. The OP
  // keeps a credit of stop 7 for the CR of each snoop, so seven snoops at
  // most are incomplete at a time, and each slow stop's snoop queue must
  // fill to seven entries and turn over many times. A snoop-queue credit that a stop fails
  // to return shows as a queue that no longer fills, and an entry that is
  // never freed as a count left when idle. Reads only, so no SNP is retried
  // and each is delivered exactly once.
  task automatic full_snoop_queues(input int first_line);
    int slow[3] = '{0, 3, 5};
    exactly_one_copy = 1'b1;
    coherent_traffic(first_line, 64, 50, 0, 0);
    foreach (slow[index]) begin
      snoop_delay[slow[index]] = 300;
      snoop_credits[slow[index]] = 2;
      traffic_enable[slow[index]] = 1'b0;
    end
    wait_cycles(1500);
    foreach (slow[index]) begin
      void'(register_plan::add_step(STEP_POLL, node_address(slow[index], TILE_STATUS), 32'd0, 32'(SQ_DEPTH - 1) << 12, 32'h0000_F000,
                                    $sformatf("STATUS of stop %0d with a full snoop queue", slow[index])));
    end
    run_steps();
    foreach (slow[index]) snoop_delay[slow[index]] = 0;
    settle("full snoop queues");
    foreach (slow[index]) snoop_credits[slow[index]] = 4;
    exactly_one_copy = 1'b0;
  endtask

  task automatic test_reservation();
    watchdog_cycles = 80000;
    power_up();

    isolated_reads(12, 2, 20000);
    u_scoreboard.model.judge_insert_probe(0, 12);
    u_scoreboard.model.judge_op_probe(0, F_SNP);
    settle("isolated reads");

    full_snoop_queues(30000);

    // Every frame phase on a table that gives the stops frames among the
    // OP's, and frames 16 to 24 to stops as well
    register_plan::switch_tables(INTERLEAVED_TABLE, 1);
    register_plan::check_active_tables(INTERLEAVED_TABLE, 1'b1);
    run_steps();
    isolated_reads(F_SNP, 1, 50000);
    u_scoreboard.model.judge_insert_probe(INTERLEAVED_TABLE, F_SNP);
    u_scoreboard.model.judge_op_probe(INTERLEAVED_TABLE, F_SNP);
    settle("isolated reads on the interleaved table");

    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: scenarios from files
  // ==========================================================================

  // Each listed file holds one scenario, one command per line:
  //   STOP read LINE, STOP write LINE, STOP evict LINE   stop 7 reads to
  //                            recall a line and writes back one it recalled
  //   STOP snoop_delay CYCLES, STOP snoop_credits COUNT
  //   STOP read_credits COUNT, STOP read_credit_interval CYCLES
  //   STOP wait_writeback 0|1  0: the agent reads a line while its own
  //                            writeback of it is still open
  //   STOP comp_ack_delay CYCLES   COMP_ACK that long after the read's data
  //   wait CYCLES, settle
  //   shadow_tables ROTATION   shadow tables of every node, no switch
  //   switch_tables            TABLE_SWITCH, then SWITCH_COUNT polled
  //   expect behind_writeback COUNT
  //   expect read_after_writeback COUNT   reads sent while a writeback of
  //                            their line from their own stop was open
  //   expect combined COUNT    CRs delivered at stop 7 since the file began
  //   expect bypassed STOP     BYPASS_COUNT of STOP is not zero, and no beat
  //                            circled more than F_DAT extra revolutions
  // Commands between two waits start in the same cycle, and a register
  // command holds the file until its accesses are answered. LINE is a name
  // that the file chooses. Agent settings return to their defaults after
  // each file, and the tables before the next.

  // Line ends are compared by their codes, since not every simulator
  // reads the escape "\r" in a literal as a carriage return.
  localparam byte COMMENT_MARK    = 8'h23;
  localparam byte LINE_FEED       = 8'h0A;
  localparam byte CARRIAGE_RETURN = 8'h0D;

  int case_switches;
  int case_shadow_rotation;
  int case_active_rotation;

  function automatic bit case_number(input string word, input int low, input int high, output int value);
    value = word.atoi();
    if (word.len() == 0 || word.len() > 6) return 1'b0;
    for (int index = 0; index < word.len(); index++) begin
      if (word[index] < "0" || word[index] > "9") return 1'b0;
    end
    return value >= low && value <= high;
  endfunction

  task automatic case_switch_tables();
    register_step switch_step;
    case_switches++;
    switch_step = register_plan::switch_to_shadow(case_switches);
    run_steps();
    case_active_rotation = case_shadow_rotation;
  endtask

  task automatic case_expect_bypassed(input string where, input int stop);
    register_step step;
    int           revolutions;
    step = register_plan::add_step(STEP_RAW, node_address(stop, TILE_BYPASS_COUNT), 32'd0, 32'd0, 32'd0,
                                   $sformatf("BYPASS_COUNT of stop %0d", stop));
    run_steps();
    if (step.lost || step.error || step.read_data == 0) begin
      report_error($sformatf("%s: stop %0d bypassed no beat, so the case did not reach its state", where, stop));
    end
    revolutions = u_scoreboard.model.revolutions_peak();
    $display("%s: BYPASS_COUNT of stop %0d reads %0d, at most %0d extra revolutions", where, stop, step.read_data, revolutions);
    if (revolutions > F_DAT) begin
      report_error($sformatf("%s: a bypassed beat circled %0d revolutions, more than the %0d that the reservation of ejection entries allows",
                             where, revolutions, F_DAT));
    end
    register_plan::add_write(node_address(stop, TILE_BYPASS_COUNT), 32'd0, $sformatf("BYPASS_COUNT of stop %0d", stop));
    run_steps();
  endtask

  task automatic run_case_file(input string path, input int number);
    int          file;
    int          line_number;
    int          fields;
    int          stop;
    int          value;
    int          behind_start;
    int          after_start;
    int          combined_start;
    int          reads_start;
    bit          understood;
    string       text;
    string       where;
    string       word0;
    string       word1;
    string       word2;
    string       word3;
    int          line_names[string];
    longint unsigned line;
    agent_command_t command;

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("case %s cannot be opened", path));
      return;
    end

    // the reset table, unless the file before left another
    if (case_shadow_rotation != 0 || case_active_rotation != 0) begin
      register_plan::write_shadow_tables(0);
      run_steps();
      case_shadow_rotation = 0;
    end
    if (case_active_rotation != 0) case_switch_tables();

    behind_start = u_scoreboard.model.reads_behind_writeback;
    after_start = u_scoreboard.model.reads_after_writeback;
    combined_start = u_scoreboard.model.home_crs;
    reads_start = u_scoreboard.model.reads_completed;
    u_scoreboard.model.clear_ring_times();
    line_number = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line_number++;
      for (int index = 0; index < text.len(); index++) begin
        if (text[index] == COMMENT_MARK || text[index] == LINE_FEED || text[index] == CARRIAGE_RETURN) begin
          text = text.substr(0, index - 1);
          break;
        end
      end
      word0 = "";
      word1 = "";
      word2 = "";
      word3 = "";
      void'($sscanf(text, "%s %s %s %s", word0, word1, word2, word3));
      fields = int'(word0 != "") + int'(word1 != "") + int'(word2 != "") + int'(word3 != "");
      if (fields == 0) continue;
      where = $sformatf("%s line %0d", path, line_number);
      if (trace_cases) $display("case %s at cycle %0d: %s %s %s", where, cycle, word0, word1, word2);

      understood = 1'b1;
      if (word0 == "wait" && fields == 2 && case_number(word1, 0, 100000, value)) begin
        wait_cycles(value);
      end
      else if (word0 == "settle" && fields == 1) begin
        settle(where);
      end
      else if (word0 == "shadow_tables" && fields == 2 && case_number(word1, 0, STOPS - 1, value)) begin
        register_plan::write_shadow_tables(value);
        run_steps();
        case_shadow_rotation = value;
      end
      else if (word0 == "switch_tables" && fields == 1) begin
        case_switch_tables();
      end
      else if (word0 == "expect" && word1 == "behind_writeback" && fields == 3 && case_number(word2, 0, 1000, value)) begin
        if (u_scoreboard.model.reads_behind_writeback - behind_start < value) begin
          report_error($sformatf("%s: %0d reads issued behind a writeback, expected at least %0d",
                                 where, u_scoreboard.model.reads_behind_writeback - behind_start, value));
        end
      end
      else if (word0 == "expect" && word1 == "read_after_writeback" && fields == 3 && case_number(word2, 0, 1000, value)) begin
        if (u_scoreboard.model.reads_after_writeback - after_start < value) begin
          report_error($sformatf("%s: %0d reads sent while their stop's writeback of the line was open, expected at least %0d",
                                 where, u_scoreboard.model.reads_after_writeback - after_start, value));
        end
      end
      else if (word0 == "expect" && word1 == "combined" && fields == 3 && case_number(word2, 0, 1000, value)) begin
        if (u_scoreboard.model.home_crs - combined_start < value) begin
          report_error($sformatf("%s: %0d CRs delivered at stop 7, expected at least %0d",
                                 where, u_scoreboard.model.home_crs - combined_start, value));
        end
      end
      else if (word0 == "expect" && word1 == "bypassed" && fields == 3 && case_number(word2, 0, STOPS - 1, value)) begin
        case_expect_bypassed(where, value);
      end
      else if (fields == 3 && case_number(word0, 0, STOPS - 1, stop)) begin
        if (word1 == "snoop_delay" && case_number(word2, 0, 10000, value)) begin
          snoop_delay[stop] = value;
        end
        else if (word1 == "snoop_credits" && case_number(word2, 2, SQ_DEPTH, value)) begin
          snoop_credits[stop] = value;
        end
        else if (word1 == "read_credits" && case_number(word2, 1, 8, value)) begin
          read_credits[stop] = value;
        end
        else if (word1 == "read_credit_interval" && case_number(word2, 1, 1000, value)) begin
          read_credit_interval[stop] = value;
        end
        else if (word1 == "wait_writeback" && case_number(word2, 0, 1, value)) begin
          wait_writeback[stop] = value != 0;
        end
        else if (word1 == "comp_ack_delay" && stop != HOME_STOP && case_number(word2, 0, 10000, value)) begin
          comp_ack_delay[stop] = value;
        end
        else if (word1 == "read" || word1 == "evict" || (stop != HOME_STOP && word1 == "write")) begin
          if (!line_names.exists(word2)) line_names[word2] = line_names.size();
          line = codec::line_of(4096 + 64 * number + line_names[word2]);
          command.kind = (word1 == "read") ? COMMAND_READ_SHARED : (word1 == "write") ? COMMAND_READ_UNIQUE : COMMAND_EVICT;
          command.line = 42'(line);
          command.value = 32'd0;
          command_queue[stop].push_back(command);
        end
        else begin
          understood = 1'b0;
        end
      end
      else begin
        understood = 1'b0;
      end
      if (!understood) report_error($sformatf("%s: cannot read '%s'", where, text));
    end
    $fclose(file);
    settle(path);
    for (int other = 0; other < STOPS; other++) begin
      snoop_delay[other] = 0;
      snoop_credits[other] = 4;
      read_credits[other] = 8;
      read_credit_interval[other] = 1;
      wait_writeback[other] = 1'b1;
      comp_ack_delay[other] = 0;
    end
    $display("case %s: %0d reads combined, %0d behind a writeback, cycle %0d", path,
             u_scoreboard.model.reads_completed - reads_start, u_scoreboard.model.reads_behind_writeback - behind_start, cycle);
  endtask

  task automatic test_cases();
    string list_path;
    string path;
    int    list;
    int    number;
    string text;
    watchdog_cycles = 150000;
    case_switches = 0;
    case_shadow_rotation = 0;
    case_active_rotation = 0;
    if (!$value$plusargs("cases=%s", list_path)) list_path = "tests/cases/cases.list";
    power_up();
    list = $fopen(list_path, "r");
    if (list == 0) begin
      report_error($sformatf("case list %s cannot be opened", list_path));
      return;
    end
    number = 0;
    while (!$feof(list)) begin
      text = "";
      path = "";
      void'($fgets(text, list));
      void'($sscanf(text, "%s", path));
      if (path == "" || path[0] == "#") continue;
      run_case_file(path, number);
      number++;
    end
    $fclose(list);
    if (number == 0) report_error($sformatf("case list %s names no case", list_path));
    u_scoreboard.model.plan_monitor_checks();
    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Test: ring resets across register reads, a slow read, a shift burst
  // ==========================================================================

  // +scenario=NAME runs one part of reset_and_shift alone: cut_reads or shift
  string scenario;

  function automatic bit scenario_selected(input string name);
    return scenario == "" || scenario == name;
  endfunction

  function automatic bit comp_ack_sent(input int stop);
    response_message_t response;
    response = response_message_t'(agent_rsp_data[stop*16 +: 16]);
    return agent_rsp_valid[stop] === 1'b1 && response.code === RESPONSE_COMP_ACK;
  endfunction

  task automatic wait_comp_ack(input int stop, input string what);
    int waited;
    waited = 0;
    while (!comp_ack_sent(stop)) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 2000) begin
        report_error($sformatf("%s: no COMP_ACK from stop %0d within 2000 cycles", what, stop));
        u_scoreboard.model.report_outstanding();
        finish_run();
      end
    end
  endtask

  task automatic wait_request(input int stop, input string what);
    int waited;
    waited = 0;
    while (agent_req_valid[stop] !== 1'b1) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 200) begin
        report_error($sformatf("%s: stop %0d sent no request within 200 cycles", what, stop));
        finish_run();
      end
    end
  endtask

  function automatic void read_new_line(input int stop, input int index);
    command_queue[stop].push_back('{kind: COMMAND_READ_SHARED, line: 42'(codec::line_of(index)), value: 32'd0});
  endfunction

  // --------------------------------------------------------------------------
  // Register reads cut by a ring reset
  // --------------------------------------------------------------------------

  // A read that a ring reset cuts answers with an error and zero data, or
  // with the register's value. The reset starts DELAY ring cycles after the
  // host's read is taken, for every DELAY of a span that runs from resets
  // that the access meets to resets after the answer was taken, so that it
  // covers the cycles just after the ring side's acknowledge. The registers
  // and the reset lengths take turns, the minimum of four cycles among them.
  localparam int TILE_CUT_FIRST = 110;
  localparam int TILE_CUT_LAST  = 146;
  localparam int TOP_CUT_FIRST  = 4;
  localparam int TOP_CUT_LAST   = 44;
  localparam int CUT_LENGTHS [3] = '{4, 28, 9};

  typedef struct {
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    string       name;
  } cut_register_t;

  int cut_errors;
  int cut_values;

  task automatic cut_read(input cut_register_t target, input int delay);
    register_step step;
    int           accesses;
    int           length;
    int           waited;
    length = CUT_LENGTHS[delay % 3];
    step = register_plan::make_step(STEP_RAW, target.address, 32'd0, target.expected, target.mask,
                                    $sformatf("%s, ring reset of %0d cycles from %0d cycles after it was taken",
                                              target.name, length, delay));
    accesses = u_register_host.accesses;
    register_queue.push_back(step);
    while (u_register_host.accesses == accesses) @(posedge clk_reg);
    repeat (delay) @(posedge clk_ring);
    #0.29;
    rst_ring_n = 1'b0;
    repeat (length) @(posedge clk_ring);
    #0.29;
    rst_ring_n = 1'b1;
    while (!step.done) @(posedge clk_reg);
    if (step.lost) begin
      report_error($sformatf("register %s (%h): access lost without a register reset", step.name, step.address));
    end
    else if (step.error) begin
      cut_errors++;
      if (step.read_data !== 32'd0) begin
        report_error($sformatf("register %s (%h): error response with rdata %h, expected zero", step.name, step.address, step.read_data));
      end
    end
    else if (!step.answer_matches()) begin
      report_error($sformatf("register %s (%h): read %h without an error, expected %h under mask %h",
                             step.name, step.address, step.read_data, step.expected, step.mask));
    end
    else begin
      cut_values++;
    end

    // the next read starts with the top registers out of reset
    wait_cycles(RESET_CYCLES);
    wait_link(1'b1, 64, "ring reset across a register read", waited);
    repeat (TOP_RELEASE_CYCLES + 1) @(posedge clk_reg);
  endtask

  task automatic cut_reads(input cut_register_t targets[$], input string what, input int first_delay, input int last_delay);
    cut_errors = 0;
    cut_values = 0;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      cut_read(targets[delay % targets.size()], delay);
    end
    $display("cut reads of %s: resets from %0d to %0d cycles after the read was taken, %0d answered with an error, %0d with the value",
             what, first_delay, last_delay, cut_errors, cut_values);
    if (cut_errors == 0 || cut_values == 0) begin
      report_error($sformatf("cut reads of %s: %0d errors and %0d values, so the resets did not span the answer", what, cut_errors, cut_values));
    end
  endtask

  // Registers that keep their value through a ring reset, none of them zero
  task automatic cut_tile_and_top_reads();
    cut_register_t tile_targets[$];
    cut_register_t top_targets[$];
    tile_targets.push_back('{node_address(4, TILE_ID), tile_id(4), TILE_ID_MASK, "ID of stop 4"});
    tile_targets.push_back('{node_address(4, TILE_STATUS), 32'h0000_0001, 32'h0000_FFFF, "STATUS of stop 4"});
    tile_targets.push_back('{node_address(4, TILE_DAT_SHADOW + 16'h4), reservation_table::data_word(0, 1), DATA_WORD_MASK,
                             "DAT_SHADOW1 of stop 4"});
    tile_targets.push_back('{node_address(4, TILE_SNP_ACTIVE), reservation_table::snoop_word(0, 0), reservation_table::snoop_mask(0),
                             "SNP_ACTIVE0 of stop 4"});
    top_targets.push_back('{node_address(NODE_TOP, TOP_ID), 32'h5249_4E47, 32'hFFFF_FFFF, "top ID"});
    top_targets.push_back('{monitor_address(6, MON_LIMIT), 32'd200, 32'h0000_FFFF, "MON_LIMIT of stop 6"});
    top_targets.push_back('{node_address(NODE_TOP, TOP_SNP_SHADOW + 16'h4), reservation_table::snoop_word(0, 1),
                            reservation_table::snoop_mask(1), "OP SNP_SHADOW1"});
    cut_reads(tile_targets, "stop 4", TILE_CUT_FIRST, TILE_CUT_LAST);
    cut_reads(top_targets, "node 8", TOP_CUT_FIRST, TOP_CUT_LAST);
  endtask

  // --------------------------------------------------------------------------
  // Read slower than the monitors' counter
  // --------------------------------------------------------------------------

  // The agent of LONG_READ_STOP keeps its beats in the ejection buffer for
  // LONG_READ_WAIT cycles, so the read's latency is over 0xFFFF and counts
  // as 0xFFFF in every figure. A read of WRAP_STOP starts WRAP_LEAD cycles
  // before the monitors' counter wraps and is measured exactly. The counter
  // starts MONITOR_RESET_CYCLES after rst_ring_n rises, behind the reset
  // synchronizer and pipeline.
  localparam int LONG_READ_STOP       = 3;
  localparam int WRAP_STOP            = 5;
  localparam int LONG_READ_WAIT       = 66000;
  localparam int LONG_READ_LIMIT      = 10000;
  localparam int MONITOR_RESET_CYCLES = 5;
  localparam int MONITOR_WRAP         = 65536;
  localparam int WRAP_LEAD            = 24;

  task automatic long_read();
    longint unsigned released;
    longint unsigned requested;
    longint unsigned wrap_start;
    longint unsigned wrap_cycle;
    int              waited;

    // The ring reset dates the counter. The agent then grants only the
    // read-data credit of its first cycle, and a beat from the stop before
    // takes it.
    read_credits[LONG_READ_STOP] = 0;
    #0.29;
    rst_ring_n = 1'b0;
    wait_link(1'b0, 64, "ring reset before the long read", waited);
    wait_cycles(RESET_CYCLES);
    #0.29;
    rst_ring_n = 1'b1;
    released = cycle;
    wait_link(1'b1, 64, "ring reset before the long read", waited);
    repeat (TOP_RELEASE_CYCLES + 1) @(posedge clk_reg);
    set_monitor_limit(LONG_READ_STOP, LONG_READ_LIMIT);
    clear_monitor(LONG_READ_STOP);
    run_steps();
    @(negedge clk_ring);
    fill_mode[LONG_READ_STOP - 1] = FILL_NEIGHBOUR;
    @(negedge clk_ring);
    fill_mode[LONG_READ_STOP - 1] = FILL_NONE;
    settle("beat that takes the read-data credit");
    if (gen_cache_agent[LONG_READ_STOP].u_agent.model.read_granted != 0) begin
      report_error($sformatf("long read: stop %0d still holds %0d read-data credits, so the test did not reach its case",
                             LONG_READ_STOP, gen_cache_agent[LONG_READ_STOP].u_agent.model.read_granted));
    end

    read_new_line(LONG_READ_STOP, 60000);
    wait_request(LONG_READ_STOP, "long read");
    requested = cycle;

    // the read across the wrap
    wrap_cycle = released + MONITOR_RESET_CYCLES + MONITOR_WRAP;
    while (cycle + WRAP_LEAD < wrap_cycle) @(posedge clk_ring);
    read_new_line(WRAP_STOP, 60001);
    wait_request(WRAP_STOP, "read across the counter wrap");
    wrap_start = cycle;
    wait_comp_ack(WRAP_STOP, "read across the counter wrap");
    $display("long read: read of stop %0d from %0d cycles before the counter wrap, latency %0d",
             WRAP_STOP, wrap_cycle - wrap_start, u_scoreboard.model.latency_last[WRAP_STOP]);
    if (wrap_start >= wrap_cycle || wrap_start + u_scoreboard.model.latency_last[WRAP_STOP] <= wrap_cycle) begin
      report_error($sformatf("read of stop %0d did not span the counter wrap at cycle %0d", WRAP_STOP, wrap_cycle));
    end

    while (cycle < requested + LONG_READ_WAIT) @(posedge clk_ring);
    read_credits[LONG_READ_STOP] = 8;
    wait_comp_ack(LONG_READ_STOP, "long read");
    settle("long read");
    $display("long read: latency %0d cycles", u_scoreboard.model.latency_last[LONG_READ_STOP]);
    if (u_scoreboard.model.latency_last[LONG_READ_STOP] <= 32'hFFFF) begin
      report_error($sformatf("long read: latency %0d, not over 0xFFFF, so the test did not reach its case",
                             u_scoreboard.model.latency_last[LONG_READ_STOP]));
    end
    u_scoreboard.model.plan_monitor_check(LONG_READ_STOP);
    u_scoreboard.model.plan_monitor_check(WRAP_STOP);
    run_steps();

    // a read after it
    read_new_line(LONG_READ_STOP, 60002);
    settle("read after the long read");
    u_scoreboard.model.plan_monitor_check(LONG_READ_STOP);
    run_steps();
  endtask

  // --------------------------------------------------------------------------
  // Shift burst after a read
  // --------------------------------------------------------------------------

  // A read of SHIFT_STOP completes, and the clocks park for a shift burst
  // SHIFT_DELAY cycles after its COMP_ACK, while the read credit that the
  // freed OP entry returns is still on its way. The burst moves every flop,
  // so no check may fire from the rise of test_mode until the ring reset
  // after it has acted, and the design must work after that reset. The
  // agents see every stop down in that time.
  localparam int SHIFT_STOP  = 2;
  localparam int SHIFT_DELAY = 4;

  task automatic shift_after_read(input bit hold_ports, input int line_index);
    read_new_line(SHIFT_STOP, line_index);
    wait_comp_ack(SHIFT_STOP, "read before a shift burst");
    repeat (SHIFT_DELAY) @(posedge clk_ring);

    // mode change sequence, every clock parked between the steps
    clocks_parked = 1'b1;
    #(REG_PERIOD_NS);
    ring_reset_acted = 1'b0;
    test_mode = 1'b1;
    #2.0;
    scan_en = 1'b1;
    ports_held = hold_ports;
    #2.0;
    for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
      clk_test = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      clk_test = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
    #2.0;
    scan_en = 1'b0;
    ports_held = 1'b0;
    #2.0;
    test_mode = 1'b0;
    #2.0;
    clocks_parked = 1'b0;

    // both resets three cycles after the clocks start
    repeat (3) @(posedge clk_ring);
    #0.29;
    power_up();
    read_new_line(SHIFT_STOP, line_index + 1);
    wait_comp_ack(SHIFT_STOP, "read after a shift burst");
    settle("read after a shift burst");
    register_plan::add_read(node_address(SHIFT_STOP, TILE_STATUS), 32'h0000_0001, 32'h0000_FFFF,
                            $sformatf("STATUS of stop %0d after a shift burst", SHIFT_STOP));
    run_steps();
  endtask

  task automatic test_reset_and_shift();
    watchdog_cycles = 120000;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    power_up();

    // quiet ports, then every agent valid and credit held high
    if (scenario_selected("shift")) begin
      shift_after_read(1'b0, 61000);
      shift_after_read(1'b1, 61002);
    end

    if (scenario_selected("cut_reads")) cut_tile_and_top_reads();

    settle("end of test");
    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  task automatic test_slow_read();
    watchdog_cycles = 120000;
    power_up();
    long_read();
    settle("end of test");
    plan_idle_checks();
    run_steps();
    check_credits();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    run_over = 1'b0;
    watchdog_cycles = 100000;
    error_count = 0;
    rst_ring_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace_cases = $test$plusargs("trace_cases");
    if (!$value$plusargs("trace_line=%h", trace_line)) trace_line = 64'hFFFF_FFFF_FFFF_FFFF;
    random_state = codec::mix64(longint'(seed) + 7);
    apply_defaults();
    $display("test %s, seed %0d, ring clock period %.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":       test_workload();
      "ring_reset":     test_ring_reset();
      "register_reset": test_register_reset();
      "slow_drain":     test_slow_drain();
      "table_switch":   test_table_switch();
      "home_hold":      test_home_hold();
      "coherent":       test_coherent();
      "cases":          test_cases();
      "reservation":    test_reservation();
      "home_writeback": test_home_writeback();
      "reset_and_shift": test_reset_and_shift();
      "slow_read":       test_slow_read();
      default:          report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
