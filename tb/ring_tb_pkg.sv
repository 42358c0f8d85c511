// ============================================================================
// ring_tb_pkg.sv : testbench message layouts and shared state
// ============================================================================

package ring_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Design parameters
  // ==========================================================================

  localparam int STOPS      = 8;
  localparam int HOME_STOP  = 7;
  localparam int IO_STOP    = 6;
  localparam int BEAT_DEPTH = 5;
  localparam int RSP_DEPTH  = 4;
  localparam int RQ_DEPTH   = 8;
  localparam int SQ_DEPTH   = 8;
  localparam int F_DAT      = 24;
  localparam int F_SNP      = 25;
  localparam int BEAT_BYTES = 32;

  localparam int TILE_CHAINS = 19;
  localparam int TOP_CHAINS  = 34;
  localparam int SCAN_CHAINS = STOPS * TILE_CHAINS + TOP_CHAINS;

  // ==========================================================================
  // Message codes
  // ==========================================================================

  localparam logic [3:0] OPCODE_RD_SHARED = 4'd1;
  localparam logic [3:0] OPCODE_RD_UNIQUE = 4'd2;
  localparam logic [3:0] OPCODE_WB        = 4'd3;

  localparam logic [3:0] RESPONSE_SKIP     = 4'd0;
  localparam logic [3:0] RESPONSE_INV      = 4'd1;
  localparam logic [3:0] RESPONSE_SHARED   = 4'd2;
  localparam logic [3:0] RESPONSE_FWD      = 4'd3;
  localparam logic [3:0] RESPONSE_RETRY    = 4'd4;
  localparam logic [3:0] RESPONSE_COMP_ACK = 4'd5;

  localparam logic [3:0] KIND_READ      = 4'd0;
  localparam logic [3:0] KIND_WRITEBACK = 4'd1;
  localparam logic [3:0] KIND_FORWARD   = 4'd2;

  // Combined response bits within the result field
  localparam int RESULT_SHARED    = 0;
  localparam int RESULT_FORWARDED = 1;
  localparam int RESULT_BEHIND_WB = 2;
  localparam int RESULT_CR        = 3;

  // Transaction identifiers: reads take 0 to 15 in turn, at most eight open
  // at a time, and writebacks 0 to 14, since writeback data goes to the home
  // agent only. Filler beats carry kind 1 with identifier 15, which no
  // writeback uses, so the home agent can tell them from writeback data.
  localparam int READ_TXNS       = 16;
  localparam int OPEN_READS      = 8;
  localparam int WRITEBACK_TXNS  = 15;
  localparam logic [3:0] FILL_TXN = 4'd15;

  // ==========================================================================
  // Message layouts
  // ==========================================================================

  typedef struct packed {
    logic [3:0]  opcode;
    logic [3:0]  txn;
    logic [2:0]  source;
    logic [4:0]  tag;
    logic [15:0] timestamp;
    logic [3:0]  result;
    logic [11:0] reserved;
    logic [47:0] address;
  } request_message_t;

  typedef struct packed {
    logic [3:0] code;
    logic [6:0] reserved;
    logic [4:0] tag;
  } response_message_t;

  typedef struct packed {
    logic [2:0] dest;
    logic [2:0] source;
    logic [3:0] txn;
    logic [1:0] beat;
    logic [3:0] kind;
  } beat_header_t;

  typedef struct packed {
    beat_header_t  header;
    logic [287:0]  payload;
  } beat_t;

  // ==========================================================================
  // Agent commands
  // ==========================================================================

  typedef enum logic [2:0] {
    COMMAND_READ_SHARED,
    COMMAND_READ_UNIQUE,
    COMMAND_STORE,
    COMMAND_EVICT,
    COMMAND_SNOOP_DELAY
  } command_kind_t;

  typedef struct packed {
    command_kind_t kind;
    logic [41:0]   line;
    logic [31:0]   value;
  } agent_command_t;

  agent_command_t command_queue [STOPS][$];

  // ==========================================================================
  // Traffic settings, written by the test sequence
  // ==========================================================================

  // Fill patterns for data-ring load
  localparam int FILL_NONE      = 0;
  localparam int FILL_NEIGHBOUR = 1;
  localparam int FILL_UNIFORM   = 2;
  localparam int FILL_TO_HOME   = 3;

  bit traffic_enable       [STOPS];
  int request_percent      [STOPS];
  int store_percent        [STOPS];
  int evict_percent        [STOPS];
  int cache_capacity       [STOPS];
  int fill_mode            [STOPS];
  int snoop_delay          [STOPS];
  int snoop_credits        [STOPS];
  int read_credits         [STOPS];
  int read_credit_interval [STOPS];
  bit wait_writeback       [STOPS];
  int comp_ack_delay       [STOPS];
  int line_base;
  int line_count;
  bit junk_while_link_down;
  bit home_holds_snoops;
  bit exactly_one_copy;

  // ==========================================================================
  // Coherence state shared by the agents and the scoreboard
  // ==========================================================================

  localparam logic [1:0] STATE_INVALID  = 2'd0;
  localparam logic [1:0] STATE_SHARED   = 2'd1;
  localparam logic [1:0] STATE_MODIFIED = 2'd2;

  int unsigned truth_version  [longint unsigned];
  int unsigned memory_version [longint unsigned];
  logic [1:0]  holder_state   [longint unsigned];

  // The port has no writeback completion. An agent therefore reuses no
  // writeback identifier until the home agent has applied that writeback,
  // which the home agent records here. While wait_writeback is set for its
  // stop, it does not read the line until then either.
  int writeback_pending [longint unsigned];
  bit writeback_txn_busy [STOPS][16];

  bit agent_busy [STOPS];

  // First transfers after agent_link_up rises, by cycle
  longint unsigned agent_link_rise           [STOPS];
  longint unsigned agent_first_request_credit[STOPS];
  longint unsigned agent_first_request       [STOPS];
  longint unsigned agent_first_write_credit  [STOPS];
  longint unsigned agent_first_write         [STOPS];
  int agent_request_credits [STOPS];
  int agent_write_credits   [STOPS];
  int agent_response_credits[STOPS];

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;
  int error_limit = 40;

  // Ring-clock cycle count, for dating register accesses
  longint unsigned ring_cycle;

  // Line traced by +trace_line=HEX, for debugging
  longint unsigned trace_line = 64'hFFFF_FFFF_FFFF_FFFF;

  function automatic void trace(input longint unsigned line, input string text);
    if (line == trace_line) $display("trace %.3f ns line %h: %s", $realtime, line, text);
  endfunction

  function automatic void report_error(input string text);
    error_count++;
    $display("ERROR at %.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  typedef class writeback_record;

  class read_record;
    request_message_t request;
    int               stop;
    longint unsigned  line;
    longint unsigned  start_cycle;
    int               copies      [STOPS];
    int               answers     [STOPS];
    logic [3:0]       last_answer [STOPS];
    logic [4:0]       last_tag    [STOPS];
    logic [15:0]      last_stamp  [STOPS];
    bit               combined;
    int               beats;
    bit               acknowledged;
    longint unsigned  home_order;
    longint unsigned  home_snoop_cycle;
    int               writebacks_before;
    writeback_record  own_writebacks [$];
  endclass

  class writeback_record;
    request_message_t request;
    int               stop;
    longint unsigned  start_cycle;
    bit               combined;
  endclass

  // ==========================================================================
  // Register accesses queued by the test sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    STEP_READ,
    STEP_WRITE,
    STEP_READ_ERROR,
    STEP_WRITE_ERROR,
    STEP_POLL,
    STEP_RAW
  } step_kind_t;

  class register_step;
    step_kind_t  kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    string       name;
    logic [31:0] read_data;
    bit          error;
    bit          lost;
    bit          done;
    longint unsigned taken_cycle;
    longint unsigned answered_cycle;

    function new(input step_kind_t step_kind, input logic [15:0] step_address, input logic [31:0] step_data,
                 input logic [31:0] step_expected, input logic [31:0] step_mask, input string step_name);
      kind = step_kind;
      address = step_address;
      data = step_data;
      expected = step_expected;
      mask = step_mask;
      name = step_name;
      read_data = '0;
      error = 1'b0;
      lost = 1'b0;
      done = 1'b0;
      taken_cycle = 0;
      answered_cycle = 0;
    endfunction

    function bit answer_matches();
      return !lost && !error && (read_data & mask) === (expected & mask);
    endfunction

    function void judge();
      if (lost) begin
        report_error($sformatf("register %s (%h): access lost without a reset", name, address));
        return;
      end
      case (kind)
        STEP_READ, STEP_POLL: begin
          if (error) begin
            report_error($sformatf("register %s (%h): error response", name, address));
          end
          else if (!answer_matches()) begin
            report_error($sformatf("register %s (%h): read %h, expected %h under mask %h", name, address, read_data, expected, mask));
          end
        end
        STEP_WRITE: begin
          if (error) report_error($sformatf("register %s (%h): error response to a write", name, address));
        end
        STEP_READ_ERROR, STEP_WRITE_ERROR: begin
          if (!error) report_error($sformatf("register %s (%h): answered without an error", name, address));
        end
        default: ;
      endcase
    endfunction
  endclass

  register_step register_queue[$];

  // ==========================================================================
  // Lines and payloads
  // ==========================================================================

  // Static methods, so that each is compiled once and not copied into every
  // place that calls it
  class codec;

    // Line numbers are spread over all 42 line-address bits so that the
    // design's address compare is exercised on every bit.
    static function automatic longint unsigned line_of(input int index);
      longint unsigned product;
      product = longint'(index + 1) * 64'h9E37_79B9_7F4A_7C15;
      return product & 64'h0000_03FF_FFFF_FFFF;
    endfunction

    static function automatic longint unsigned line_key(input longint unsigned line, input int stop);
      return (line << 3) | longint'(stop);
    endfunction

    static function automatic logic [1:0] holder_of(input longint unsigned line, input int stop);
      longint unsigned key;
      key = line_key(line, stop);
      if (holder_state.exists(key)) return holder_state[key];
      return STATE_INVALID;
    endfunction

    static function automatic void set_holder(input longint unsigned line, input int stop, input logic [1:0] state);
      longint unsigned key;
      key = line_key(line, stop);
      if (state == STATE_INVALID) begin
        if (holder_state.exists(key)) holder_state.delete(key);
      end
      else begin
        holder_state[key] = state;
      end
    endfunction

    static function automatic int unsigned truth_of(input longint unsigned line);
      if (truth_version.exists(line)) return truth_version[line];
      return 0;
    endfunction

    static function automatic int unsigned memory_of(input longint unsigned line);
      if (memory_version.exists(line)) return memory_version[line];
      return 0;
    endfunction

    static function automatic longint unsigned mix64(input longint unsigned value);
      longint unsigned mixed;
      mixed = value + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    static function automatic logic [31:0] check_field(input logic [255:0] data);
      logic [31:0] hash;
      hash = 32'h811C_9DC5;
      for (int word = 0; word < 8; word++) begin
        hash = (hash ^ data[word*32 +: 32]) * 32'h0100_0193;
      end
      return hash;
    endfunction

    // Coherent beat: line address, version and beat index in the upper bits,
    // a stream derived from them below, and the check field on top.
    static function automatic logic [287:0] line_payload(input longint unsigned line, input int unsigned version, input int beat);
      logic [255:0]    data;
      longint unsigned seed;
      seed = mix64(line ^ (longint'(version) << 42) ^ (longint'(beat) << 62));
      data[255:208] = {line[41:0], 6'd0};
      data[207:176] = version;
      data[175:172] = 4'(beat);
      data[171:128] = seed[43:0];
      data[127:64]  = mix64(seed + 1);
      data[63:0]    = mix64(seed + 2);
      return {check_field(data), data};
    endfunction

    static function automatic longint unsigned payload_line(input logic [287:0] payload);
      return longint'(payload[255:214]);
    endfunction

    static function automatic int unsigned payload_version(input logic [287:0] payload);
      return payload[207:176];
    endfunction

    static function automatic int payload_beat(input logic [287:0] payload);
      return int'(payload[175:172]);
    endfunction

    static function automatic bit payload_check_ok(input logic [287:0] payload);
      return payload[287:256] === check_field(payload[255:0]);
    endfunction

    static function automatic longint unsigned beat_key(input logic [15:0] header, input logic [287:0] payload);
      longint unsigned key;
      key = mix64(longint'(header));
      for (int word = 0; word < 9; word++) begin
        key = mix64(key ^ longint'(payload[word*32 +: 32]));
      end
      return key;
    endfunction

    static function automatic string request_text(input request_message_t message);
      return $sformatf("opcode %0d txn %0d source %0d tag %0d stamp %0d result %b address %h",
                       message.opcode, message.txn, message.source, message.tag,
                       message.timestamp, message.result, message.address);
    endfunction

  endclass

  // ==========================================================================
  // Reservation tables
  // ==========================================================================

  // Rotation 0 is the reset table. Rotation r gives data frame f, and snoop
  // frame f below 16, to stop (f + r) mod 8, so every stop keeps three data
  // slots eight frames apart. Rotation 3 moves frame 6 from stop 6 to stop 1.
  // Table 8 keeps the reset data table and gives snoop frame f to node
  // f mod 9, so the OP owns frames 8 and 17 only and the stops also own
  // frames 16 to 24, which every rotation leaves to the OP.
  localparam int INTERLEAVED_TABLE = STOPS;

  class reservation_table;

    static function automatic int data_owner(input int rotation, input int frame);
      return (frame + rotation) % STOPS;
    endfunction

    static function automatic int snoop_owner(input int rotation, input int frame);
      if (rotation == INTERLEAVED_TABLE) return frame % 9;
      return (frame < 16) ? (frame + rotation) % STOPS : 8;
    endfunction

    static function automatic logic [31:0] data_word(input int rotation, input int word);
      logic [31:0] value;
      value = '0;
      for (int index = 0; index < 8; index++) begin
        value[4*index +: 4] = 4'(data_owner(rotation, 8*word + index));
      end
      return value;
    endfunction

    static function automatic logic [31:0] snoop_word(input int rotation, input int word);
      logic [31:0] value;
      value = '0;
      for (int index = 0; index < 8; index++) begin
        if (8*word + index < F_SNP) value[4*index +: 4] = 4'(snoop_owner(rotation, 8*word + index));
      end
      return value;
    endfunction

    static function automatic logic [31:0] snoop_mask(input int word);
      return (word == 3) ? 32'h0000_000F : 32'hFFFF_FFFF;
    endfunction

    // Longest wait between two owned data slots of a stop when the switch
    // from one table to the other lands at frame 0
    static function automatic int owned_gap(input int stop, input int rotation_before, input int rotation_after);
      int last;
      int gap;
      int position;
      gap = 0;
      last = -1;
      for (int pass = 0; pass < 4; pass++) begin
        for (int frame = 0; frame < F_DAT; frame++) begin
          position = pass * F_DAT + frame;
          if (data_owner(pass < 2 ? rotation_before : rotation_after, frame) == stop) begin
            if (last >= 0 && position - last > gap) gap = position - last;
            last = position;
          end
        end
      end
      return gap;
    endfunction

  endclass

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int NODE_TOP       = 8;
  localparam int NODE_BROADCAST = 15;

  localparam logic [15:0] TILE_ID           = 16'h000;
  localparam logic [15:0] TILE_STATUS       = 16'h004;
  localparam logic [15:0] TILE_BYPASS_COUNT = 16'h008;
  localparam logic [15:0] TILE_DAT_SHADOW   = 16'h010;
  localparam logic [15:0] TILE_SNP_SHADOW   = 16'h020;
  localparam logic [15:0] TILE_DAT_ACTIVE   = 16'h030;
  localparam logic [15:0] TILE_SNP_ACTIVE   = 16'h040;
  localparam logic [15:0] TOP_ID            = 16'h000;
  localparam logic [15:0] TOP_OP_STATUS     = 16'h004;
  localparam logic [15:0] TOP_TABLE_SWITCH  = 16'h008;
  localparam logic [15:0] TOP_SWITCH_COUNT  = 16'h00C;
  localparam logic [15:0] TOP_SNP_SHADOW    = 16'h020;
  localparam logic [15:0] MON_MIN           = 16'h100;
  localparam logic [15:0] MON_MAX           = 16'h104;
  localparam logic [15:0] MON_SUM           = 16'h108;
  localparam logic [15:0] MON_COUNT         = 16'h10C;
  localparam logic [15:0] MON_OVER          = 16'h110;
  localparam logic [15:0] MON_LIMIT         = 16'h114;
  localparam logic [15:0] MON_CLEAR         = 16'h118;

  localparam logic [31:0] DATA_WORD_MASK = 32'h7777_7777;

  function automatic logic [15:0] node_address(input int node, input logic [15:0] offset);
    return 16'(node << 12) | offset;
  endfunction

  function automatic logic [15:0] monitor_address(input int stop, input logic [15:0] offset);
    return node_address(NODE_TOP, offset + 16'(32 * stop));
  endfunction

  // Tile ID: 0x52, BEAT_DEPTH and the stop number; bit 3 is not specified
  localparam logic [31:0] TILE_ID_MASK = 32'h0000_FFF7;

  function automatic logic [31:0] tile_id(input int stop);
    return 32'h0000_5200 | 32'(BEAT_DEPTH << 4) | 32'(stop);
  endfunction

  register_step pending_steps[$];

  // Register accesses are queued as steps, which the test sequence hands to
  // the register host one at a time before judging each answer.
  class register_plan;

    static function automatic register_step make_step(input step_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                                                      input logic [31:0] expected, input logic [31:0] mask, input string name);
      register_step step;
      step = new(kind, address, data, expected, mask, name);
      return step;
    endfunction

    static function automatic register_step add_step(input step_kind_t kind, input logic [15:0] address, input logic [31:0] data,
                                              input logic [31:0] expected, input logic [31:0] mask, input string name);
      register_step step;
      step = new(kind, address, data, expected, mask, name);
      pending_steps.push_back(step);
      return step;
    endfunction

    static function automatic void add_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                     input string name);
      void'(add_step(STEP_READ, address, 32'd0, expected, mask, name));
    endfunction

    static function automatic void add_write(input logic [15:0] address, input logic [31:0] data, input string name);
      void'(add_step(STEP_WRITE, address, data, 32'd0, 32'd0, name));
    endfunction

    static function automatic void add_error(input bit write, input logic [15:0] address, input string name);
      void'(add_step(write ? STEP_WRITE_ERROR : STEP_READ_ERROR, address, 32'h0000_004D, 32'd0, 32'd0, name));
    endfunction

    // Shadow tables first, then the switch, then SWITCH_COUNT polled
    static function automatic void write_shadow_tables(input int rotation);
      for (int word = 0; word < 3; word++) begin
        add_write(node_address(NODE_BROADCAST, TILE_DAT_SHADOW + 16'(4*word)), reservation_table::data_word(rotation, word),
                  "DAT_SHADOW broadcast");
      end
      for (int word = 0; word < 4; word++) begin
        add_write(node_address(NODE_BROADCAST, TILE_SNP_SHADOW + 16'(4*word)), reservation_table::snoop_word(rotation, word),
                  "SNP_SHADOW broadcast");
        add_write(node_address(NODE_TOP, TOP_SNP_SHADOW + 16'(4*word)), reservation_table::snoop_word(rotation, word),
                  "OP SNP_SHADOW");
      end
    endfunction

    static function automatic register_step switch_to_shadow(input int expected_count);
      register_step step;
      step = add_step(STEP_WRITE, node_address(NODE_TOP, TOP_TABLE_SWITCH), 32'd1, 32'd0, 32'd0, "TABLE_SWITCH");
      void'(add_step(STEP_POLL, node_address(NODE_TOP, TOP_SWITCH_COUNT), 32'd0, 32'(expected_count), 32'h0000_00FF,
                     "SWITCH_COUNT after the table switch"));
      return step;
    endfunction

    static function automatic void switch_tables(input int rotation, input int expected_count);
      write_shadow_tables(rotation);
      void'(switch_to_shadow(expected_count));
    endfunction

    // Stops 0 and 7 at either end of the ring, and stops 1 and 6 whose
    // frames the rotated table exchanges
    static function automatic void check_active_tables(input int rotation, input bit every_word);
      int stops[4] = '{0, 1, 6, 7};
      foreach (stops[index]) begin
        add_read(node_address(stops[index], TILE_DAT_ACTIVE), reservation_table::data_word(rotation, 0), DATA_WORD_MASK,
                 $sformatf("DAT_ACTIVE0 of stop %0d", stops[index]));
        add_read(node_address(stops[index], TILE_SNP_ACTIVE), reservation_table::snoop_word(rotation, 0), reservation_table::snoop_mask(0),
                 $sformatf("SNP_ACTIVE0 of stop %0d", stops[index]));
      end
      if (every_word) begin
        for (int word = 1; word < 3; word++) begin
          add_read(node_address(6, TILE_DAT_ACTIVE + 16'(4*word)), reservation_table::data_word(rotation, word), DATA_WORD_MASK,
                   $sformatf("DAT_ACTIVE%0d of stop 6", word));
        end
        for (int word = 1; word < 4; word++) begin
          add_read(node_address(6, TILE_SNP_ACTIVE + 16'(4*word)), reservation_table::snoop_word(rotation, word), reservation_table::snoop_mask(word),
                   $sformatf("SNP_ACTIVE%0d of stop 6", word));
        end
      end
    endfunction

    static function automatic void register_map_checks();
      for (int stop = 0; stop < STOPS; stop += 3) begin
        add_read(node_address(stop, TILE_ID), tile_id(stop), TILE_ID_MASK, $sformatf("ID of stop %0d", stop));
      end
      add_read(node_address(3, TILE_STATUS), 32'h0000_0001, 32'h0000_FFFF, "STATUS of stop 3");
      add_read(node_address(NODE_TOP, TOP_ID), 32'h5249_4E47, 32'hFFFF_FFFF, "top ID");
      add_read(node_address(NODE_TOP, TOP_OP_STATUS), 32'd0, 32'h0000_1F1F, "OP_STATUS");
      add_read(node_address(NODE_TOP, TOP_SWITCH_COUNT), 32'd0, 32'h0000_00FF, "SWITCH_COUNT");
      for (int stop = 0; stop < STOPS; stop += 7) begin
        add_read(monitor_address(stop, MON_MIN), 32'h0000_FFFF, 32'h0000_FFFF, "MON_MIN at reset");
        add_read(monitor_address(stop, MON_MAX), 32'd0, 32'h0000_FFFF, "MON_MAX at reset");
        add_read(monitor_address(stop, MON_SUM), 32'd0, 32'hFFFF_FFFF, "MON_SUM at reset");
        add_read(monitor_address(stop, MON_COUNT), 32'd0, 32'h0000_FFFF, "MON_COUNT at reset");
        add_read(monitor_address(stop, MON_OVER), 32'd0, 32'h0000_FFFF, "MON_OVER at reset");
        add_read(monitor_address(stop, MON_LIMIT), 32'd200, 32'h0000_FFFF, "MON_LIMIT at reset");
      end

      // every bit of each monitor limit both ways, through its spine pipeline
      for (int stop = 0; stop < STOPS; stop++) begin
        add_write(monitor_address(stop, MON_LIMIT), 32'h0000_FFFF, $sformatf("MON_LIMIT of stop %0d", stop));
        add_read(monitor_address(stop, MON_LIMIT), 32'h0000_FFFF, 32'hFFFF_FFFF, $sformatf("MON_LIMIT of stop %0d, all ones", stop));
        add_write(monitor_address(stop, MON_LIMIT), 32'h0000_0000, $sformatf("MON_LIMIT of stop %0d", stop));
        add_read(monitor_address(stop, MON_LIMIT), 32'h0000_0000, 32'hFFFF_FFFF, $sformatf("MON_LIMIT of stop %0d, all zeros", stop));
        add_write(monitor_address(stop, MON_LIMIT), 32'd200, $sformatf("MON_LIMIT of stop %0d", stop));
      end

      // undefined offsets read zero, offsets above 0x0FF of a tile too
      add_read(node_address(2, 16'h00C), 32'd0, 32'hFFFF_FFFF, "tile offset 00C");
      add_read(node_address(2, 16'h100), 32'd0, 32'hFFFF_FFFF, "tile offset 100");
      add_read(node_address(2, 16'h3FC), 32'd0, 32'hFFFF_FFFF, "tile offset 3FC");
      add_read(node_address(NODE_TOP, 16'h010), 32'd0, 32'hFFFF_FFFF, "top offset 010");

      // writes to read-only registers are ignored
      add_write(node_address(4, TILE_ID), 32'hFFFF_FFFF, "ID of stop 4");
      add_read(node_address(4, TILE_ID), tile_id(4), TILE_ID_MASK, "ID of stop 4 after a write");
      add_write(node_address(4, TILE_DAT_ACTIVE), 32'h1111_1111, "DAT_ACTIVE0 of stop 4");
      add_read(node_address(4, TILE_DAT_ACTIVE), reservation_table::data_word(0, 0), DATA_WORD_MASK, "DAT_ACTIVE0 of stop 4 after a write");
      add_write(node_address(NODE_TOP, TOP_ID), 32'd0, "top ID");
      add_read(node_address(NODE_TOP, TOP_ID), 32'h5249_4E47, 32'hFFFF_FFFF, "top ID after a write");

      // shadow tables hold the reset table until written
      add_read(node_address(7, TILE_SNP_SHADOW + 16'h8), reservation_table::snoop_word(0, 2), 32'hFFFF_FFFF,
               "SNP_SHADOW2 of stop 7 at reset");

      // shadow tables are read-write, a broadcast reaches every tile
      add_write(node_address(5, TILE_DAT_SHADOW + 16'h4), 32'h1234_5670, "DAT_SHADOW1 of stop 5");
      add_read(node_address(5, TILE_DAT_SHADOW + 16'h4), 32'h1234_5670, DATA_WORD_MASK, "DAT_SHADOW1 of stop 5");
      add_write(node_address(5, TILE_SNP_SHADOW + 16'hC), 32'h0000_000A, "SNP_SHADOW3 of stop 5");
      add_read(node_address(5, TILE_SNP_SHADOW + 16'hC), 32'h0000_000A, 32'h0000_000F, "SNP_SHADOW3 of stop 5");
      add_write(node_address(NODE_TOP, TOP_SNP_SHADOW + 16'h8), 32'h8765_4321, "OP SNP_SHADOW2");
      add_read(node_address(NODE_TOP, TOP_SNP_SHADOW + 16'h8), 32'h8765_4321, 32'hFFFF_FFFF, "OP SNP_SHADOW2");
      for (int word = 0; word < 4; word++) begin
        if (word != 2) begin
          add_read(node_address(NODE_TOP, TOP_SNP_SHADOW + 16'(4*word)), reservation_table::snoop_word(0, word),
                   reservation_table::snoop_mask(word), $sformatf("OP SNP_SHADOW%0d after a write of word 2", word));
        end
      end
      add_write(node_address(NODE_BROADCAST, TILE_DAT_SHADOW + 16'h8), 32'h0123_4567, "DAT_SHADOW2 broadcast");
      add_read(node_address(0, TILE_DAT_SHADOW + 16'h8), 32'h0123_4567, DATA_WORD_MASK, "DAT_SHADOW2 of stop 0 after broadcast");
      add_read(node_address(7, TILE_DAT_SHADOW + 16'h8), 32'h0123_4567, DATA_WORD_MASK, "DAT_SHADOW2 of stop 7 after broadcast");

      // the active tables change only at a table switch
      add_read(node_address(5, TILE_DAT_ACTIVE + 16'h4), reservation_table::data_word(0, 1), DATA_WORD_MASK,
               "DAT_ACTIVE1 of stop 5 after a shadow write");
      add_read(node_address(0, TILE_DAT_ACTIVE + 16'h8), reservation_table::data_word(0, 2), DATA_WORD_MASK,
               "DAT_ACTIVE2 of stop 0 after a shadow write");
      add_read(node_address(5, TILE_SNP_ACTIVE + 16'hC), reservation_table::snoop_word(0, 3), reservation_table::snoop_mask(3),
               "SNP_ACTIVE3 of stop 5 after a shadow write");

      // missing nodes answer with an error
      add_error(1'b0, node_address(9, 16'h000), "node 9");
      add_error(1'b0, node_address(14, 16'h004), "node 14");
      add_error(1'b1, node_address(11, 16'h010), "node 11");

      // monitor limit and bypass count
      add_write(monitor_address(3, MON_LIMIT), 32'h0000_0123, "MON_LIMIT of stop 3");
      add_read(monitor_address(3, MON_LIMIT), 32'h0000_0123, 32'h0000_FFFF, "MON_LIMIT of stop 3");
      add_write(monitor_address(3, MON_LIMIT), 32'd200, "MON_LIMIT of stop 3");
      add_write(node_address(1, TILE_BYPASS_COUNT), 32'd0, "BYPASS_COUNT of stop 1");
      add_read(node_address(1, TILE_BYPASS_COUNT), 32'd0, 32'hFFFF_FFFF, "BYPASS_COUNT of stop 1 after a write");
    endfunction

  endclass

endpackage
