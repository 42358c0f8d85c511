// ============================================================================
// cache_model_pkg.sv : MSI cache agent model for stops 0 to 6
// ============================================================================

package cache_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ring_tb_pkg::*;

  class cache_model;

    int              stop;
    longint unsigned cycle;
    longint unsigned random_state;

    // Cache contents, valid lines only
    logic [1:0]      cache_state   [longint unsigned];
    int unsigned     cache_version [longint unsigned];

    // Open reads by transaction identifier
    bit              read_open         [READ_TXNS];
    longint unsigned read_line         [READ_TXNS];
    logic [3:0]      read_opcode       [READ_TXNS];
    bit              read_store        [READ_TXNS];
    bit [1:0]        read_beats        [READ_TXNS];
    int unsigned     read_data_version [READ_TXNS];
    logic [3:0]      read_data_kind    [READ_TXNS];
    int              next_read_txn;
    int              next_writeback_txn;

    // Outgoing queues
    request_message_t  request_queue [$];
    response_message_t response_queue[$];
    beat_t             beat_queue    [$];

    // Snoops taken from the port and not yet answered
    request_message_t  snoop_buffer  [$];
    longint unsigned   snoop_arrival [$];

    // COMP_ACKs held back by comp_ack_delay; their txns stay in use
    longint unsigned   ack_due [$];
    int                ack_txn [$];

    // Credits held for the tile's ports and granted to the tile
    int              request_credits;
    int              write_credits;
    int              response_credits;
    int              snoop_granted;
    int              read_granted;
    bit              link_seen;

    // Port values for the next cycle
    logic            req_valid;
    logic [95:0]     req_data;
    logic            rsp_valid;
    logic [15:0]     rsp_data;
    logic            wdat_valid;
    logic [15:0]     wdat_header;
    logic [287:0]    wdat_data;
    logic            snp_credit;
    logic            rdat_credit;
    logic            junk_active;
    logic [4:0]      junk_valid;
    logic [95:0]     junk_request;
    logic [15:0]     junk_header;

    function new(input int stop_number, input int seed);
      stop = stop_number;
      random_state = codec::mix64(longint'(seed) * 131 + longint'(stop) + 1);
      next_read_txn = 0;
      next_writeback_txn = 0;
      for (int txn = 0; txn < READ_TXNS; txn++) begin
        read_open[txn] = 1'b0;
        read_beats[txn] = 2'b00;
      end
      link_seen = 1'b0;
      forget_everything();
      req_valid = 1'b0;
      req_data = '0;
      rsp_valid = 1'b0;
      rsp_data = '0;
      wdat_valid = 1'b0;
      wdat_header = '0;
      wdat_data = '0;
      snp_credit = 1'b0;
      rdat_credit = 1'b0;
      junk_active = 1'b0;
      junk_valid = '0;
      junk_request = '0;
      junk_header = '0;
      agent_link_rise[stop] = 0;
      agent_first_request_credit[stop] = 0;
      agent_first_request[stop] = 0;
      agent_first_write_credit[stop] = 0;
      agent_first_write[stop] = 0;
    endfunction

    // ========================================================================
    // Helpers
    // ========================================================================

    function longint unsigned next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_below(input int limit);
      if (limit <= 1) return 0;
      return int'(next_random() % longint'(limit));
    endfunction

    function logic [1:0] state_of(input longint unsigned line);
      if (cache_state.exists(line)) return cache_state[line];
      return STATE_INVALID;
    endfunction

    function void drop_line(input longint unsigned line);
      if (cache_state.exists(line)) begin
        cache_state.delete(line);
        cache_version.delete(line);
      end
      codec::set_holder(line, stop, STATE_INVALID);
    endfunction

    function int open_reads();
      int count;
      count = 0;
      for (int txn = 0; txn < READ_TXNS; txn++) begin
        if (read_open[txn]) count++;
      end
      return count;
    endfunction

    function bit line_in_flight(input longint unsigned line);
      longint unsigned key;
      for (int txn = 0; txn < READ_TXNS; txn++) begin
        if (read_open[txn] && read_line[txn] == line) return 1'b1;
      end
      if (!wait_writeback[stop]) return 1'b0;
      key = codec::line_key(line, stop);
      if (writeback_pending.exists(key)) begin
        if (writeback_pending[key] > 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int free_read_txn();
      int txn;
      if (open_reads() >= OPEN_READS) return -1;
      for (int step = 0; step < READ_TXNS; step++) begin
        txn = (next_read_txn + step) % READ_TXNS;
        if (!read_open[txn] && !(txn inside {ack_txn})) return txn;
      end
      return -1;
    endfunction

    function int free_writeback_txn();
      int txn;
      for (int step = 0; step < WRITEBACK_TXNS; step++) begin
        txn = (next_writeback_txn + step) % WRITEBACK_TXNS;
        if (!writeback_txn_busy[stop][txn]) return txn;
      end
      return -1;
    endfunction

    // Random offsets within the line check that the design compares lines,
    // not byte addresses
    function logic [47:0] line_address(input longint unsigned line);
      logic [5:0] offset;
      offset = 6'(next_random());
      return {line[41:0], offset};
    endfunction

    function bit busy();
      return open_reads() > 0 || request_queue.size() > 0 || response_queue.size() > 0 ||
             beat_queue.size() > 0 || snoop_buffer.size() > 0 || command_queue[stop].size() > 0 ||
             ack_due.size() > 0;
    endfunction

    // ========================================================================
    // Cache operations
    // ========================================================================

    function void store_line(input longint unsigned line);
      if (cache_version[line] != codec::truth_of(line)) begin
        report_error($sformatf("stop %0d stores to line %h at version %0d, but the last store made version %0d",
                               stop, line, cache_version[line], codec::truth_of(line)));
      end
      cache_version[line] = cache_version[line] + 1;
      truth_version[line] = cache_version[line];
      trace(line, $sformatf("stop %0d stores version %0d", stop, cache_version[line]));
    endfunction

    // Writes back a modified line or drops a shared one; 0 when no
    // writeback identifier is free
    function bit evict_line(input longint unsigned line);
      request_message_t request;
      beat_t            beat;
      int               txn;
      logic [1:0]       state;
      longint unsigned  key;
      state = state_of(line);
      if (state == STATE_SHARED) begin
        drop_line(line);
        return 1'b1;
      end
      if (state != STATE_MODIFIED) return 1'b1;

      // The writeback request goes out in this cycle, so the line leaves the
      // cache only when the tile takes the request and can match snoops
      // against it.
      if (request_credits == 0 || request_queue.size() != 0) return 1'b0;
      txn = free_writeback_txn();
      if (txn < 0) return 1'b0;
      next_writeback_txn = (txn + 1) % WRITEBACK_TXNS;
      writeback_txn_busy[stop][txn] = 1'b1;
      key = codec::line_key(line, stop);
      if (writeback_pending.exists(key)) begin
        writeback_pending[key] = writeback_pending[key] + 1;
      end
      else begin
        writeback_pending[key] = 1;
      end

      // request
      request         = '0;
      request.opcode  = OPCODE_WB;
      request.txn     = 4'(txn);
      request.source  = 3'(next_random());
      request.address = line_address(line);
      request_queue.push_back(request);

      // two beats to the home agent
      for (int index = 0; index < 2; index++) begin
        beat               = '0;
        beat.header.dest   = 3'(HOME_STOP);
        beat.header.source = 3'(next_random());
        beat.header.txn    = 4'(txn);
        beat.header.beat   = 2'(index);
        beat.header.kind   = KIND_WRITEBACK;
        beat.payload       = codec::line_payload(line, cache_version[line], index);
        beat_queue.push_back(beat);
      end
      trace(line, $sformatf("stop %0d writes back version %0d with txn %0d", stop, cache_version[line], txn));
      drop_line(line);
      return 1'b1;
    endfunction

    // Frees room for one more line; 0 when an eviction has to wait
    function bit make_room(input longint unsigned line);
      longint unsigned victim;
      int              skip;
      while (cache_state.size() + open_reads() >= cache_capacity[stop]) begin
        if (cache_state.size() == 0) return 1'b0;
        skip = random_below(cache_state.size());
        void'(cache_state.first(victim));
        for (int index = 0; index < skip; index++) begin
          void'(cache_state.next(victim));
        end
        if (!evict_line(victim)) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void issue_read(input longint unsigned line, input logic [3:0] opcode, input bit store, input int txn);
      request_message_t request;
      next_read_txn    = (txn + 1) % READ_TXNS;
      read_open[txn]   = 1'b1;
      read_line[txn]   = line;
      read_opcode[txn] = opcode;
      read_store[txn]  = store;
      read_beats[txn]  = 2'b00;
      request          = '0;
      request.opcode   = opcode;
      request.txn      = 4'(txn);
      request.source   = 3'(next_random());
      request.address  = line_address(line);
      request_queue.push_back(request);
    endfunction

    // A load; 1 when it hit or was issued
    function bit try_load(input longint unsigned line);
      int txn;
      if (state_of(line) != STATE_INVALID) return 1'b1;
      if (line_in_flight(line)) return 1'b0;
      txn = free_read_txn();
      if (txn < 0) return 1'b0;
      if (!make_room(line)) return 1'b0;
      issue_read(line, OPCODE_RD_SHARED, 1'b0, txn);
      return 1'b1;
    endfunction

    // A store; a line not held modified is fetched with RD_UNIQUE
    function bit try_store(input longint unsigned line);
      int txn;
      if (state_of(line) == STATE_MODIFIED) begin
        store_line(line);
        return 1'b1;
      end
      if (line_in_flight(line)) return 1'b0;
      txn = free_read_txn();
      if (txn < 0) return 1'b0;
      if (state_of(line) == STATE_SHARED) drop_line(line);
      if (!make_room(line)) return 1'b0;
      issue_read(line, OPCODE_RD_UNIQUE, 1'b1, txn);
      return 1'b1;
    endfunction

    function bit try_evict(input longint unsigned line);
      for (int txn = 0; txn < READ_TXNS; txn++) begin
        if (read_open[txn] && read_line[txn] == line) return 1'b0;
      end
      return evict_line(line);
    endfunction

    function bit try_command(input agent_command_t command);
      case (command.kind)
        COMMAND_READ_SHARED: return try_load(longint'(command.line));
        COMMAND_READ_UNIQUE: return try_store(longint'(command.line));
        COMMAND_STORE:       return try_store(longint'(command.line));
        COMMAND_EVICT:       return try_evict(longint'(command.line));
        default: begin
          snoop_delay[stop] = int'(command.value);
          return 1'b1;
        end
      endcase
    endfunction

    function void generate_operation();
      longint unsigned line;
      longint unsigned victim;
      if (command_queue[stop].size() > 0) begin
        if (try_command(command_queue[stop][0])) void'(command_queue[stop].pop_front());
        return;
      end
      if (!traffic_enable[stop]) return;
      if (random_below(100) >= request_percent[stop]) return;
      if (request_queue.size() >= 4) return;
      line = codec::line_of(line_base + random_below(line_count));
      if (random_below(100) < evict_percent[stop] && cache_state.size() > 0) begin
        void'(cache_state.first(victim));
        void'(try_evict(victim));
        return;
      end
      if (random_below(100) < store_percent[stop]) begin
        void'(try_store(line));
      end
      else begin
        void'(try_load(line));
      end
    endfunction

    // ========================================================================
    // Snoops
    // ========================================================================

    // The answer follows the line's state when the snoop is taken up, which
    // may be after an eviction that the snoop had to wait behind.
    function void answer_snoop();
      request_message_t  message;
      response_message_t response;
      beat_t             beat;
      longint unsigned   line;
      logic [1:0]        state;
      if (snoop_buffer.size() == 0) return;
      if (cycle < snoop_arrival[0] + longint'(snoop_delay[stop])) return;
      message = snoop_buffer.pop_front();
      void'(snoop_arrival.pop_front());
      line = longint'(message.address[47:6]);
      state = state_of(line);
      trace(line, $sformatf("stop %0d takes up the snoop of tag %0d in state %0d", stop, message.tag, state));
      response = '0;
      response.tag = message.tag;
      if (state == STATE_MODIFIED) begin
        response.code = RESPONSE_FWD;
        for (int index = 0; index < 2; index++) begin
          beat               = '0;
          beat.header.dest   = message.source;
          beat.header.source = 3'(next_random());
          beat.header.txn    = message.txn;
          beat.header.beat   = 2'(index);
          beat.header.kind   = KIND_FORWARD;
          beat.payload       = codec::line_payload(line, cache_version[line], index);
          beat_queue.push_back(beat);
        end
        drop_line(line);
      end
      else if (state == STATE_SHARED && message.opcode == OPCODE_RD_SHARED) begin
        response.code = RESPONSE_SHARED;
      end
      else begin
        response.code = RESPONSE_INV;
        drop_line(line);
      end
      response_queue.push_back(response);
    endfunction

    function void take_snoop(input request_message_t message);
      if (snoop_granted <= 0) begin
        report_error($sformatf("stop %0d: snoop port transfer without a credit (%s)", stop, codec::request_text(message)));
      end
      else begin
        snoop_granted--;
      end
      if (message.result[RESULT_CR]) begin
        report_error($sformatf("stop %0d: combined response delivered to a CPU or I/O agent (%s)", stop, codec::request_text(message)));
        return;
      end
      snoop_buffer.push_back(message);
      snoop_arrival.push_back(cycle);
    endfunction

    // ========================================================================
    // Read data
    // ========================================================================

    function void complete_read(input int txn);
      longint unsigned line;
      int unsigned     version;
      logic [1:0]      new_state;
      line = read_line[txn];
      version = read_data_version[txn];
      if (version != codec::truth_of(line)) begin
        report_error($sformatf("stop %0d read txn %0d of line %h returned version %0d, the last store made version %0d",
                               stop, txn, line, version, codec::truth_of(line)));
      end
      if (read_opcode[txn] == OPCODE_RD_UNIQUE || read_data_kind[txn] == KIND_FORWARD) begin
        new_state = STATE_MODIFIED;
      end
      else begin
        new_state = STATE_SHARED;
      end
      for (int other = 0; other < STOPS; other++) begin
        if (other != stop) begin
          if (new_state == STATE_MODIFIED && codec::holder_of(line, other) != STATE_INVALID) begin
            report_error($sformatf("stop %0d takes line %h modified while stop %0d still holds it", stop, line, other));
          end
          if (new_state == STATE_SHARED && codec::holder_of(line, other) == STATE_MODIFIED) begin
            report_error($sformatf("stop %0d takes line %h shared while stop %0d holds it modified", stop, line, other));
          end
        end
      end
      cache_state[line] = new_state;
      cache_version[line] = version;
      codec::set_holder(line, stop, new_state);
      if (read_store[txn]) store_line(line);
      read_open[txn] = 1'b0;
      if (comp_ack_delay[stop] == 0) begin
        response_queue.push_back('{code: RESPONSE_COMP_ACK, reserved: 7'd0, tag: 5'(txn)});
      end
      else begin
        ack_due.push_back(cycle + longint'(comp_ack_delay[stop]));
        ack_txn.push_back(txn);
      end
    endfunction

    function void take_read_beat(input beat_header_t header, input logic [287:0] payload);
      int              txn;
      int              index;
      longint unsigned line;
      if (read_granted <= 0) begin
        report_error($sformatf("stop %0d: read-data transfer without a credit", stop));
      end
      else begin
        read_granted--;
      end
      if (header.dest != 3'(stop)) begin
        report_error($sformatf("stop %0d: beat with dest %0d delivered here", stop, header.dest));
      end
      if (!codec::payload_check_ok(payload)) begin
        report_error($sformatf("stop %0d: beat from stop %0d txn %0d fails its check field", stop, header.source, header.txn));
        return;
      end
      if (header.kind == KIND_WRITEBACK) begin
        if (header.txn != FILL_TXN) begin
          report_error($sformatf("stop %0d: writeback data txn %0d delivered to a CPU or I/O agent", stop, header.txn));
        end
        return;
      end
      if (header.kind != KIND_READ && header.kind != KIND_FORWARD) begin
        report_error($sformatf("stop %0d: beat of kind %0d", stop, header.kind));
        return;
      end
      txn = int'(header.txn);
      if (txn >= READ_TXNS || !read_open[txn]) begin
        report_error($sformatf("stop %0d: read data for txn %0d, which is not open", stop, txn));
        return;
      end
      index = int'(header.beat);
      line = read_line[txn];
      if (index > 1 || read_beats[txn][index]) begin
        report_error($sformatf("stop %0d: beat %0d of read txn %0d delivered twice or out of range", stop, index, txn));
        return;
      end
      if (codec::payload_line(payload) != line || codec::payload_beat(payload) != index ||
          payload != codec::line_payload(line, codec::payload_version(payload), index)) begin
        report_error($sformatf("stop %0d: read txn %0d of line %h got beat %0d of line %h",
                               stop, txn, line, index, codec::payload_line(payload)));
        return;
      end
      if (read_beats[txn] != 2'b00) begin
        if (read_data_version[txn] != codec::payload_version(payload) || read_data_kind[txn] != header.kind) begin
          report_error($sformatf("stop %0d: the two beats of read txn %0d differ in version or kind", stop, txn));
        end
      end
      read_beats[txn][index] = 1'b1;
      read_data_version[txn] = codec::payload_version(payload);
      read_data_kind[txn] = header.kind;
      if (read_beats[txn] == 2'b11) complete_read(txn);
    endfunction

    // ========================================================================
    // Link loss
    // ========================================================================

    function void forget_everything();
      longint unsigned line;
      if (cache_state.first(line)) begin
        do begin
          codec::set_holder(line, stop, STATE_INVALID);
        end while (cache_state.next(line));
      end
      cache_state.delete();
      cache_version.delete();
      for (int txn = 0; txn < READ_TXNS; txn++) begin
        read_open[txn] = 1'b0;
      end
      request_queue.delete();
      response_queue.delete();
      beat_queue.delete();
      snoop_buffer.delete();
      snoop_arrival.delete();
      ack_due.delete();
      ack_txn.delete();
      request_credits = 0;
      write_credits = 0;
      response_credits = 0;
      snoop_granted = 0;
      read_granted = 0;
    endfunction

    // ========================================================================
    // Cycle
    // ========================================================================

    function void fill_beat(output beat_t beat);
      beat = '0;
      beat.header.source = 3'(next_random());
      beat.header.txn    = FILL_TXN;
      beat.header.beat   = 2'(next_random());
      beat.header.kind   = KIND_WRITEBACK;
      case (fill_mode[stop])
        FILL_NEIGHBOUR: beat.header.dest = 3'((stop + 1) % STOPS);
        FILL_TO_HOME:   beat.header.dest = 3'(HOME_STOP);
        default:        beat.header.dest = 3'(next_random());
      endcase
      beat.payload[255:0] = {next_random(), next_random(), next_random(), next_random()};
      beat.payload[287:256] = codec::check_field(beat.payload[255:0]);
    endfunction

    function void step(input longint unsigned now, input logic link_up,
                       input logic req_credit_in, input logic snp_valid_in, input logic [95:0] snp_data_in,
                       input logic rsp_credit_in, input logic wdat_credit_in, input logic rdat_valid_in,
                       input logic [15:0] rdat_header_in, input logic [287:0] rdat_data_in);
      request_message_t request;
      beat_t            beat;
      cycle = now;

      // link down: the tile must be silent, everything in flight is lost
      if (link_up !== 1'b1) begin
        if (link_up === 1'b0) begin
          if (snp_valid_in === 1'b1 || rdat_valid_in === 1'b1) begin
            report_error($sformatf("stop %0d: tile delivers a message while agent_link_up is low", stop));
          end
          if (req_credit_in === 1'b1 || wdat_credit_in === 1'b1 || rsp_credit_in === 1'b1) begin
            report_error($sformatf("stop %0d: tile grants a credit while agent_link_up is low", stop));
          end
        end
        if (link_seen) forget_everything();
        link_seen = 1'b0;
        req_valid = 1'b0;
        rsp_valid = 1'b0;
        wdat_valid = 1'b0;
        snp_credit = 1'b0;
        rdat_credit = 1'b0;
        junk_active = junk_while_link_down && link_up === 1'b0;
        junk_valid = 5'(next_random());
        junk_request = {next_random(), 32'(next_random())};
        junk_header = 16'(next_random());
        agent_busy[stop] = 1'b0;
        return;
      end

      // first cycle after the link rose: the combinational grants went out
      if (!link_seen) begin
        snoop_granted = 1;
        read_granted = 1;
        agent_link_rise[stop] = cycle - 1;
        agent_first_request_credit[stop] = 0;
        agent_first_request[stop] = 0;
        agent_first_write_credit[stop] = 0;
        agent_first_write[stop] = 0;
      end
      link_seen = 1'b1;
      junk_active = 1'b0;

      // credits from the tile
      if (req_credit_in === 1'b1) begin
        request_credits++;
        if (agent_first_request_credit[stop] == 0) agent_first_request_credit[stop] = cycle;
        if (request_credits > RQ_DEPTH) begin
          report_error($sformatf("stop %0d: the tile granted request credit %0d, more than %0d", stop, request_credits, RQ_DEPTH));
        end
      end
      if (wdat_credit_in === 1'b1) begin
        write_credits++;
        if (agent_first_write_credit[stop] == 0) agent_first_write_credit[stop] = cycle;
        if (write_credits > BEAT_DEPTH) begin
          report_error($sformatf("stop %0d: the tile granted write-data credit %0d, more than %0d", stop, write_credits, BEAT_DEPTH));
        end
      end
      if (rsp_credit_in === 1'b1) begin
        response_credits++;
        if (response_credits > RSP_DEPTH) begin
          report_error($sformatf("stop %0d: the tile granted response credit %0d, more than %0d", stop, response_credits, RSP_DEPTH));
        end
      end

      // messages from the tile, taken without waiting on anything
      if (snp_valid_in === 1'b1) take_snoop(request_message_t'(snp_data_in));
      if (rdat_valid_in === 1'b1) take_read_beat(beat_header_t'(rdat_header_in), rdat_data_in);

      answer_snoop();
      while (ack_due.size() > 0 && cycle >= ack_due[0]) begin
        response_queue.push_back('{code: RESPONSE_COMP_ACK, reserved: 7'd0, tag: 5'(ack_txn.pop_front())});
        void'(ack_due.pop_front());
      end
      generate_operation();

      // request port
      req_valid = 1'b0;
      if (request_credits > 0 && request_queue.size() > 0) begin
        request = request_queue.pop_front();
        request_credits--;
        if (agent_first_request[stop] == 0) agent_first_request[stop] = cycle + 1;
        req_valid = 1'b1;
        req_data = request;
      end

      // response port
      rsp_valid = 1'b0;
      if (response_credits > 0 && response_queue.size() > 0) begin
        rsp_data = response_queue.pop_front();
        response_credits--;
        rsp_valid = 1'b1;
      end

      // write-data port, coherent beats ahead of filler
      wdat_valid = 1'b0;
      if (write_credits > 0) begin
        if (beat_queue.size() > 0) begin
          beat = beat_queue.pop_front();
          wdat_valid = 1'b1;
        end
        else if (fill_mode[stop] != FILL_NONE) begin
          fill_beat(beat);
          wdat_valid = 1'b1;
        end
      end
      if (wdat_valid) begin
        write_credits--;
        if (agent_first_write[stop] == 0) agent_first_write[stop] = cycle + 1;
        wdat_header = beat.header;
        wdat_data = beat.payload;
      end

      // credits granted to the tile
      snp_credit = 1'b0;
      if (snoop_granted + snoop_buffer.size() < snoop_credits[stop]) begin
        snoop_granted++;
        snp_credit = 1'b1;
      end
      rdat_credit = 1'b0;
      if (read_granted < read_credits[stop] &&
          (read_credit_interval[stop] <= 1 || cycle % longint'(read_credit_interval[stop]) == 0)) begin
        read_granted++;
        rdat_credit = 1'b1;
      end

      agent_busy[stop] = busy();
      agent_request_credits[stop] = request_credits;
      agent_write_credits[stop] = write_credits;
      agent_response_credits[stop] = response_credits;
    endfunction

  endclass

endpackage
