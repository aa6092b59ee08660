// ============================================================================
// jrp_interp.sv  Command word interpreter
// ============================================================================

module jrp_interp
  import jrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Shared-descriptor line from the cache
  output logic         line_ready,
  input  logic         line_valid,
  input  logic [1:0]   line_beat,
  input  logic [127:0] line_data,
  input  jrp_job_t     line_job,

  // Key request
  output logic         key_req_valid,
  input  logic         key_req_ready,
  output logic [5:0]   key_req_slot,
  output logic [39:5]  key_req_address,

  // Command to dispatch
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output jrp_cmd_t     cmd
);

  // Only the opcode, the key slot and bits [39:0] of a command word are kept
  typedef struct packed {
    logic [3:0]  opcode;
    logic [5:0]  slot;
    logic [39:0] field;
  } word_t;

  typedef struct packed {
    logic finish;
    logic key;
    logic table_fetch;
    logic operation;
    logic store;
    logic jump;
  } decode_t;

  typedef struct packed {
    decode_t kind;
    logic    fault;
    logic    sequential;
    logic    malformed;
    logic    done;
    logic    ends;
    logic    stall;
  } step_t;

  function automatic word_t pack_word(input logic [63:0] data);
    word_t word;
    word.opcode = data[63:60];
    word.slot   = data[53:48];
    word.field  = data[39:0];
    return word;
  endfunction

  function automatic decode_t decode(input logic [3:0] opcode);
    decode_t kind;
    kind.finish      = (opcode == OPCODE_END);
    kind.key         = (opcode == OPCODE_KEY_LOAD);
    kind.table_fetch = (opcode == OPCODE_TABLE_FETCH);
    kind.operation   = (opcode == OPCODE_OPERATION);
    kind.store       = (opcode == OPCODE_STORE);
    kind.jump        = (opcode == OPCODE_JUMP);
    return kind;
  endfunction

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  // A job's beat 0 goes to fill_q, which then turns to the other buffer, so
  // beats 1 to 3 go to the buffer that fill_q no longer points at.
  logic            fill_q;
  logic            exec_q;
  logic [1:0]      occupied_q;
  logic [1:0][3:0] present_q;
  logic [1:0][3:0] present_next;

  jrp_job_t        buffer_job [2];
  word_t           buffer_even [2][4];
  word_t           buffer_odd [2][4];

  logic            fill_free;
  logic            line_take;
  logic            beat_start;
  logic            beat_target;
  word_t           line_even;
  word_t           line_odd;

  // The cache reads a line ahead and holds its beat 0 until a buffer is free
  assign fill_free   = line_ready;
  assign line_take   = line_valid && ((line_beat != 2'd0) || fill_free);
  assign beat_start  = line_take && (line_beat == 2'd0);
  assign beat_target = beat_start ? fill_q : !fill_q;
  assign line_even   = pack_word(line_data[63:0]);
  assign line_odd    = pack_word(line_data[127:64]);

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic     job_clk;
    jrp_job_t job_stored;

    jrp_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (beat_start && (fill_q == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_stored <= line_job;
    end

    assign buffer_job[b] = job_stored;

    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic  beat_clk;
      word_t even_stored;
      word_t odd_stored;

      jrp_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (line_take && (beat_target == 1'(b)) && (line_beat == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        even_stored <= line_even;
        odd_stored  <= line_odd;
      end

      assign buffer_even[b][k] = even_stored;
      assign buffer_odd[b][k]  = odd_stored;
    end
  end

  // ==========================================================================
  // Word fetch
  // ==========================================================================

  // The executed pair is word pc and the word after it, which is the target
  // when word pc is a JUMP and pc + 1 otherwise. The even port reads the first
  // even word at or after pc and the odd port the first odd word, and either
  // takes the beat arriving in this cycle in place of the buffer.
  logic [2:0] pc_q;
  logic [4:0] steps_q;
  logic [2:0] even_beat;
  logic [1:0] odd_beat;
  logic       arriving;
  logic       current_stored;
  logic [3:0] current_present;
  logic       job_present;
  jrp_job_t   current_job;

  word_t      even_word;
  word_t      odd_word;
  word_t      target_word;
  logic       even_available;
  logic       odd_available;
  logic       target_available;
  logic [2:0] target;

  assign even_beat       = 3'((4'(pc_q) + 4'd1) >> 1);
  assign odd_beat        = pc_q[2:1];
  assign arriving        = line_valid && ((line_beat == 2'd0) ? (fill_free && (fill_q == exec_q))
                                                            : (fill_q != exec_q));
  assign current_stored  = occupied_q[exec_q];
  assign current_present = present_q[exec_q];
  assign job_present     = current_stored || (beat_start && (fill_q == exec_q));
  assign current_job     = current_stored ? buffer_job[exec_q] : line_job;

  always_comb begin
    even_word = buffer_even[exec_q][even_beat[1:0]];
    if (arriving && (line_beat == even_beat[1:0])) begin
      even_word = line_even;
    end

    odd_word = buffer_odd[exec_q][odd_beat];
    if (arriving && (line_beat == odd_beat)) begin
      odd_word = line_odd;
    end
  end

  // A JUMP's target pairs with it only once stored, so its port reads the
  // buffer alone
  assign target_word = target[0] ? buffer_odd[exec_q][target[2:1]] : buffer_even[exec_q][target[2:1]];

  assign even_available = !even_beat[2]
                       && ((arriving && (line_beat == even_beat[1:0]))
                        || (current_stored && current_present[even_beat[1:0]]));
  assign odd_available  = (arriving && (line_beat == odd_beat))
                       || (current_stored && current_present[odd_beat]);

  // A JUMP pairs with its target when the JUMP arrived two cycles before and
  // the target at least one. The target's opcode and value are found a cycle
  // ahead for every stored word of a buffer, from the buffer as it will
  // stand, so that the pair's control sees them as early as those of word
  // pc + 1. The target's index is taken from the stored word alone, which
  // keeps the line's bits off the selects.
  typedef struct packed {
    logic       last;
    logic [3:0] opcode;
    logic [2:0] value;
  } target_t;

  target_t    target_held [2][8];
  logic [7:0] target_ready [2];
  target_t    target_info;
  logic [1:0] stored_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        stored_q[b] <= line_take && (beat_target == 1'(b));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_target
    logic       landing_any;
    logic       target_clk;
    logic [3:0] next_opcode [8];
    logic [2:0] next_value [8];

    assign landing_any = line_take && (beat_target == 1'(b));

    jrp_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (landing_any || stored_q[b]),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    for (genvar i = 0; i < 8; i++) begin : g_word
      logic  landing;
      word_t word;

      assign landing = landing_any && (line_beat == 2'(i / 2));
      if (i % 2 == 0) begin : g_even
        assign word = landing ? line_even : buffer_even[b][i / 2];
      end else begin : g_odd
        assign word = landing ? line_odd : buffer_odd[b][i / 2];
      end
      assign next_opcode[i] = word.opcode;
      assign next_value[i]  = word.field[2:0];
    end

    for (genvar i = 0; i < 8; i++) begin : g_position
      logic [2:0] index;
      logic       present;
      target_t    held;

      if (i % 2 == 0) begin : g_even
        assign index = buffer_even[b][i / 2].field[2:0];
      end else begin : g_odd
        assign index = buffer_odd[b][i / 2].field[2:0];
      end

      always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
          present <= 1'b0;
        end else begin
          present <= !g_word[i].landing && present_next[b][i / 2] && present_next[b][index[2:1]];
        end
      end

      always_ff @(posedge target_clk) begin
        held.last   <= (index == 3'd7);
        held.opcode <= next_opcode[index];
        held.value  <= next_value[index];
      end

      assign target_held[b][i]  = held;
      assign target_ready[b][i] = present;
    end
  end

  assign target_info      = target_held[exec_q][pc_q];
  assign target_available = current_stored && target_ready[exec_q][pc_q];

  // ==========================================================================
  // Execution of two words
  // ==========================================================================

  // A word that ends the job waits while the previous command is still held.
  // Other words go ahead, which lets a job run while the previous command
  // waits for dispatch.
  logic        has_key_q;
  logic        has_operation_q;
  logic        has_table_q;

  logic        job_failed;

  logic [3:0]  first_opcode;
  logic [2:0]  first_value;
  logic        first_available;
  decode_t     first;
  logic        first_limit;
  logic        first_fault;
  logic        first_sequential;
  logic        first_malformed;
  logic        first_done;
  logic        first_continue;
  logic        first_ends;
  logic        first_stall;
  logic        key_busy;
  logic        cmd_busy;
  logic        first_go;
  logic        first_exec;

  word_t       first_word;
  word_t       next_word;
  word_t       second_word;
  logic [2:0]  second_value;
  logic        second_available;
  decode_t     second;
  logic        second_limit;
  logic        second_fault;
  logic        second_malformed;
  logic        second_done;
  logic        second_stall;
  logic        second_go;
  logic        second_exec;

  logic        job_end;
  logic [2:0]  end_error;
  logic        handoff;

  assign job_failed = (current_job.error != ERROR_NONE);
  assign handoff    = cmd_valid && cmd_ready;
  // A job ends only while the command register is free or its command
  // leaves in this cycle, so that the register is loaded again as it empties
  assign cmd_busy   = cmd_valid && !cmd_ready;

  // First word (pc)
  assign first_word      = pc_q[0] ? odd_word : even_word;
  assign first_opcode    = first_word.opcode;
  assign first_value     = first_word.field[2:0];
  assign first_available = pc_q[0] ? odd_available : even_available;
  assign target          = first_value;
  assign first           = decode(first_opcode);
  assign first_limit     = (steps_q == 5'(STEP_LIMIT));

  assign first_fault = !(first.finish || first.key || first.table_fetch
                      || first.operation || first.store || first.jump)
                    || (first.table_fetch && ({1'b0, first_value} >= current_job.table_count))
                    || (first.key && has_key_q)
                    || (first.finish && !has_operation_q);

  assign first_sequential = first.key || first.table_fetch || first.operation || first.store;
  assign first_malformed  = !first_limit && (first_fault || (first_sequential && (pc_q == 3'd7)));
  assign first_done       = !first_limit && !first_fault && first.finish;
  assign first_continue   = !first_limit && !first_fault && (first.jump || (first_sequential && (pc_q != 3'd7)));
  assign first_ends       = first_limit || first_malformed || first_done;
  // A KEY_LOAD waits only while the request register holds a request that
  // the key store does not take in this cycle, so that the next job's
  // KEY_LOAD loads the register in the cycle in which the last request leaves.
  assign key_busy         = key_req_valid && !key_req_ready;
  assign first_stall      = (first.key && !has_key_q && key_busy && !first_limit)
                         || (first_ends && cmd_busy);
  assign first_go         = job_present && !job_failed && first_available && !first_stall;
  assign first_exec       = first_go && !first_limit && !first_fault;

  // Second word. It is judged both as word pc + 1 and as the target of a
  // JUMP, and the first word's opcode then picks one, because the target is
  // known only once word pc is read.
  function automatic step_t judge_second(input logic [3:0] opcode, input logic [2:0] value,
                                         input logic last, input logic has_key, input logic has_operation);
    step_t step;
    step.kind       = decode(opcode);
    step.fault      = !(step.kind.finish || step.kind.key || step.kind.table_fetch
                        || step.kind.operation || step.kind.store || step.kind.jump)
                   || (step.kind.table_fetch && ({1'b0, value} >= current_job.table_count))
                   || (step.kind.key && has_key)
                   || (step.kind.finish && !has_operation);
    step.sequential = step.kind.key || step.kind.table_fetch || step.kind.operation || step.kind.store;
    step.malformed  = !second_limit && (step.fault || (step.sequential && last));
    step.done       = !second_limit && !step.fault && step.kind.finish;
    step.ends       = second_limit || step.malformed || step.done;
    step.stall      = (step.kind.key && !has_key && key_busy && !second_limit)
                   || (step.ends && cmd_busy);
    return step;
  endfunction

  step_t next_step;
  step_t target_step;
  step_t second_step;
  logic  next_available;

  assign second_limit   = (steps_q == 5'(STEP_LIMIT - 1));
  assign next_word      = pc_q[0] ? even_word : odd_word;
  assign next_available = pc_q[0] ? even_available : odd_available;
  assign next_step      = judge_second(next_word.opcode, next_word.field[2:0], pc_q == 3'd6,
                                       has_key_q || first.key, has_operation_q || first.operation);
  assign target_step    = judge_second(target_info.opcode, target_info.value, target_info.last,
                                       has_key_q, has_operation_q);

  assign second_word      = first.jump ? target_word : next_word;
  assign second_step      = first.jump ? target_step : next_step;
  assign second_available = first.jump ? target_available : next_available;
  assign second_value     = first.jump ? target_info.value : next_word.field[2:0];
  assign second           = second_step.kind;
  assign second_fault     = second_step.fault;
  assign second_stall     = second_step.stall;
  assign second_malformed = second_step.malformed;
  assign second_done      = second_step.done;
  assign second_go        = first_go && first_continue && second_available && !second_stall;
  assign second_exec      = second_go && !second_limit && !second_fault;

  // Job end and its error, first error in execution order
  always_comb begin
    job_end   = 1'b0;
    end_error = ERROR_NONE;
    if (job_present && job_failed) begin
      job_end   = !cmd_busy;
      end_error = current_job.error;
    end else if (first_go && first_limit) begin
      job_end   = 1'b1;
      end_error = ERROR_STEP_LIMIT;
    end else if (first_go && first_malformed) begin
      job_end   = 1'b1;
      end_error = ERROR_MALFORMED;
    end else if (first_go && first_done) begin
      job_end   = 1'b1;
    end else if (second_go && second_limit) begin
      job_end   = 1'b1;
      end_error = ERROR_STEP_LIMIT;
    end else if (second_go && second_malformed) begin
      job_end   = 1'b1;
      end_error = ERROR_MALFORMED;
    end else if (second_go && second_done) begin
      job_end   = 1'b1;
    end
  end

  // ==========================================================================
  // Field capture
  // ==========================================================================

  // A field is taken from the later of the two words that carry it
  logic  key_issue;
  logic  operation_load;
  logic  store_load;
  logic  table_load;
  word_t key_word;
  word_t operation_word;
  word_t store_word;
  word_t table_word;

  assign key_issue      = (first_exec && first.key) || (second_exec && second.key);
  assign operation_load = (first_exec && first.operation) || (second_exec && second.operation);
  assign store_load     = (first_exec && first.store) || (second_exec && second.store);
  assign table_load     = (first_exec && first.table_fetch) || (second_exec && second.table_fetch);

  assign key_word       = (second_exec && second.key) ? second_word : first_word;
  assign operation_word = (second_exec && second.operation) ? second_word : first_word;
  assign store_word     = (second_exec && second.store) ? second_word : first_word;
  assign table_word     = (second_exec && second.table_fetch) ? second_word : first_word;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  logic [1:0]      occupied_next;
  logic            fill_next;

  always_comb begin
    occupied_next = occupied_q;
    fill_next     = fill_q;
    if (beat_start) begin
      occupied_next[fill_q] = 1'b1;
      fill_next             = !fill_q;
    end
    if (job_end) begin
      occupied_next[exec_q] = 1'b0;
    end

    // Beat 0 restarts the buffer's record of arrived beats
    for (int b = 0; b < 2; b++) begin
      present_next[b] = present_q[b];
      if (beat_start && (fill_q == 1'(b))) begin
        present_next[b] = 4'b0001;
      end else if (line_take && (beat_target == 1'(b))) begin
        present_next[b] = present_q[b] | (4'b0001 << line_beat);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q     <= 1'b0;
      exec_q     <= 1'b0;
      occupied_q <= 2'b00;
      present_q  <= '0;
      line_ready <= 1'b0;
    end else begin
      fill_q     <= fill_next;
      occupied_q <= occupied_next;
      present_q  <= present_next;
      line_ready <= !occupied_next[fill_next];

      if (job_end) begin
        exec_q <= !exec_q;
      end
    end
  end

  // Program counter, step count and job flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_q            <= 3'd0;
      steps_q         <= 5'd0;
      has_key_q       <= 1'b0;
      has_operation_q <= 1'b0;
      has_table_q     <= 1'b0;
    end else if (job_end) begin
      pc_q            <= 3'd0;
      steps_q         <= 5'd0;
      has_key_q       <= 1'b0;
      has_operation_q <= 1'b0;
      has_table_q     <= 1'b0;
    end else if (first_go) begin
      if (second_go && second.jump) begin
        pc_q <= second_value;
      end else if (second_go) begin
        pc_q <= (first.jump ? first_value : pc_q + 3'd1) + 3'd1;
      end else if (first.jump) begin
        pc_q <= first_value;
      end else begin
        pc_q <= pc_q + 3'd1;
      end
      steps_q <= steps_q + (second_go ? 5'd2 : 5'd1);
      if (key_issue) begin
        has_key_q <= 1'b1;
      end
      if (operation_load) begin
        has_operation_q <= 1'b1;
      end
      if (table_load) begin
        has_table_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Key request register
  // ==========================================================================

  logic key_clk;

  jrp_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_issue),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_req_slot    <= key_word.slot;
    key_req_address <= key_word.field[39:5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_req_valid <= 1'b0;
    end else if (key_issue) begin
      key_req_valid <= 1'b1;
    end else if (key_req_ready) begin
      key_req_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Job fields
  // ==========================================================================

  // The store address goes back to zero at the end of every job, since a job
  // without STORE sends zero.
  logic        operation_clk;
  logic        store_clk;
  logic [31:0] operation_q;
  logic [39:0] store_address_q;
  logic [2:0]  table_index_q;
  logic [31:0] operation_next;
  logic [39:0] store_address_next;
  logic [2:0]  table_index_next;

  assign operation_next     = operation_load ? operation_word.field[31:0] : operation_q;
  assign store_address_next = store_load ? store_word.field : store_address_q;
  assign table_index_next   = table_load ? table_word.field[2:0] : table_index_q;

  jrp_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (operation_load),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  jrp_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_load || job_end),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation_q <= operation_word.field[31:0];
  end

  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_address_q <= 40'd0;
    end else if (job_end) begin
      store_address_q <= 40'd0;
    end else begin
      store_address_q <= store_word.field;
    end
  end

  always_ff @(posedge clk) begin
    if (table_load) begin
      table_index_q <= table_word.field[2:0];
    end
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic     cmd_clk;
  jrp_cmd_t cmd_next;

  always_comb begin
    cmd_next.job           = current_job;
    cmd_next.job.error     = end_error;
    cmd_next.operation     = operation_next;
    cmd_next.store_address = store_address_next;
    cmd_next.has_key       = has_key_q || key_issue;
    cmd_next.has_table     = has_table_q || table_load;
    cmd_next.table_index   = table_index_next;
  end

  jrp_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (job_end),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd <= cmd_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (job_end) begin
      cmd_valid <= 1'b1;
    end else if (handoff) begin
      cmd_valid <= 1'b0;
    end
  end

endmodule
