// ============================================================================
// home_model_pkg.sv : home agent and memory model for stop 7
// ============================================================================

package home_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ring_tb_pkg::*;

  class home_model;

    localparam int STOP = HOME_STOP;

    longint unsigned cycle;

    // Writebacks by source stop and identifier: line from the CR, beats from
    // the data port, in either order
    bit              writeback_ordered [STOPS][16];
    longint unsigned writeback_line    [STOPS][16];
    bit [1:0]        writeback_beats   [STOPS][16];
    logic [287:0]    writeback_payload [STOPS][16][2];

    // Reads to serve, in CR order
    longint unsigned service_line [$];
    logic [2:0]      service_dest [$];
    logic [3:0]      service_txn  [$];

    // Snoops
    request_message_t  snoop_buffer  [$];
    longint unsigned   snoop_arrival [$];
    logic [4:0]        held_tags     [$];
    response_message_t response_queue[$];
    beat_t             beat_queue    [$];

    // Reads of the home agent's own, which recall a line from the caches,
    // and lines recalled by one that the home agent may write back
    bit              read_open    [OPEN_READS];
    longint unsigned read_line    [OPEN_READS];
    bit [1:0]        read_beats   [OPEN_READS];
    int unsigned     read_version [OPEN_READS];
    logic [3:0]      read_kind    [OPEN_READS];
    bit              recalled     [longint unsigned];
    int              next_writeback_txn;
    request_message_t request_queue [$];

    int              request_credits;
    int              write_credits;
    int              response_credits;
    int              snoop_granted;
    int              read_granted;
    bit              link_seen;
    int              held_peak;
    int              reads_served;
    int              reads_behind_writeback;

    longint unsigned random_state;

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

    function new(input int seed);
      random_state = codec::mix64(longint'(seed) * 131 + longint'(STOP) + 1);
      link_seen = 1'b0;
      held_peak = 0;
      reads_served = 0;
      reads_behind_writeback = 0;
      next_writeback_txn = 0;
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

    function bit writeback_outstanding(input longint unsigned line);
      for (int source = 0; source < STOPS; source++) begin
        for (int txn = 0; txn < 16; txn++) begin
          if (writeback_ordered[source][txn] && writeback_line[source][txn] == line) return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ========================================================================
    // Memory
    // ========================================================================

    function void apply_writeback(input int source, input int txn);
      longint unsigned line;
      int unsigned     version;
      longint unsigned key;
      if (!writeback_ordered[source][txn] || writeback_beats[source][txn] != 2'b11) return;
      line = writeback_line[source][txn];
      version = codec::payload_version(writeback_payload[source][txn][0]);
      for (int index = 0; index < 2; index++) begin
        if (writeback_payload[source][txn][index] != codec::line_payload(line, version, index)) begin
          report_error($sformatf("home: writeback txn %0d from stop %0d for line %h carries beat %0d of line %h version %0d",
                                 txn, source, line, index, codec::payload_line(writeback_payload[source][txn][index]),
                                 codec::payload_version(writeback_payload[source][txn][index])));
        end
      end
      if (version != codec::truth_of(line)) begin
        report_error($sformatf("home: writeback of line %h from stop %0d carries version %0d, the last store made version %0d",
                               line, source, version, codec::truth_of(line)));
      end
      memory_version[line] = version;
      writeback_ordered[source][txn] = 1'b0;
      writeback_beats[source][txn] = 2'b00;
      writeback_txn_busy[source][txn] = 1'b0;
      key = codec::line_key(line, source);
      if (writeback_pending.exists(key)) begin
        writeback_pending[key] = writeback_pending[key] - 1;
        if (writeback_pending[key] <= 0) writeback_pending.delete(key);
      end
    endfunction

    // Serves the oldest read whose line has no writeback ordered and unapplied
    function void serve_reads();
      beat_t beat;
      for (int index = 0; index < service_line.size(); index++) begin
        if (!writeback_outstanding(service_line[index])) begin
          for (int part = 0; part < 2; part++) begin
            beat               = '0;
            beat.header.dest   = service_dest[index];
            beat.header.source = 3'(next_random());
            beat.header.txn    = service_txn[index];
            beat.header.beat   = 2'(part);
            beat.header.kind   = KIND_READ;
            beat.payload       = codec::line_payload(service_line[index], codec::memory_of(service_line[index]), part);
            beat_queue.push_back(beat);
          end
          reads_served++;
          service_line.delete(index);
          service_dest.delete(index);
          service_txn.delete(index);
          return;
        end
      end
    endfunction

    // ========================================================================
    // Snoop port
    // ========================================================================

    function void release_held(input logic [4:0] tag);
      for (int index = 0; index < held_tags.size(); index++) begin
        if (held_tags[index] == tag) begin
          held_tags.delete(index);
          return;
        end
      end
    endfunction

    function void take_combined_response(input request_message_t message);
      int              source;
      int              txn;
      longint unsigned line;
      source = int'(message.source);
      txn = int'(message.txn);
      line = longint'(message.address[47:6]);
      if (message.opcode == OPCODE_WB) begin
        if (writeback_ordered[source][txn]) begin
          report_error($sformatf("home: second writeback CR for txn %0d of stop %0d before the first was applied", txn, source));
        end
        writeback_ordered[source][txn] = 1'b1;
        writeback_line[source][txn] = line;
        apply_writeback(source, txn);
      end
      else if (!message.result[RESULT_FORWARDED]) begin
        if (message.result[RESULT_BEHIND_WB]) reads_behind_writeback++;
        service_line.push_back(line);
        service_dest.push_back(message.source);
        service_txn.push_back(message.txn);
      end
    endfunction

    function void take_snoop(input request_message_t message);
      if (snoop_granted <= 0) begin
        report_error($sformatf("home: snoop port transfer without a credit (%s)", codec::request_text(message)));
      end
      else begin
        snoop_granted--;
      end
      if (message.result[RESULT_CR]) begin
        release_held(message.tag);
        take_combined_response(message);
      end
      else begin
        release_held(message.tag);
        snoop_buffer.push_back(message);
        snoop_arrival.push_back(cycle);
        if (recalled.exists(longint'(message.address[47:6]))) recalled.delete(longint'(message.address[47:6]));
      end
    endfunction

    // A held snoop keeps its buffer entry until the CR of its tag, or a new
    // snoop with its tag, arrives.
    function void answer_snoop();
      request_message_t message;
      if (snoop_buffer.size() == 0) return;
      if (cycle < snoop_arrival[0] + longint'(snoop_delay[STOP])) return;
      message = snoop_buffer.pop_front();
      void'(snoop_arrival.pop_front());
      response_queue.push_back('{code: RESPONSE_INV, reserved: 7'd0, tag: message.tag});
      if (home_holds_snoops) begin
        held_tags.push_back(message.tag);
        if (held_tags.size() > held_peak) held_peak = held_tags.size();
        if (held_tags.size() > SQ_DEPTH - 1) begin
          report_error($sformatf("home: %0d snoops wait for their CR, but the ordering point may have at most %0d issued",
                                 held_tags.size(), SQ_DEPTH - 1));
        end
      end
    endfunction

    // ========================================================================
    // Requests of the home agent's own
    // ========================================================================

    function bit own_reads_open();
      for (int txn = 0; txn < OPEN_READS; txn++) begin
        if (read_open[txn]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit line_open(input longint unsigned line);
      longint unsigned key;
      for (int txn = 0; txn < OPEN_READS; txn++) begin
        if (read_open[txn] && read_line[txn] == line) return 1'b1;
      end
      key = codec::line_key(line, STOP);
      if (writeback_pending.exists(key)) begin
        if (writeback_pending[key] > 0) return 1'b1;
      end
      return 1'b0;
    endfunction

    // A read recalls the line: an owner forwards it and gives it up, and the
    // home agent keeps the data in memory. Otherwise the home agent serves
    // the read itself, with beats that travel once around the ring.
    function bit try_read(input longint unsigned line);
      request_message_t request;
      if (line_open(line)) return 1'b0;
      for (int txn = 0; txn < OPEN_READS; txn++) begin
        if (!read_open[txn]) begin
          read_open[txn]  = 1'b1;
          read_line[txn]  = line;
          read_beats[txn] = 2'b00;
          request         = '0;
          request.opcode  = OPCODE_RD_SHARED;
          request.txn     = 4'(txn);
          request.address = {line[41:0], 6'(next_random())};
          request_queue.push_back(request);
          trace(line, $sformatf("home reads the line with txn %0d", txn));
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Only a line that a read of its own recalled is written back, with the
    // data that memory now holds.
    function bit try_writeback(input longint unsigned line);
      request_message_t request;
      beat_t            beat;
      int               txn;
      longint unsigned  key;
      if (!recalled.exists(line)) return 1'b1;
      if (line_open(line)) return 1'b0;
      txn = -1;
      for (int step = 0; step < WRITEBACK_TXNS && txn < 0; step++) begin
        if (!writeback_txn_busy[STOP][(next_writeback_txn + step) % WRITEBACK_TXNS]) begin
          txn = (next_writeback_txn + step) % WRITEBACK_TXNS;
        end
      end
      if (txn < 0) return 1'b0;
      next_writeback_txn = (txn + 1) % WRITEBACK_TXNS;
      writeback_txn_busy[STOP][txn] = 1'b1;
      key = codec::line_key(line, STOP);
      writeback_pending[key] = writeback_pending.exists(key) ? writeback_pending[key] + 1 : 1;
      recalled.delete(line);
      request         = '0;
      request.opcode  = OPCODE_WB;
      request.txn     = 4'(txn);
      request.address = {line[41:0], 6'(next_random())};
      request_queue.push_back(request);
      for (int index = 0; index < 2; index++) begin
        beat             = '0;
        beat.header.dest = 3'(STOP);
        beat.header.txn  = 4'(txn);
        beat.header.beat = 2'(index);
        beat.header.kind = KIND_WRITEBACK;
        beat.payload     = codec::line_payload(line, codec::memory_of(line), index);
        beat_queue.push_back(beat);
      end
      trace(line, $sformatf("home writes back version %0d with txn %0d", codec::memory_of(line), txn));
      return 1'b1;
    endfunction

    function void run_command();
      agent_command_t command;
      bit             done;
      if (command_queue[STOP].size() == 0) return;
      command = command_queue[STOP][0];
      case (command.kind)
        COMMAND_READ_SHARED: done = try_read(longint'(command.line));
        COMMAND_EVICT:       done = try_writeback(longint'(command.line));
        default: begin
          report_error($sformatf("home: command %s is not one that the home agent makes", command.kind.name()));
          done = 1'b1;
        end
      endcase
      if (done) void'(command_queue[STOP].pop_front());
    endfunction

    function void take_own_read_beat(input beat_header_t header, input logic [287:0] payload);
      int              txn;
      int              index;
      longint unsigned line;
      txn = int'(header.txn);
      if (txn >= OPEN_READS || !read_open[txn]) begin
        report_error($sformatf("home: read data for txn %0d, which is not open", txn));
        return;
      end
      index = int'(header.beat);
      line = read_line[txn];
      if (index > 1 || read_beats[txn][index]) begin
        report_error($sformatf("home: beat %0d of read txn %0d delivered twice or out of range", index, txn));
        return;
      end
      if (payload != codec::line_payload(line, codec::payload_version(payload), index)) begin
        report_error($sformatf("home: read txn %0d of line %h got beat %0d of line %h", txn, line, index, codec::payload_line(payload)));
        return;
      end
      if (read_beats[txn] != 2'b00 && (read_version[txn] != codec::payload_version(payload) || read_kind[txn] != header.kind)) begin
        report_error($sformatf("home: the two beats of read txn %0d differ in version or kind", txn));
      end
      read_beats[txn][index] = 1'b1;
      read_version[txn] = codec::payload_version(payload);
      read_kind[txn] = header.kind;
      if (read_beats[txn] != 2'b11) return;

      if (read_version[txn] != codec::truth_of(line)) begin
        report_error($sformatf("home: read txn %0d of line %h returned version %0d, the last store made version %0d",
                               txn, line, read_version[txn], codec::truth_of(line)));
      end
      for (int other = 0; other < STOPS; other++) begin
        if (codec::holder_of(line, other) == STATE_MODIFIED) begin
          report_error($sformatf("home: read of line %h complete while stop %0d still holds it modified", line, other));
        end
      end
      if (read_kind[txn] == KIND_FORWARD) begin
        memory_version[line] = read_version[txn];
        recalled[line] = 1'b1;
      end
      read_open[txn] = 1'b0;
      response_queue.push_back('{code: RESPONSE_COMP_ACK, reserved: 7'd0, tag: 5'(txn)});
    endfunction

    // ========================================================================
    // Read-data port
    // ========================================================================

    function void take_beat(input beat_header_t header, input logic [287:0] payload);
      int source;
      int txn;
      if (read_granted <= 0) begin
        report_error("home: read-data transfer without a credit");
      end
      else begin
        read_granted--;
      end
      if (header.dest != 3'(STOP)) begin
        report_error($sformatf("home: beat with dest %0d delivered here", header.dest));
      end
      if (!codec::payload_check_ok(payload)) begin
        report_error($sformatf("home: beat from stop %0d txn %0d fails its check field", header.source, header.txn));
        return;
      end
      if (header.kind == KIND_READ || header.kind == KIND_FORWARD) begin
        take_own_read_beat(header, payload);
        return;
      end
      if (header.kind != KIND_WRITEBACK) begin
        report_error($sformatf("home: beat of kind %0d from stop %0d txn %0d", header.kind, header.source, header.txn));
        return;
      end
      if (header.txn == FILL_TXN) return;
      source = int'(header.source);
      txn = int'(header.txn);
      if (header.beat > 1 || writeback_beats[source][txn][header.beat]) begin
        report_error($sformatf("home: writeback beat %0d of txn %0d from stop %0d delivered twice", header.beat, txn, source));
        return;
      end
      writeback_beats[source][txn][header.beat] = 1'b1;
      writeback_payload[source][txn][header.beat] = payload;
      apply_writeback(source, txn);
    endfunction

    function void forget_everything();
      for (int source = 0; source < STOPS; source++) begin
        for (int txn = 0; txn < 16; txn++) begin
          writeback_ordered[source][txn] = 1'b0;
          writeback_beats[source][txn] = 2'b00;
        end
      end
      service_line.delete();
      service_dest.delete();
      service_txn.delete();
      snoop_buffer.delete();
      snoop_arrival.delete();
      held_tags.delete();
      response_queue.delete();
      beat_queue.delete();
      request_queue.delete();
      recalled.delete();
      for (int txn = 0; txn < OPEN_READS; txn++) begin
        read_open[txn] = 1'b0;
      end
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
      case (fill_mode[STOP])
        FILL_NEIGHBOUR: beat.header.dest = 3'((STOP + 1) % STOPS);
        FILL_TO_HOME:   beat.header.dest = 3'(STOP);
        default:        beat.header.dest = 3'(next_random());
      endcase
      beat.payload[255:0] = {next_random(), next_random(), next_random(), next_random()};
      beat.payload[287:256] = codec::check_field(beat.payload[255:0]);
    endfunction

    function void step(input longint unsigned now, input logic link_up,
                       input logic req_credit_in, input logic snp_valid_in, input logic [95:0] snp_data_in,
                       input logic rsp_credit_in, input logic wdat_credit_in, input logic rdat_valid_in,
                       input logic [15:0] rdat_header_in, input logic [287:0] rdat_data_in);
      beat_t beat;
      cycle = now;

      if (link_up !== 1'b1) begin
        if (link_up === 1'b0) begin
          if (snp_valid_in === 1'b1 || rdat_valid_in === 1'b1) begin
            report_error("home: tile delivers a message while agent_link_up is low");
          end
          if (req_credit_in === 1'b1 || wdat_credit_in === 1'b1 || rsp_credit_in === 1'b1) begin
            report_error("home: tile grants a credit while agent_link_up is low");
          end
        end
        if (link_seen) forget_everything();
        link_seen = 1'b0;
        req_valid = 1'b0;
        rsp_valid = 1'b0;
        wdat_valid = 1'b0;
        snp_credit = 1'b0;
        rdat_credit = 1'b0;
        agent_busy[STOP] = 1'b0;
        return;
      end
      if (!link_seen) begin
        snoop_granted = 1;
        read_granted = 1;
      end
      link_seen = 1'b1;

      // credits from the tile
      if (req_credit_in === 1'b1) begin
        request_credits++;
        if (request_credits > RQ_DEPTH) begin
          report_error($sformatf("home: the tile granted request credit %0d, more than %0d", request_credits, RQ_DEPTH));
        end
      end
      if (wdat_credit_in === 1'b1) begin
        write_credits++;
        if (write_credits > BEAT_DEPTH) begin
          report_error($sformatf("home: the tile granted write-data credit %0d, more than %0d", write_credits, BEAT_DEPTH));
        end
      end
      if (rsp_credit_in === 1'b1) begin
        response_credits++;
        if (response_credits > RSP_DEPTH) begin
          report_error($sformatf("home: the tile granted response credit %0d, more than %0d", response_credits, RSP_DEPTH));
        end
      end

      // messages from the tile
      if (snp_valid_in === 1'b1) take_snoop(request_message_t'(snp_data_in));
      if (rdat_valid_in === 1'b1) take_beat(beat_header_t'(rdat_header_in), rdat_data_in);

      answer_snoop();
      serve_reads();
      run_command();

      // request port
      req_valid = 1'b0;
      if (request_credits > 0 && request_queue.size() > 0) begin
        req_data = request_queue.pop_front();
        request_credits--;
        req_valid = 1'b1;
      end

      // response port
      rsp_valid = 1'b0;
      if (response_credits > 0 && response_queue.size() > 0) begin
        rsp_data = response_queue.pop_front();
        response_credits--;
        rsp_valid = 1'b1;
      end

      // write-data port, read data ahead of filler
      wdat_valid = 1'b0;
      if (write_credits > 0) begin
        if (beat_queue.size() > 0) begin
          beat = beat_queue.pop_front();
          wdat_valid = 1'b1;
        end
        else if (fill_mode[STOP] != FILL_NONE) begin
          fill_beat(beat);
          wdat_valid = 1'b1;
        end
      end
      if (wdat_valid) begin
        write_credits--;
        wdat_header = beat.header;
        wdat_data = beat.payload;
      end

      // credits granted to the tile
      snp_credit = 1'b0;
      if (snoop_granted + snoop_buffer.size() + held_tags.size() < snoop_credits[STOP]) begin
        snoop_granted++;
        snp_credit = 1'b1;
      end
      rdat_credit = 1'b0;
      if (read_granted < read_credits[STOP] &&
          (read_credit_interval[STOP] <= 1 || cycle % longint'(read_credit_interval[STOP]) == 0)) begin
        read_granted++;
        rdat_credit = 1'b1;
      end

      agent_busy[STOP] = service_line.size() > 0 || response_queue.size() > 0 || beat_queue.size() > 0 ||
                         snoop_buffer.size() > 0 || request_queue.size() > 0 || command_queue[STOP].size() > 0 ||
                         own_reads_open();
      agent_request_credits[STOP] = request_credits;
      agent_write_credits[STOP] = write_credits;
      agent_response_credits[STOP] = response_credits;
    endfunction

  endclass

endpackage
