// ============================================================================
// reference_model_pkg.sv : reference model of requests, snoops and beats
// ============================================================================

package reference_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import ring_tb_pkg::*;

  class reference_model;

    longint unsigned cycle;

    // Requests
    read_record      open_reads      [STOPS][$];
    writeback_record open_writebacks [STOPS][$];
    read_record      answer_owner    [STOPS][$];
    logic [4:0]      answer_tag      [STOPS][$];
    bit              last_cr_writeback [longint unsigned];
    int              writeback_crs     [longint unsigned];
    longint unsigned home_snoops;
    longint unsigned last_cr_home_order;
    request_message_t last_cr_home_request;

    // Beats sent and not yet delivered, by header and payload
    int              expected_beats  [longint unsigned];
    longint unsigned expected_since  [longint unsigned];
    logic [15:0]     expected_header [longint unsigned];
    int              beats_in_flight;

    // Injection order, to date each beat's departure from the credit returns
    longint unsigned injection_keys      [STOPS][$];
    int              write_credit_pulses [STOPS];
    longint unsigned departure           [longint unsigned];
    longint unsigned ring_time_min       [STOPS*STOPS];
    longint unsigned ring_time_max       [STOPS*STOPS];

    // Measurement window
    bit              window_open;
    longint unsigned window_start;
    longint unsigned window_cycles;
    longint unsigned hop_beats      [STOPS];
    longint unsigned window_requests[STOPS];
    longint unsigned window_combined;
    longint unsigned window_copies  [STOPS];
    longint unsigned window_home_answer_cycles;
    longint unsigned window_home_answers;
    longint unsigned window_home_cr_cycles;
    longint unsigned window_home_crs;

    // Write-data spacing under saturation, judged once the table switch
    // is dated
    bit              gap_check;
    int              gap_limit        [STOPS];
    longint unsigned last_write_cycle [STOPS];
    longint unsigned gap_peak         [STOPS];
    longint unsigned lapse_gap_peak   [STOPS];
    int              gap_stop         [$];
    longint unsigned gap_start        [$];
    longint unsigned gap_end          [$];

    // Insertion of isolated requests. With the snoop ring empty, a request
    // leaves the request queue in the first slot that the table lets its stop
    // use, and the credit that the tile then returns dates that slot.
    bit              insert_probe;
    longint unsigned probe_sent    [STOPS][$];
    longint unsigned probe_request [STOPS][$];
    longint unsigned probe_latency [STOPS][$];
    longint unsigned probe_snoop   [$];
    int              home_crs;

    // Latency, as the monitors define it
    int unsigned     latency_min   [STOPS];
    int unsigned     latency_max   [STOPS];
    int unsigned     latency_sum   [STOPS];
    int unsigned     latency_count [STOPS];
    int unsigned     latency_over  [STOPS];
    int unsigned     latency_limit [STOPS];
    int unsigned     latency_last  [STOPS];

    // Totals
    int              reads_completed;
    int              writebacks_completed;
    int              reads_behind_writeback;
    int              reads_after_writeback;
    int              snoop_copies;
    bit              flushed;

    function new();
      beats_in_flight = 0;
      window_open = 1'b0;
      window_cycles = 0;
      gap_check = 1'b0;
      home_snoops = 0;
      last_cr_home_order = 0;
      reads_completed = 0;
      writebacks_completed = 0;
      reads_behind_writeback = 0;
      reads_after_writeback = 0;
      snoop_copies = 0;
      flushed = 1'b0;
      insert_probe = 1'b0;
      home_crs = 0;
      for (int stop = 0; stop < STOPS; stop++) begin
        write_credit_pulses[stop] = 0;
        last_write_cycle[stop] = 0;
        gap_limit[stop] = 1000;
        gap_peak[stop] = 0;
        lapse_gap_peak[stop] = 0;
        latency_limit[stop] = 200;
        clear_latency(stop);
      end
      clear_ring_times();
    endfunction

    // ========================================================================
    // Controls for the test sequence
    // ========================================================================

    function void clear_latency(input int stop);
      latency_min[stop] = 32'hFFFF;
      latency_max[stop] = 0;
      latency_sum[stop] = 0;
      latency_count[stop] = 0;
      latency_over[stop] = 0;
      latency_last[stop] = 0;
    endfunction

    function void open_window();
      window_open = 1'b1;
      window_start = cycle;
      window_combined = 0;
      window_home_answer_cycles = 0;
      window_home_answers = 0;
      window_home_cr_cycles = 0;
      window_home_crs = 0;
      for (int stop = 0; stop < STOPS; stop++) begin
        hop_beats[stop] = 0;
        window_requests[stop] = 0;
        window_copies[stop] = 0;
      end
    endfunction

    function void close_window();
      window_open = 1'b0;
      window_cycles = cycle - window_start;
    endfunction

    function void start_gap_check();
      gap_check = 1'b1;
      gap_stop.delete();
      gap_start.delete();
      gap_end.delete();
      for (int stop = 0; stop < STOPS; stop++) begin
        last_write_cycle[stop] = 0;
        gap_peak[stop] = 0;
        lapse_gap_peak[stop] = 0;
      end
    endfunction

    // The guarantee that an owned slot reaches its owner usable lapses for
    // the revolution after a table switch, and the owner then waits at most
    // one revolution more. A gap that overlaps the lapse window may
    // therefore exceed the table's own bound by the allowance, F_DAT cycles,
    // and no other gap may exceed it at all.
    function void judge_gaps(input longint unsigned lapse_start, input longint unsigned lapse_end,
                             input int allowance);
      int              stop;
      longint unsigned gap;
      longint unsigned limit;
      bit              in_lapse;
      gap_check = 1'b0;
      for (int other = 0; other < STOPS; other++) begin
        if (last_write_cycle[other] != 0) begin
          gap_stop.push_back(other);
          gap_start.push_back(last_write_cycle[other]);
          gap_end.push_back(cycle);
        end
      end
      foreach (gap_stop[index]) begin
        stop = gap_stop[index];
        gap = gap_end[index] - gap_start[index];
        in_lapse = gap_end[index] >= lapse_start && gap_start[index] <= lapse_end;
        limit = longint'(gap_limit[stop]) + (in_lapse ? longint'(allowance) : 0);
        if (in_lapse && gap > lapse_gap_peak[stop]) lapse_gap_peak[stop] = gap;
        if (!in_lapse && gap > gap_peak[stop]) gap_peak[stop] = gap;
        if (gap > limit) begin
          report_error($sformatf("stop %0d waited %0d cycles between write-data transfers (cycles %0d to %0d), %s the lapse after the table switch (cycles %0d to %0d); the tables allow at most %0d",
                                 stop, gap, gap_start[index], gap_end[index], in_lapse ? "within" : "outside",
                                 lapse_start, lapse_end, limit));
        end
      end
      gap_stop.delete();
      gap_start.delete();
      gap_end.delete();
    endfunction

    function void start_insert_probe();
      insert_probe = 1'b1;
      for (int stop = 0; stop < STOPS; stop++) begin
        probe_sent[stop].delete();
        probe_request[stop].delete();
        probe_latency[stop].delete();
      end
      probe_snoop.delete();
    endfunction

    // Cycles from a frame to the next frame that a request of the stop may
    // use: its own, the OP's, and those of stops that the request reaches
    // only after the OP has ejected it
    static function int snoop_wait(input int rotation, input int stop, input int frame);
      int owner;
      for (int ahead = 0; ahead < F_SNP; ahead++) begin
        owner = reservation_table::snoop_owner(rotation, (frame + ahead) % F_SNP);
        if (owner <= stop || owner == 8) return ahead;
      end
      return F_SNP;
    endfunction

    // The frame index at the decision stage advances by one each cycle, so
    // for some phase every latency is one constant plus the wait for the
    // next usable frame. No phase fits when a stop takes a slot that the
    // table does not give it, or passes one that it gives.
    function void judge_insert_probe(input int rotation, input int least_samples);
      int              count;
      int              fitted;
      longint unsigned offset;
      bit              fits;
      insert_probe = 1'b0;
      for (int stop = 0; stop < HOME_STOP; stop++) begin
        count = probe_latency[stop].size();
        if (count < least_samples) begin
          report_error($sformatf("stop %0d: %0d isolated requests were dated by their credit, the test needs %0d",
                                 stop, count, least_samples));
          continue;
        end
        fitted = -1;
        for (int phase = 0; phase < F_SNP && fitted < 0; phase++) begin
          fits = 1'b1;
          offset = probe_latency[stop][0] - longint'(snoop_wait(rotation, stop, int'((probe_request[stop][0] + phase) % F_SNP)));
          for (int index = 1; index < count && fits; index++) begin
            if (probe_latency[stop][index] - longint'(snoop_wait(rotation, stop, int'((probe_request[stop][index] + phase) % F_SNP))) != offset) begin
              fits = 1'b0;
            end
          end
          if (fits) fitted = phase;
        end
        if (fitted < 0) begin
          report_error($sformatf("stop %0d: the insertion times of %0d isolated requests fit no frame phase of snoop-ring table %0d",
                                 stop, count, rotation));
          for (int index = 0; index < count; index++) begin
            $display("  request at cycle %0d (%0d mod %0d) left the request queue %0d cycles later, by its credit",
                     probe_request[stop][index], probe_request[stop][index] % F_SNP, F_SNP, probe_latency[stop][index]);
          end
        end
        else begin
          $display("insertion: stop %0d, %0d isolated requests fit snoop-ring table %0d at frame phase %0d with %0d cycles of pipeline",
                   stop, count, rotation, fitted, offset);
        end
      end
    endfunction

    // Cycles from a frame to the next frame that the OP owns
    static function int op_wait(input int rotation, input int frame);
      for (int ahead = 0; ahead < F_SNP; ahead++) begin
        if (reservation_table::snoop_owner(rotation, (frame + ahead) % F_SNP) == 8) return ahead;
      end
      return F_SNP;
    endfunction

    // Reads of stop 7 may use any empty slot, so each leaves at once and its
    // request credit dates the frame of its REQ. The OP ejects the REQ and
    // issues the SNP a fixed pipeline later into the next slot that it owns,
    // and the SNP reaches stop 0 a fixed time after. For some phase every
    // delay from the credit to the SNP at stop 0 is therefore one constant
    // plus the wait for an OP slot, and a slot that the OP passes or takes
    // against its table fits no phase.
    function void judge_op_probe(input int rotation, input int least_samples);
      int              count;
      int              fitted;
      longint unsigned offset;
      longint unsigned inserted;
      bit              fits;
      count = probe_snoop.size();
      if (probe_latency[HOME_STOP].size() < count) count = probe_latency[HOME_STOP].size();
      if (count < least_samples) begin
        report_error($sformatf("OP issue: %0d isolated reads of stop 7 were dated at both ends, the test needs %0d", count, least_samples));
        return;
      end
      fitted = -1;
      for (int phase = 0; phase < F_SNP && fitted < 0; phase++) begin
        fits = 1'b1;
        for (int index = 0; index < count && fits; index++) begin
          longint unsigned delay;
          inserted = probe_request[HOME_STOP][index] + probe_latency[HOME_STOP][index];
          delay = probe_snoop[index] - inserted - longint'(op_wait(rotation, int'((inserted + phase) % F_SNP)));
          if (index == 0) offset = delay;
          else if (delay != offset) fits = 1'b0;
        end
        if (fits) fitted = phase;
      end
      if (fitted < 0) begin
        report_error($sformatf("OP issue: the SNPs of %0d isolated reads of stop 7 fit no frame phase of snoop-ring table %0d",
                               count, rotation));
        for (int index = 0; index < count; index++) begin
          inserted = probe_request[HOME_STOP][index] + probe_latency[HOME_STOP][index];
          $display("  REQ dated at cycle %0d (%0d mod %0d), SNP at stop 0 %0d cycles later",
                   inserted, inserted % F_SNP, F_SNP, probe_snoop[index] - inserted);
        end
      end
      else begin
        $display("OP issue: %0d isolated reads of stop 7 fit snoop-ring table %0d at frame phase %0d with %0d cycles of pipeline",
                 count, rotation, fitted, offset);
      end
    endfunction

    function void clear_ring_times();
      for (int pair = 0; pair < STOPS*STOPS; pair++) begin
        ring_time_min[pair] = 64'hFFFF_FFFF;
        ring_time_max[pair] = 0;
      end
    endfunction

    // Extra revolutions of the slowest beat over the fastest on the same path
    function int revolutions_peak();
      longint unsigned peak;
      peak = 0;
      for (int pair = 0; pair < STOPS*STOPS; pair++) begin
        if (ring_time_max[pair] > ring_time_min[pair] && ring_time_max[pair] - ring_time_min[pair] > peak) begin
          peak = ring_time_max[pair] - ring_time_min[pair];
        end
      end
      return int'((peak + F_DAT - 1) / F_DAT);
    endfunction

    function longint unsigned ring_time_peak();
      longint unsigned peak;
      peak = 0;
      for (int pair = 0; pair < STOPS*STOPS; pair++) begin
        if (ring_time_max[pair] > peak) peak = ring_time_max[pair];
      end
      return peak;
    endfunction

    function bit idle();
      if (beats_in_flight != 0) return 1'b0;
      for (int stop = 0; stop < STOPS; stop++) begin
        if (open_reads[stop].size() != 0) return 1'b0;
        if (open_writebacks[stop].size() != 0) return 1'b0;
        if (answer_owner[stop].size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void report_outstanding();
      longint unsigned key;
      int              shown;
      for (int stop = 0; stop < STOPS; stop++) begin
        for (int index = 0; index < open_reads[stop].size(); index++) begin
          read_record record;
          record = open_reads[stop][index];
          $display("  open read of stop %0d since cycle %0d: %s, CR %0d, beats %0d, COMP_ACK %0d, copies %p, answers %p",
                   stop, record.start_cycle, codec::request_text(record.request), record.combined, record.beats,
                   record.acknowledged, record.copies, record.answers);
        end
        for (int index = 0; index < open_writebacks[stop].size(); index++) begin
          $display("  open writeback of stop %0d since cycle %0d: %s", stop,
                   open_writebacks[stop][index].start_cycle, codec::request_text(open_writebacks[stop][index].request));
        end
        if (answer_owner[stop].size() != 0) begin
          $display("  stop %0d: %0d snoops delivered and not answered", stop, answer_owner[stop].size());
        end
      end
      shown = 0;
      if (expected_beats.first(key)) begin
        do begin
          if (expected_beats[key] > 0 && shown < 16) begin
            $display("  beat not delivered since cycle %0d: dest %0d source %0d txn %0d beat %0d kind %0d",
                     expected_since[key], expected_header[key][15:13], expected_header[key][12:10],
                     expected_header[key][9:6], expected_header[key][5:4], expected_header[key][3:0]);
            shown++;
          end
        end while (expected_beats.next(key));
      end
      $display("  beats in flight: %0d", beats_in_flight);
    endfunction

    // ========================================================================
    // Ring-domain reset: everything in flight is lost
    // ========================================================================

    function void flush();
      longint unsigned line;
      for (int stop = 0; stop < STOPS; stop++) begin
        open_reads[stop].delete();
        open_writebacks[stop].delete();
        answer_owner[stop].delete();
        answer_tag[stop].delete();
        injection_keys[stop].delete();
        last_write_cycle[stop] = 0;
        write_credit_pulses[stop] = 0;
        last_write_cycle[stop] = 0;
        clear_latency(stop);
        latency_limit[stop] = 200;
        for (int txn = 0; txn < 16; txn++) begin
          writeback_txn_busy[stop][txn] = 1'b0;
        end
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        probe_sent[stop].delete();
      end
      expected_beats.delete();
      expected_since.delete();
      expected_header.delete();
      departure.delete();
      last_cr_writeback.delete();
      writeback_crs.delete();
      home_snoops = 0;
      last_cr_home_order = 0;
      gap_stop.delete();
      gap_start.delete();
      gap_end.delete();
      beats_in_flight = 0;
      holder_state.delete();
      writeback_pending.delete();
      truth_version.delete();
      if (memory_version.first(line)) begin
        do begin
          truth_version[line] = memory_version[line];
        end while (memory_version.next(line));
      end
    endfunction

    // ========================================================================
    // Requests, snoops and combined responses
    // ========================================================================

    function read_record find_read(input int requester, input request_message_t message);
      for (int index = 0; index < open_reads[requester].size(); index++) begin
        read_record record;
        record = open_reads[requester][index];
        if (!record.combined && record.request.txn == message.txn && record.request.opcode == message.opcode &&
            record.request.address == message.address && record.request.reserved == message.reserved) begin
          return record;
        end
      end
      return null;
    endfunction

    function void close_read(input read_record record);
      for (int index = 0; index < open_reads[record.stop].size(); index++) begin
        if (open_reads[record.stop][index] == record) begin
          open_reads[record.stop].delete(index);
          reads_completed++;
          return;
        end
      end
    endfunction

    function void take_request(input int stop, input request_message_t message);
      read_record      record;
      writeback_record writeback;
      message.source = 3'(stop);
      trace(longint'(message.address[47:6]), $sformatf("request at stop %0d cycle %0d: %s", stop, cycle, codec::request_text(message)));
      if (message.opcode == OPCODE_WB) begin
        writeback = new;
        writeback.request = message;
        writeback.stop = stop;
        writeback.start_cycle = cycle;
        writeback.combined = 1'b0;
        open_writebacks[stop].push_back(writeback);
      end
      else begin
        record = new;
        record.request = message;
        record.stop = stop;
        record.line = longint'(message.address[47:6]);
        record.start_cycle = cycle;
        record.combined = 1'b0;
        record.beats = 0;
        record.acknowledged = 1'b0;
        record.home_order = 0;
        record.writebacks_before = writeback_crs.exists(record.line) ? writeback_crs[record.line] : 0;

        // writebacks of the line that the stop sent before this read
        for (int index = 0; index < open_writebacks[stop].size(); index++) begin
          if (open_writebacks[stop][index].request.address[47:6] == message.address[47:6]) begin
            record.own_writebacks.push_back(open_writebacks[stop][index]);
          end
        end
        if (record.own_writebacks.size() != 0) reads_after_writeback++;
        for (int other = 0; other < STOPS; other++) begin
          record.copies[other] = 0;
          record.answers[other] = 0;
          record.last_answer[other] = 4'd0;
          record.last_tag[other] = 5'd0;
          record.last_stamp[other] = 16'd0;
        end
        open_reads[stop].push_back(record);
      end
      if (window_open) window_requests[stop]++;
    endfunction

    function void take_combined_response(input request_message_t message);
      read_record      record;
      writeback_record writeback;
      int              requester;
      bit              shared;
      bit              forwarded;
      int              issues_allowed;
      int              previous;
      longint unsigned line;
      requester = int'(message.source);
      line = longint'(message.address[47:6]);
      if (window_open) window_combined++;

      // writeback
      if (message.opcode == OPCODE_WB) begin
        for (int index = 0; index < open_writebacks[requester].size(); index++) begin
          writeback = open_writebacks[requester][index];
          if (writeback.request.txn == message.txn && writeback.request.address == message.address &&
              writeback.request.reserved == message.reserved) begin
            if (message.result != 4'b1000) begin
              report_error($sformatf("CR of a writeback has result %b, expected 1000 (%s)", message.result, codec::request_text(message)));
            end
            writeback.combined = 1'b1;
            open_writebacks[requester].delete(index);
            writebacks_completed++;
            last_cr_writeback[line] = 1'b1;
            if (writeback_crs.exists(line)) writeback_crs[line] = writeback_crs[line] + 1;
            else writeback_crs[line] = 1;
            return;
          end
        end
        report_error($sformatf("CR at stop 7 for a writeback that was never requested or already combined (%s)",
                               codec::request_text(message)));
        return;
      end

      // read
      record = find_read(requester, message);
      if (record == null) begin
        report_error($sformatf("CR at stop 7 for a read that was never requested or already combined (%s)",
                               codec::request_text(message)));
        return;
      end
      // A read sent while its stop's writeback of the line is open leaves
      // the stop after that writeback, so the OP orders it behind it.
      foreach (record.own_writebacks[index]) begin
        if (!record.own_writebacks[index].combined) begin
          report_error($sformatf("CR of a read of stop %0d reaches stop 7 ahead of the CR of the stop's own earlier writeback of the line (%s)",
                                 requester, codec::request_text(message)));
        end
      end

      // In each pass of the snoop the stops that take a copy are either all
      // of them or those ahead of the first stop that marks it for retry, so
      // the copies never grow along the ring.
      previous = -1;
      for (int stop = 0; stop < STOPS; stop++) begin
        if (stop != requester) begin
          if (previous >= 0 && record.copies[stop] > record.copies[previous]) begin
            report_error($sformatf("stop %0d received %0d copies of the SNP of one read, stop %0d before it only %0d, so a copy passed a retry mark (%s)",
                                   stop, record.copies[stop], previous, record.copies[previous], codec::request_text(message)));
          end
          previous = stop;
        end
      end

      shared = 1'b0;
      forwarded = 1'b0;
      for (int stop = 0; stop < STOPS; stop++) begin
        if (stop != requester) begin
          if (record.copies[stop] == 0) begin
            report_error($sformatf("CR sent before stop %0d received the SNP (%s)", stop, codec::request_text(message)));
          end
          else if (record.answers[stop] != record.copies[stop]) begin
            report_error($sformatf("CR sent before stop %0d answered the SNP (%s)", stop, codec::request_text(message)));
          end
          else if (record.last_tag[stop] != message.tag || record.last_stamp[stop] != message.timestamp) begin
            report_error($sformatf("CR tag %0d stamp %0d differ from the SNP delivered at stop %0d (tag %0d stamp %0d) (%s)",
                                   message.tag, message.timestamp, stop, record.last_tag[stop],
                                   record.last_stamp[stop], codec::request_text(message)));
          end
          if (record.last_answer[stop] == RESPONSE_SHARED) shared = 1'b1;
          if (record.last_answer[stop] == RESPONSE_FWD) forwarded = 1'b1;
        end
      end
      // Snoops complete in issue order, so the CRs of reads reach stop 7 in
      // the order in which stop 7 received their last SNPs.
      if (record.copies[HOME_STOP] != 0) begin
        if (record.home_order <= last_cr_home_order) begin
          report_error($sformatf("CR reaches stop 7 out of issue order: stop 7 received its SNP as number %0d (%s), and the SNP of the CR before it as number %0d (%s)",
                                 record.home_order, codec::request_text(message), last_cr_home_order,
                                 codec::request_text(last_cr_home_request)));
        end
        last_cr_home_order = record.home_order;
        last_cr_home_request = message;
      end

      // One issue, two counted reissues, and one more issue for each
      // writeback of the line ordered meanwhile, which either reissues the
      // read without counting or releases it from the parked state
      issues_allowed = 3 + (writeback_crs.exists(line) ? writeback_crs[line] : 0) - record.writebacks_before;
      for (int stop = 0; stop < STOPS; stop++) begin
        if (record.copies[stop] > issues_allowed) begin
          report_error($sformatf("stop %0d received the SNP of one read %0d times, with %0d writebacks of its line ordered meanwhile; at most %0d issues are allowed (%s)",
                                 stop, record.copies[stop], issues_allowed - 3, issues_allowed, codec::request_text(message)));
        end
      end

      if (message.result[RESULT_SHARED] != shared || message.result[RESULT_FORWARDED] != forwarded) begin
        report_error($sformatf("CR result %b, but the answers give SHARED %0d FWD %0d (%s)",
                               message.result, shared, forwarded, codec::request_text(message)));
      end
      if (message.result[RESULT_BEHIND_WB]) begin
        reads_behind_writeback++;
        if (!last_cr_writeback.exists(line) || !last_cr_writeback[line]) begin
          report_error($sformatf("CR marks a read as issued behind a writeback of its line, but the line's previous CR was not a writeback (%s)",
                                 codec::request_text(message)));
        end
      end
      if (window_open && record.copies[HOME_STOP] != 0) begin
        window_home_cr_cycles += cycle - record.home_snoop_cycle;
        window_home_crs++;
      end
      last_cr_writeback[line] = 1'b0;
      record.combined = 1'b1;
      if (record.acknowledged) close_read(record);
    endfunction

    function void take_snoop(input int stop, input request_message_t message);
      read_record record;
      trace(longint'(message.address[47:6]), $sformatf("snoop port of stop %0d cycle %0d: %s", stop, cycle, codec::request_text(message)));
      if (message.result[RESULT_CR]) begin
        if (stop != HOME_STOP) begin
          report_error($sformatf("CR delivered at stop %0d (%s)", stop, codec::request_text(message)));
          return;
        end
        home_crs++;
        take_combined_response(message);
        return;
      end
      snoop_copies++;
      if (window_open) window_copies[stop]++;
      if (insert_probe && stop == 0 && int'(message.source) == HOME_STOP) probe_snoop.push_back(cycle);
      if (message.result != 4'd0) begin
        report_error($sformatf("SNP at stop %0d with result %b (%s)", stop, message.result, codec::request_text(message)));
      end
      if (int'(message.source) == stop) begin
        report_error($sformatf("SNP delivered at its requester's own stop %0d (%s)", stop, codec::request_text(message)));
      end
      if (message.opcode == OPCODE_WB) begin
        report_error($sformatf("SNP of a writeback copied at stop %0d (%s)", stop, codec::request_text(message)));
        return;
      end
      record = find_read(int'(message.source), message);
      if (record == null) begin
        report_error($sformatf("SNP at stop %0d matches no open request (%s)", stop, codec::request_text(message)));
        return;
      end

      // The OP reissues only once every answer of the last pass is in, and
      // answers carry the tag alone, so an answer still due here would be
      // counted for the new pass.
      if (record.copies[stop] > record.answers[stop]) begin
        report_error($sformatf("SNP of one read delivered again at stop %0d while %0d of its %0d earlier copies there are unanswered, so it was reissued before its last pass was complete (%s)",
                               stop, record.copies[stop] - record.answers[stop], record.copies[stop], codec::request_text(message)));
      end
      record.copies[stop]++;
      if (stop == HOME_STOP) begin
        home_snoops++;
        record.home_order = home_snoops;
        record.home_snoop_cycle = cycle;
      end
      record.last_tag[stop] = message.tag;
      record.last_stamp[stop] = message.timestamp;
      if (exactly_one_copy && record.copies[stop] > 1) begin
        report_error($sformatf("SNP delivered %0d times at stop %0d although nothing can retry it (%s)",
                               record.copies[stop], stop, codec::request_text(message)));
      end
      answer_owner[stop].push_back(record);
      answer_tag[stop].push_back(message.tag);
    endfunction

    function void take_response(input int stop, input response_message_t response);
      read_record record;
      logic [4:0] tag;
      if (response.code == RESPONSE_COMP_ACK) begin
        for (int index = 0; index < open_reads[stop].size(); index++) begin
          record = open_reads[stop][index];
          if (record.request.txn == response.tag[3:0] && record.beats == 2 && !record.acknowledged) begin
            record.acknowledged = 1'b1;
            if (record.combined) close_read(record);
            return;
          end
        end
        report_error($sformatf("stop %0d sent COMP_ACK for txn %0d with no read data received", stop, response.tag));
        return;
      end
      if (answer_owner[stop].size() == 0) begin
        report_error($sformatf("stop %0d answered a snoop that was never delivered", stop));
        return;
      end
      record = answer_owner[stop].pop_front();
      tag = answer_tag[stop].pop_front();
      if (tag != response.tag) begin
        report_error($sformatf("stop %0d answered tag %0d for the SNP of tag %0d", stop, response.tag, tag));
      end
      record.answers[stop]++;
      record.last_answer[stop] = response.code;
      if (window_open && stop == HOME_STOP) begin
        window_home_answer_cycles += cycle - record.home_snoop_cycle;
        window_home_answers++;
      end
      trace(record.line, $sformatf("stop %0d answers %0d to tag %0d at cycle %0d", stop, response.code, response.tag, cycle));
    endfunction

    // ========================================================================
    // Data beats
    // ========================================================================

    function void take_write_beat(input int stop, input beat_header_t header, input logic [287:0] payload);
      longint unsigned key;
      header.source = 3'(stop);
      key = codec::beat_key(header, payload);
      if (expected_beats.exists(key)) begin
        expected_beats[key] = expected_beats[key] + 1;
      end
      else begin
        expected_beats[key] = 1;
      end
      expected_since[key] = cycle;
      expected_header[key] = header;
      beats_in_flight++;
      injection_keys[stop].push_back(key);

      // spacing of transfers while every stop is saturated
      if (gap_check && last_write_cycle[stop] != 0) begin
        gap_stop.push_back(stop);
        gap_start.push_back(last_write_cycle[stop]);
        gap_end.push_back(cycle);
      end
      last_write_cycle[stop] = cycle;
    endfunction

    // The tile grants BEAT_DEPTH credits at link-up and returns one for each
    // beat that leaves the injection buffer, oldest first.
    function void take_write_credit(input int stop);
      write_credit_pulses[stop]++;
      if (write_credit_pulses[stop] > BEAT_DEPTH && injection_keys[stop].size() > 0) begin
        departure[injection_keys[stop].pop_front()] = cycle;
      end
    endfunction

    function void take_read_beat(input int stop, input beat_header_t header, input logic [287:0] payload);
      longint unsigned key;
      longint unsigned ring_time;
      int              source;
      int              distance;
      int              pair;
      read_record      record;
      key = codec::beat_key(header, payload);
      if (header.dest != 3'(stop)) begin
        report_error($sformatf("beat for stop %0d delivered at stop %0d", header.dest, stop));
      end
      if (!expected_beats.exists(key) || expected_beats[key] == 0) begin
        report_error($sformatf("beat at stop %0d was not sent, was delivered before, or was changed: source %0d txn %0d beat %0d kind %0d",
                               stop, header.source, header.txn, header.beat, header.kind));
        return;
      end
      expected_beats[key] = expected_beats[key] - 1;
      if (expected_beats[key] == 0) begin
        expected_beats.delete(key);
        expected_since.delete(key);
        expected_header.delete(key);
      end
      beats_in_flight--;
      source = int'(header.source);
      if (header.txn != FILL_TXN || header.kind != KIND_WRITEBACK) begin
        trace(codec::payload_line(payload), $sformatf("beat delivered at stop %0d cycle %0d: source %0d txn %0d beat %0d kind %0d version %0d",
                                                      stop, cycle, source, header.txn, header.beat, header.kind, codec::payload_version(payload)));
      end

      // time on the ring
      if (departure.exists(key)) begin
        ring_time = cycle - departure[key];
        departure.delete(key);
        pair = source * STOPS + stop;
        if (ring_time < ring_time_min[pair]) ring_time_min[pair] = ring_time;
        if (ring_time > ring_time_max[pair]) ring_time_max[pair] = ring_time;
      end

      // hops crossed: a beat for its own stop makes one whole revolution
      if (window_open) begin
        distance = (stop - source + STOPS) % STOPS;
        if (distance == 0) distance = STOPS;
        for (int hop = 0; hop < distance; hop++) begin
          hop_beats[(source + hop) % STOPS]++;
        end
      end

      // read latency ends with the second beat
      if (header.kind == KIND_READ || header.kind == KIND_FORWARD) begin
        for (int index = 0; index < open_reads[stop].size(); index++) begin
          record = open_reads[stop][index];
          if (record.request.txn == header.txn && record.beats < 2) begin
            record.beats++;
            if (record.beats == 2) take_latency(stop, int'(cycle - record.start_cycle));
            break;
          end
        end
      end
    endfunction

    // a latency over 0xFFFF counts as 0xFFFF in every figure
    function void take_latency(input int stop, input int measured);
      int latency;
      latency_last[stop] = measured;
      latency = (measured > 32'hFFFF) ? 32'hFFFF : measured;
      if (latency < latency_min[stop]) latency_min[stop] = latency;
      if (latency > latency_max[stop]) latency_max[stop] = latency;
      latency_sum[stop] = latency_sum[stop] + latency;
      if (latency_count[stop] < 32'hFFFF) latency_count[stop]++;
      if (latency > latency_limit[stop] && latency_over[stop] < 32'hFFFF) latency_over[stop]++;
    endfunction

    // ========================================================================
    // Monitors and throughput
    // ========================================================================

    // Expected monitor registers, queued as register steps
    function void plan_monitor_checks();
      for (int stop = 0; stop < STOPS; stop++) plan_monitor_check(stop);
    endfunction

    function void plan_monitor_check(input int stop);
      register_plan::add_read(monitor_address(stop, MON_MIN), latency_min[stop], 32'h0000_FFFF, $sformatf("MON_MIN of stop %0d", stop));
      register_plan::add_read(monitor_address(stop, MON_MAX), latency_max[stop], 32'h0000_FFFF, $sformatf("MON_MAX of stop %0d", stop));
      register_plan::add_read(monitor_address(stop, MON_SUM), latency_sum[stop], 32'hFFFF_FFFF, $sformatf("MON_SUM of stop %0d", stop));
      register_plan::add_read(monitor_address(stop, MON_COUNT), latency_count[stop], 32'h0000_FFFF, $sformatf("MON_COUNT of stop %0d", stop));
      register_plan::add_read(monitor_address(stop, MON_OVER), latency_over[stop], 32'h0000_FFFF, $sformatf("MON_OVER of stop %0d", stop));
    endfunction

    // Each beat delivered in the window is counted on every data-ring hop of
    // its path, from its source stop (written by the tile) to its destination,
    // a whole revolution for a beat to its own stop. The window is dated by
    // the delivery at the read-data port, which follows the last hop by a
    // fixed pipeline, so the count of a hop that carries a beat every cycle
    // equals the window length. Beats that circle after a bypass are not
    // counted, so the figure is payload delivered, never more than carried.
    function real report_hops(input string label, input real period_ns);
      real least;
      real rate;
      real gbps;
      least = 1.0e9;
      for (int hop = 0; hop < STOPS; hop++) begin
        rate = real'(hop_beats[hop]) / real'(window_cycles);
        gbps = rate * real'(BEAT_BYTES) / period_ns;
        $display("data ring, %s: hop from stop %0d to stop %0d carried %0d beats in %0d cycles, %.3f per cycle, %.2f GB/s",
                 label, hop, (hop + 1) % STOPS, hop_beats[hop], window_cycles, rate, gbps);
        if (gbps < least) least = gbps;
      end
      return least;
    endfunction

    // Snoop-ring load from the ports: a REQ crosses the hops from its stop to
    // the OP, each combined request stands for at least one SNP around the
    // whole ring, and its CR crosses the hops from the OP to stop 7. Retried
    // SNPs are not seen at the ports, so the rates are lower bounds, and
    // exact in a window in which nothing is retried. Returns the use of the
    // busiest hop.
    function real report_snoop_rates();
      longint unsigned requests;
      longint unsigned messages;
      real             busiest;
      busiest = 0.0;
      for (int hop = 0; hop <= STOPS; hop++) begin
        requests = 0;
        if (hop < STOPS) begin
          for (int stop = 0; stop <= hop; stop++) begin
            requests += window_requests[stop];
          end
        end
        messages = requests + window_combined;
        if (hop == STOPS || hop < HOME_STOP) messages += window_combined;
        $display("snoop ring: hop from %s to %s carried at least %0d messages in %0d cycles, %.3f per cycle",
                 hop == STOPS ? "OP" : $sformatf("stop %0d", hop),
                 hop == HOME_STOP ? "OP" : (hop == STOPS ? "stop 0" : $sformatf("stop %0d", hop + 1)),
                 messages, window_cycles, real'(messages) / real'(window_cycles));
        if (real'(messages) / real'(window_cycles) > busiest) busiest = real'(messages) / real'(window_cycles);
      end
      return busiest;
    endfunction

    // One SNP for each request combined in the window, exact when nothing
    // is retried
    function real snoop_issue_rate();
      return real'(window_combined) / real'(window_cycles);
    endfunction

    // Every SNP holds two snoop-queue credits of stop 7 at the OP, one until
    // the home agent answers the SNP and one until its CR is delivered.
    // Both are taken at issue, 3 * 7 + 1 cycles before the SNP can reach
    // stop 7, and return through the spine after the event, so the times
    // seen at the snoop port of stop 7 give the least hold time and the
    // greatest issue rate that the credits allow.
    function real report_home_credits();
      real answer;
      real combined;
      real hold;
      if (window_home_answers == 0 || window_home_crs == 0) return 0.0;
      answer = real'(window_home_answer_cycles) / real'(window_home_answers);
      combined = real'(window_home_cr_cycles) / real'(window_home_crs);
      hold = 2.0 * real'(3 * HOME_STOP + 1) + answer + combined;
      $display("snoop ring: stop 7 answered an SNP %.1f cycles and received its CR %.1f cycles after the SNP, so its two credits were held at least %.1f cycles, for at most %.4f SNPs per cycle",
               answer, combined, hold, real'(SQ_DEPTH) / hold);
      return real'(SQ_DEPTH) / hold;
    endfunction

    // ========================================================================
    // Cycle
    // ========================================================================

    // Each stop is taken in turn. Within one cycle no message at one stop
    // depends on a message at another.
    function void step(input longint unsigned now, input logic [7:0] link_up,
                       input logic [7:0] req_valid, input logic [767:0] req_data, input logic [7:0] req_credit,
                       input logic [7:0] snp_valid, input logic [767:0] snp_data,
                       input logic [7:0] rsp_valid, input logic [127:0] rsp_data,
                       input logic [7:0] wdat_valid, input logic [127:0] wdat_header,
                       input logic [2303:0] wdat_data, input logic [7:0] wdat_credit,
                       input logic [7:0] rdat_valid, input logic [127:0] rdat_header,
                       input logic [2303:0] rdat_data);
      cycle = now;
      if (link_up === 8'h00) begin
        if (!flushed) flush();
        flushed = 1'b1;
      end
      else begin
        flushed = 1'b0;
      end
      for (int stop = 0; stop < STOPS; stop++) begin
        if (link_up[stop] === 1'b1) begin
          if (insert_probe && req_credit[stop] === 1'b1 && probe_sent[stop].size() > 0) begin
            probe_request[stop].push_back(probe_sent[stop][0]);
            probe_latency[stop].push_back(cycle - probe_sent[stop].pop_front());
          end
          if (insert_probe && req_valid[stop] === 1'b1) probe_sent[stop].push_back(cycle);
          if (req_valid[stop] === 1'b1) take_request(stop, request_message_t'(req_data[stop*96 +: 96]));
          if (snp_valid[stop] === 1'b1) take_snoop(stop, request_message_t'(snp_data[stop*96 +: 96]));
          if (rsp_valid[stop] === 1'b1) take_response(stop, response_message_t'(rsp_data[stop*16 +: 16]));
          if (wdat_valid[stop] === 1'b1) take_write_beat(stop, beat_header_t'(wdat_header[stop*16 +: 16]), wdat_data[stop*288 +: 288]);
          if (wdat_credit[stop] === 1'b1) take_write_credit(stop);
          if (rdat_valid[stop] === 1'b1) take_read_beat(stop, beat_header_t'(rdat_header[stop*16 +: 16]), rdat_data[stop*288 +: 288]);
        end
      end
    endfunction

  endclass

endpackage
