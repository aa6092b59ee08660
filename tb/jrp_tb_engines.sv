// ============================================================================
// jrp_tb_engines.sv  Cipher engine cluster model and dispatch checks
// ============================================================================

`timescale 1ns/1ps

module jrp_tb_engines
  import jrp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic [127:0] dsp_data,
  input  logic [2:0]   dsp_engine,
  input  logic         dsp_last,
  output logic [7:0]   dsp_credit,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [23:0]  sts_data
);

  typedef struct {
    longint      due;
    logic [5:0]  tag;
    logic [17:0] status;
    bit          stray;
    bit          duplicate;
    bit          fixed;
  } status_t;

  status_t     statuses [$];
  longint      credits  [8][$];
  int          outstanding [8];
  bit          pulse_sent [8];
  bit          waiting  [64];
  longint      tag_free_cycle [64];
  int unsigned state;

  int          beat;
  int          message;
  logic [2:0]  engine;
  longint      header_accept;
  longint      ready_block_until;
  bit          held_valid;
  logic [127:0] held_data;
  logic [2:0]  held_engine;
  logic        held_last;
  longint      shown_cycle;
  longint      key_high_cycle;
  bit          holding_status;
  bit          status_driven;

  // A duplicate status word placed against the acceptance of beat 3, in the
  // cycle before it as a stray or in the cycle after it with the message's own
  // status. A word in the acceptance cycle itself is also a stray, which the
  // cycle-before case shows for the same entry state.
  typedef enum int {EDGE_NONE, EDGE_AFTER, EDGE_BEFORE} edge_t;

  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_HOLD   = 1;
  localparam int PHASE_SENT   = 2;
  localparam int PHASE_ACCEPT = 3;

  edge_t       edge_mode;
  int          edge_phase;
  bit          edge_send;
  bit          edge_stray;
  logic [23:0] edge_word;

  initial begin
    state = model_seed(23);
    dsp_ready  = 1'b0;
    dsp_credit = '0;
    sts_valid  = 1'b0;
    sts_data   = '0;
  end

  // ==========================================================================
  // Expected message
  // ==========================================================================

  function automatic logic [127:0] expected_beat(int index, int number);
    logic [247:0] entry;
    logic [255:0] key;
    logic [127:0] beat3;
    entry = message_words[index];
    key = '0;
    if (entry[221]) begin
      key[127:0]   = fill(entry[207:172], entry[215:208]);
      key[255:128] = fill(entry[207:172] + 36'd1, entry[215:208]);
    end
    beat3 = '0;
    if (entry[222]) begin
      beat3[119:0] = fill(entry[163:128], entry[171:164])[119:0];
    end
    beat3[121] = entry[220];
    case (number)
      0:       return entry[127:0];
      1:       return key[127:0];
      2:       return key[255:128];
      default: return beat3;
    endcase
  endfunction

  // ==========================================================================
  // State of the entry that a stray word meets
  // ==========================================================================

  function automatic int record_of(int index);
    return int'(message_words[index][263:248]);
  endfunction

  // The word is matched in the cycle after it is on the pins. Records at or
  // above the next message to allocate hold no entry yet, records below the
  // last allocated message hold theirs, and a few records past the one on the
  // completion pins may already be retired inside the block.
  function automatic int stray_state(logic [5:0] tag);
    int bound;
    int record;
    int code;
    if (!tag_offset_known) begin
      return STRAY_UNKNOWN;
    end
    bound = message_pointer < message_end ? record_of(message_pointer) : record_end;
    record = bound - 1 - (((bound - 1 + tag_offset - int'(tag)) % 64) + 64) % 64;
    if (record < record_first || record < record_pointer) begin
      return STRAY_FREE;
    end
    if (record < record_pointer + 4) begin
      return STRAY_UNKNOWN;
    end
    code = int'(record_words[record][23:16]);
    if (code == 0) begin
      return waiting[tag] ? STRAY_UNKNOWN : STRAY_DONE;
    end
    if (code == 4) begin
      return STRAY_ABORTED;
    end
    if (message_pointer > message_first && record < record_of(message_pointer - 1)) begin
      return STRAY_STOPPED;
    end
    return STRAY_UNKNOWN;
  endfunction

  // Tag of the newest stopped job that holds its entry, if any
  function automatic logic [5:0] stopped_tag(logic [5:0] other);
    if (!tag_offset_known || message_pointer == message_first) begin
      return other;
    end
    for (int record = record_of(message_pointer - 1) - 1; record >= record_pointer + 4;
         record--) begin
      if (record_words[record][23:16] != 8'd0 && record_words[record][23:16] != 8'd4) begin
        return 6'(record + tag_offset);
      end
    end
    return other;
  endfunction

  // ==========================================================================
  // Message beats, credits and status
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      statuses.delete();
      for (int e = 0; e < 8; e++) begin
        credits[e].delete();
        outstanding[e] = 0;
        spare_credits[e] = 0;
        pulse_sent[e] = 1'b0;
      end
      for (int t = 0; t < 64; t++) begin
        waiting[t] = 1'b0;
        tag_free_cycle[t] = 0;
      end
      beat = 0;
      held_valid = 1'b0;
      holding_status = 1'b0;
      edge_mode = EDGE_NONE;
      edge_phase = PHASE_IDLE;
      status_driven = 1'b0;
      engines_idle = 1'b1;
      ready_block_until = 0;
      dsp_ready <= 1'b0;

      // Out-of-reset engines may still drive their outputs; none may be taken
      if (reset_noise) begin
        dsp_credit <= 8'(random_next(state));
        sts_valid  <= state[3];
        sts_data   <= 24'(random_next(state));
      end else begin
        dsp_credit <= '0;
        sts_valid  <= 1'b0;
      end
    end else begin

      edge_send = 1'b0;

      // A beat once shown is held until taken
      if (held_valid) begin
        if (!dsp_valid || dsp_data != held_data || dsp_engine != held_engine
            || dsp_last != held_last) begin
          fail("dispatch beat changed or withdrawn before dsp_ready");
        end
      end
      if (dsp_valid && !held_valid) begin
        shown_cycle = core_cycle - 1;
      end
      held_valid  = dsp_valid && !dsp_ready;
      held_data   = dsp_data;
      held_engine = dsp_engine;
      held_last   = dsp_last;

      // Beat taken in the cycle that just ended
      if (dsp_valid && dsp_ready) begin
        logic [127:0] expected;
        if (trace) begin
          $display("%0d dsp engine %0d beat %0d %032x last %0d", core_cycle - 1, dsp_engine, beat,
                   dsp_data, dsp_last);
        end
        last_progress_cycle = core_cycle;
        if (beat == 0) begin
          message = message_pointer;
          if (message >= message_end) begin
            fail($sformatf("unexpected dispatch header %032x for engine %0d", dsp_data,
                           dsp_engine));
          end
          engine = dsp_engine;
          header_accept = core_cycle - 1;
          if (message < MAX_MESSAGES) begin
            header_cycle[message] = header_accept;
          end
          if (message < message_end && dsp_engine != message_words[message][218:216]) begin
            fail($sformatf("message %0d sent to engine %0d, expected %0d", message, dsp_engine,
                           message_words[message][218:216]));
          end
          if (outstanding[dsp_engine] >= credit_limit[dsp_engine]) begin
            fail($sformatf("header to engine %0d with %0d credits in use of %0d", dsp_engine,
                           outstanding[dsp_engine], credit_limit[dsp_engine]));
          end
          outstanding[dsp_engine]++;
          if (outstanding[dsp_engine] > credit_peak[dsp_engine]) begin
            credit_peak[dsp_engine] = outstanding[dsp_engine];
          end
          seen[C_DISPATCHED + int'(dsp_engine)]++;

          edge_mode = EDGE_NONE;
          if (edge_status_percent > 0 && message < message_end && message_words[message][219]
              && random_percent(state, edge_status_percent)) begin
            if (!message_words[message][220]) begin
              edge_mode = random_percent(state, 50) ? EDGE_AFTER : EDGE_BEFORE;
            end
          end
          edge_phase = edge_mode == EDGE_NONE ? PHASE_IDLE : PHASE_HOLD;
        end else if (dsp_engine != engine) begin
          fail($sformatf("message %0d beat %0d on engine %0d, header on %0d", message, beat,
                         dsp_engine, engine));
        end
        if (dsp_last != (beat == 3)) begin
          fail($sformatf("message %0d beat %0d with dsp_last %0d", message, beat, dsp_last));
        end

        if (beat == 2) begin
          key_high_cycle = core_cycle - 1;
        end

        // A beat 3 that waits for its table entry follows the entry's R beat
        // by exactly 3 cycles, straight from the arriving beat or a hold slot
        if (beat == 3 && check_forward && message < message_end && message_words[message][222]) begin
          logic [35:0] granule;
          longint      arrival;
          granule = message_words[message][163:128];
          if (!table_beat_cycle.exists(granule)) begin
            fail($sformatf("message %0d beat 3 on the pins before its table entry 0x%010x was read",
                           message, {granule, 4'h0}));
          end else begin
            arrival = table_beat_cycle[granule];
            if (arrival + 3 > key_high_cycle + 1 && shown_cycle != arrival + 3) begin
              fail($sformatf("message %0d beat 3 on the pins in cycle %0d, its entry's R beat in cycle %0d and beat 2 taken in cycle %0d; expected beat 3 in cycle %0d",
                             message, shown_cycle, arrival, key_high_cycle, arrival + 3));
            end
          end
        end

        if (message < message_end) begin
          expected = expected_beat(message, beat);
          if (beat == 3) begin
            logic [5:0] tag;
            tag = dsp_data[127:122];
            if (message_words[message][220]) begin
              expected[119:0] = dsp_data[119:0];
            end
            expected[127:122] = tag;
            if (int'(tag) >= WINDOW_DEPTH) begin
              fail($sformatf("message %0d window tag %0d", message, tag));
            end
            if (!message_words[message][220] && waiting[tag]) begin
              fail($sformatf("message %0d window tag %0d still waiting for its status", message,
                             tag));
            end
            if (!tag_offset_known) begin
              tag_offset = ((int'(tag) - record_of(message)) % 64 + 64) % 64;
              tag_offset_known = 1'b1;
            end else if (6'(record_of(message) + tag_offset) != tag) begin
              fail($sformatf("message %0d (record %0d) window tag %0d, expected %0d in ring order",
                             message, record_of(message) - record_first, tag,
                             6'(record_of(message) + tag_offset)));
            end
          end
          if (dsp_data != expected) begin
            fail($sformatf("message %0d beat %0d: got %032x, expected %032x", message, beat,
                           dsp_data, expected));
          end
        end

        // Last beat: schedule the credit and the status
        if (beat == 3) begin
          logic [5:0] tag;
          status_t    entry;
          int         delay;
          tag = dsp_data[127:122];
          delay = random_range(state, credit_delay_min, credit_delay_max);
          if ((slow_mask >> int'(engine)) & 1) begin
            delay = slow_credit_delay;
          end
          credits[engine].push_back(core_cycle + longint'(delay) - 1);

          entry.tag = tag;
          entry.stray = 1'b0;
          entry.duplicate = 1'b0;
          entry.fixed = 1'b0;
          entry.status = '0;
          if (message < message_end) begin
            entry.status = message_words[message][241:224];
            entry.duplicate = message_words[message][219];
          end
          if (message < message_end && message_words[message][220]) begin
            tag_free_cycle[tag] = core_cycle - 1;
            if (entry.duplicate) begin
              entry.stray = 1'b1;
              entry.due = core_cycle + longint'(stray_gap);
              statuses.push_back(entry);
            end
          end else if (edge_mode == EDGE_AFTER) begin
            // Completed by a word in the next cycle. A later word with another status is a stray.
            edge_send = 1'b1;
            edge_stray = 1'b0;
            edge_word = {entry.status, tag};
            tag_free_cycle[tag] = core_cycle;
            entry.stray = 1'b1;
            entry.duplicate = 1'b0;
            entry.status = entry.status ^ 18'h2AAAA;
            entry.due = core_cycle + longint'(stray_gap);
            statuses.push_back(entry);
          end else begin
            int count;
            if (edge_mode == EDGE_BEFORE) begin
              entry.duplicate = 1'b0;
            end
            waiting[tag] = 1'b1;
            count = 0;
            for (int t = 0; t < 64; t++) begin
              count += int'(waiting[t]);
            end
            if (count > waiting_peak) begin
              waiting_peak = count;
            end
            entry.due = header_accept + longint'(random_range(state, engine_latency_min,
                                                              engine_latency_max));
            if (entry.due < core_cycle) begin
              entry.due = core_cycle;
            end
            statuses.push_back(entry);
          end
          message_pointer++;
          beat = 0;
          edge_mode = EDGE_NONE;
          edge_phase = PHASE_IDLE;
        end else begin
          beat++;
        end
      end

      // Status taken in the cycle that just ended; noise from reset is dropped
      if (!status_driven) begin
        holding_status = 1'b0;
      end else if (sts_valid && sts_ready) begin
        if (trace) begin
          $display("%0d sts %06x", core_cycle - 1, sts_data);
        end
        holding_status = 1'b0;
      end else if (sts_valid) begin
        holding_status = 1'b1;
      end

      // Beat 3 held for an edge word: its tag is now known, and it stays on the pins
      if (edge_phase == PHASE_HOLD && beat == 3 && dsp_valid && dsp_last && !dsp_ready) begin
        logic [5:0]  tag;
        logic [17:0] status;
        tag = dsp_data[127:122];
        status = message_words[message_pointer][241:224];
        if (edge_mode == EDGE_AFTER) begin
          edge_phase = PHASE_ACCEPT;
        end else begin
          edge_send = 1'b1;
          edge_stray = 1'b1;
          edge_word = {status ^ 18'h15555, tag};
          edge_phase = PHASE_SENT;
          stray_class[stray_state(tag)]++;
          if (trace) begin
            $display("%0d stray tag %0d state %0d", core_cycle, tag, stray_state(tag));
          end
        end
      end else if (edge_phase == PHASE_SENT) begin
        edge_phase = PHASE_ACCEPT;
      end

      if (edge_send) begin
        sts_valid <= 1'b1;
        sts_data  <= edge_word;
        status_driven = 1'b1;
        if (edge_stray) begin
          seen[C_STRAY]++;
        end else begin
          tag_free_cycle[edge_word[5:0]] = core_cycle;
        end
      end

      // Next status word: the oldest real one that is due, else a stray whose
      // tag no waiting job holds. Dispatch is held off around a stray so that
      // no job can take that tag before the stray is matched.
      if (!edge_send && !holding_status) begin
        int pick;
        pick = -1;
        for (int i = 0; i < statuses.size(); i++) begin
          if (statuses[i].due <= core_cycle && !statuses[i].stray
              && (pick < 0 || statuses[i].due < statuses[pick].due)) begin
            pick = i;
          end
        end
        if (pick >= 0 && status_burst_period > 0
            && int'(core_cycle % longint'(status_burst_period)) >= status_burst_period / 2) begin
          pick = -1;
        end
        if (pick < 0 && edge_phase != PHASE_ACCEPT) begin
          for (int i = 0; i < statuses.size(); i++) begin
            if (pick < 0 && statuses[i].due <= core_cycle && statuses[i].stray) begin
              logic [5:0] other;
              other = 6'(random_next(state));
              if (state[9] && stray_coverage) begin
                other = stopped_tag(other);
              end
              if (state[8] && !statuses[i].fixed && !waiting[other]
                  && tag_free_cycle[other] <= core_cycle - 3) begin
                statuses[i].tag = other;
              end
              if (!waiting[statuses[i].tag] && tag_free_cycle[statuses[i].tag] <= core_cycle - 3) begin
                pick = i;
              end
            end
          end
        end
        if (pick >= 0) begin
          status_t entry;
          entry = statuses[pick];
          statuses.delete(pick);
          sts_valid <= 1'b1;
          sts_data  <= {entry.status, entry.tag};
          status_driven = 1'b1;
          if (entry.stray) begin
            seen[C_STRAY]++;
            stray_class[stray_state(entry.tag)]++;
            if (trace) begin
              $display("%0d stray tag %0d state %0d", core_cycle, entry.tag, stray_state(entry.tag));
            end
            ready_block_until = core_cycle + 3;
            if (entry.status == '0) begin
              sts_data <= {18'(random_next(state)), entry.tag};
            end
          end else begin
            waiting[entry.tag] = 1'b0;
            tag_free_cycle[entry.tag] = core_cycle;
            if (entry.duplicate) begin
              entry.stray = 1'b1;
              entry.due = core_cycle + longint'(stray_gap);
              statuses.push_back(entry);
            end
          end
        end else begin
          sts_valid <= 1'b0;
          sts_data  <= 24'(random_next(state));
        end
      end

      // Words for tags that held jobs before a core reset, each a stray now
      if (reset_stray_from >= 0) begin
        for (int t = reset_stray_from; t < WINDOW_DEPTH; t++) begin
          status_t entry;
          entry.tag = 6'(t);
          entry.status = 18'(random_next(state)) | 18'd1;
          entry.stray = 1'b1;
          entry.duplicate = 1'b0;
          entry.fixed = 1'b1;
          entry.due = core_cycle;
          statuses.push_back(entry);
        end
        reset_stray_from = -1;
      end

      // Credit pulses, one per engine and cycle. Spare pulses go when no
      // message's credit is due, and pulses set for a run of cycles go in them.
      for (int e = 0; e < 8; e++) begin
        int pick;
        bit spare;
        bit exact;

        // The block's counter stops at 15. The pulse that it samples at this
        // edge is lost when the count is 15 and no header of the engine is
        // taken at the same edge.
        if (pulse_sent[e] && credit_limit[e] - outstanding[e] > 15) begin
          credit_limit[e]--;
          if (trace) begin
            $display("%0d credit pulse of engine %0d dropped at 15", core_cycle, e);
          end
        end

        exact = core_cycle >= spare_pulse_first[e] && core_cycle <= spare_pulse_last[e];
        pick = -1;
        for (int i = 0; i < credits[e].size(); i++) begin
          if (pick < 0 && !exact && credits[e][i] <= core_cycle) begin
            pick = i;
          end
        end
        spare = exact || (pick < 0 && spare_credits[e] > 0);
        dsp_credit[e] <= pick >= 0 || spare;
        pulse_sent[e] = pick >= 0 || spare;
        if ((pick >= 0 || spare) && trace) begin
          $display("%0d credit %0d%s", core_cycle, e, spare ? " spare" : "");
        end
        if (pick >= 0) begin
          credits[e].delete(pick);
          outstanding[e]--;
        end
        if (spare) begin
          if (!exact) begin
            spare_credits[e]--;
          end
          credit_limit[e]++;
        end
      end

      // Ready pattern
      begin
        bit ready;
        ready = random_percent(state, dsp_ready_percent);
        if (dsp_low_period > 0 && int'(core_cycle % longint'(dsp_low_period)) < dsp_low_length) begin
          ready = 1'b0;
        end
        if (core_cycle <= ready_block_until) begin
          ready = 1'b0;
        end
        if (core_cycle < freeze_until) begin
          ready = 1'b0;
        end
        if ((edge_phase == PHASE_HOLD && beat == 3) || edge_phase == PHASE_SENT) begin
          ready = 1'b0;
        end
        if (edge_phase == PHASE_ACCEPT) begin
          ready = 1'b1;
        end
        dsp_ready <= ready;
      end

      engines_idle = statuses.size() == 0 && beat == 0 && !holding_status;
      for (int e = 0; e < 8; e++) begin
        if (credits[e].size() > 0 || spare_credits[e] > 0) begin
          engines_idle = 1'b0;
        end
      end
    end
  end

endmodule
