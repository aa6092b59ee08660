// ============================================================================
// jrp_tb_pkg.sv  Testbench vectors, shared state and helpers
// ============================================================================

`timescale 1ns/1ps

package jrp_tb_pkg;

  // ==========================================================================
  // Vector sizes and layouts
  // ==========================================================================

  localparam int HEADER_WORDS  = 48;
  localparam int MAX_SEGMENTS  = 128;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_RUNS      = 8192;
  localparam int MAX_LINES     = 8192;
  localparam int MAX_MESSAGES  = 8192;
  localparam int MAX_RECORDS   = 8192;
  localparam int MAX_READS     = 8192;
  localparam int MAX_FILLS     = 4096;
  localparam int COUNTER_WORDS = 12;
  localparam int WINDOW_DEPTH  = 64;

  // Segment header fields
  localparam int F_DESC_FIRST         = 0;
  localparam int F_DESC_COUNT         = 1;
  localparam int F_MSG_FIRST          = 2;
  localparam int F_MSG_COUNT          = 3;
  localparam int F_REC_FIRST          = 4;
  localparam int F_REC_COUNT          = 5;
  localparam int F_MEM_FIRST          = 6;
  localparam int F_MEM_COUNT          = 7;
  localparam int F_TAR_FIRST          = 8;
  localparam int F_TAR_COUNT          = 9;
  localparam int F_ENABLE             = 10;
  localparam int F_CREDITS            = 11;
  localparam int F_BASE_LO            = 12;
  localparam int F_BASE_HI            = 13;
  localparam int F_LOG2               = 14;
  localparam int F_FLAGS              = 15;
  localparam int F_INT_LO             = 16;
  localparam int F_INT_HI             = 17;
  localparam int F_MEM_LAT_MIN        = 18;
  localparam int F_MEM_LAT_MAX        = 19;
  localparam int F_ENG_LAT_MIN        = 20;
  localparam int F_ENG_LAT_MAX        = 21;
  localparam int F_CREDIT_DELAY_MIN   = 22;
  localparam int F_CREDIT_DELAY_MAX   = 23;
  localparam int F_DSP_READY_PCT      = 24;
  localparam int F_CPL_READY_PCT      = 25;
  localparam int F_AR_READY_PCT       = 26;
  localparam int F_R_GAP_PCT          = 27;
  localparam int F_SLOW_MASK          = 28;
  localparam int F_SLOW_CREDIT_DELAY  = 29;
  localparam int F_DSP_LOW_PERIOD     = 30;
  localparam int F_DSP_LOW_LENGTH     = 31;
  localparam int F_CPL_LOW_PERIOD     = 32;
  localparam int F_CPL_LOW_LENGTH     = 33;
  localparam int F_MEASURE_FIRST      = 34;
  localparam int F_MEASURE_LAST       = 35;
  localparam int F_FIGURE             = 36;
  localparam int F_STRAY_GAP          = 37;
  localparam int F_STATUS_BURST       = 38;
  localparam int F_FILL_FIRST         = 39;
  localparam int F_FILL_COUNT         = 40;
  localparam int F_TABLE_LAT_MIN      = 41;
  localparam int F_TABLE_LAT_MAX      = 42;
  localparam int F_FREEZE             = 43;
  localparam int F_EDGE_STATUS        = 44;
  localparam int F_KEY_FILL_FIRST     = 45;
  localparam int F_KEY_FILL_COUNT     = 46;
  localparam int F_ACCESS             = 47;

  // Segment flags
  localparam int FLAG_INVALIDATE        = 1 << 0;
  localparam int FLAG_AFTER_RESET       = 1 << 1;
  localparam int FLAG_SKIP_SETUP        = 1 << 2;
  localparam int FLAG_SKIP_CREDIT_WRITE = 1 << 3;
  localparam int FLAG_CHECK_CREDIT_PEAK = 1 << 4;
  localparam int FLAG_MID_INVALIDATE    = 1 << 5;
  localparam int FLAG_COUNTER_READS     = 1 << 6;
  localparam int FLAG_DURING_ACCESS     = 1 << 10;
  localparam int FLAG_NOISE             = 1 << 11;
  localparam int FLAG_OFFSET_LOOP       = 1 << 12;
  localparam int FLAG_CHECK_FILLS       = 1 << 13;
  localparam int FLAG_FREEZE_BASE       = 1 << 14;
  localparam int FLAG_FREEZE_MORE       = 1 << 15;
  localparam int FLAG_STRAY_COVERAGE    = 1 << 16;
  localparam int FLAG_CHECK_FORWARD     = 1 << 17;
  localparam int FLAG_CHECK_ROW_REUSE   = 1 << 18;
  localparam int FLAG_FROZEN_INVALIDATE = 1 << 19;
  localparam int FLAG_CHECK_KEY_FILLS   = 1 << 20;
  localparam int FLAG_RESET_STRAYS      = 1 << 21;
  localparam int FLAG_CREDIT_WRAP       = 1 << 22;
  localparam int FLAG_ENABLE_HELD       = 1 << 23;
  localparam int FLAG_RELEASE_ACCESS    = 1 << 24;
  localparam int FLAG_CREDIT_HEADER     = 1 << 25;
  localparam int FLAG_CREDIT_LOAD       = 1 << 26;

  // Register access of a segment: [31] present, [30] write, [25:16] address, [15:0] data
  localparam int ACCESS_PRESENT = 1 << 31;
  localparam int ACCESS_WRITE   = 1 << 30;

  // Outcome of an access near the core reset's release
  localparam int OUTCOME_EITHER = 0;
  localparam int OUTCOME_ERROR  = 1;
  localparam int OUTCOME_DONE   = 2;

  localparam int INTERRUPT_NONE = 0;
  localparam int INTERRUPT_CORE = 1;
  localparam int INTERRUPT_CFG  = 2;
  localparam int INTERRUPT_BOTH = 3;

  localparam int FIGURE_CYCLES_PER_JOB = 1;
  localparam int FIGURE_HIT_LATENCY    = 2;
  localparam int FIGURE_LONG_READ_RATE = 4;

  // Memory kinds
  localparam logic [1:0] KIND_LINE  = 2'd0;
  localparam logic [1:0] KIND_KEY   = 2'd1;
  localparam logic [1:0] KIND_TABLE = 2'd2;

  // Counter order in the expected counter file
  localparam int C_ACCEPTED   = 0;
  localparam int C_RETIRED    = 1;
  localparam int C_ERRORS     = 2;
  localparam int C_STRAY      = 3;
  localparam int C_DISPATCHED = 4;

  // Entry state seen by a stray status word
  localparam int STRAY_FREE    = 0;
  localparam int STRAY_DONE    = 1;
  localparam int STRAY_ABORTED = 2;
  localparam int STRAY_STOPPED = 3;
  localparam int STRAY_UNKNOWN = 4;

  // Register offsets
  localparam logic [9:0] R_ID           = 10'h000;
  localparam logic [9:0] R_CONTROL      = 10'h004;
  localparam logic [9:0] R_RING_BASE_LO = 10'h008;
  localparam logic [9:0] R_RING_BASE_HI = 10'h00C;
  localparam logic [9:0] R_RING_LOG2    = 10'h010;
  localparam logic [9:0] R_ENABLE       = 10'h014;
  localparam logic [9:0] R_CREDIT       = 10'h020;
  localparam logic [9:0] R_DISPATCHED   = 10'h040;
  localparam logic [9:0] R_ACCEPTED     = 10'h060;
  localparam logic [9:0] R_RETIRED      = 10'h064;
  localparam logic [9:0] R_ERRORS       = 10'h068;
  localparam logic [9:0] R_STRAY        = 10'h06C;
  localparam logic [31:0] ID_VALUE      = 32'h4A52_5001;

  // ==========================================================================
  // Loaded vectors
  // ==========================================================================

  logic [31:0]  segment_words [(MAX_SEGMENTS + 1) * HEADER_WORDS];
  logic [31:0]  counter_words [MAX_SEGMENTS * COUNTER_WORDS];
  logic [79:0]  beat_words    [MAX_BEATS];
  logic [64:0]  run_words     [MAX_RUNS];
  logic [127:0] line_words    [MAX_LINES];
  logic [263:0] message_words [MAX_MESSAGES];
  logic [127:0] record_words  [MAX_RECORDS];
  logic [47:0]  read_words    [MAX_READS];
  logic [35:0]  fill_words    [MAX_FILLS];

  int segment_count;

  // Vectors come from tests/cases, or from the folder given by +cases=
  function automatic void load_case(string name);
    string folder;
    string prefix;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    prefix = {folder, "/", name};
    $readmemh({prefix, "_seg.hex"}, segment_words);
    $readmemh({prefix, "_cnt.hex"}, counter_words);
    $readmemh({prefix, "_desc.hex"}, beat_words);
    $readmemh({prefix, "_mem.hex"}, run_words);
    $readmemh({prefix, "_line.hex"}, line_words);
    $readmemh({prefix, "_msg.hex"}, message_words);
    $readmemh({prefix, "_rec.hex"}, record_words);
    $readmemh({prefix, "_tar.hex"}, read_words);
    $readmemh({prefix, "_fill.hex"}, fill_words);
    segment_count = int'(segment_words[0]);
  endfunction

  function automatic int field(int segment, int index);
    return int'(segment_words[(segment + 1) * HEADER_WORDS + index]);
  endfunction

  function automatic int expected_counter(int segment, int index);
    return int'(counter_words[segment * COUNTER_WORDS + index]);
  endfunction

  // Key and table data are derived from the address and a version
  function automatic logic [127:0] fill(logic [35:0] granule, logic [7:0] version);
    logic [63:0] x;
    logic [127:0] data;
    for (int lane = 0; lane < 2; lane++) begin
      x = 64'(granule) * 64'h9E37_79B9_7F4A_7C15 + 64'(version) * 64'hD1B5_4A32_D192_ED03
          + 64'(lane);
      x = x ^ (x >> 31);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 27);
      x = x * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      data[64*lane +: 64] = x;
    end
    return data;
  endfunction

  // ==========================================================================
  // Memory image
  // ==========================================================================

  logic [127:0] image_data     [logic [35:0]];
  logic [1:0]   image_response [logic [35:0]];
  logic [1:0]   image_kind     [logic [35:0]];
  int           line_pointer;

  function automatic void apply_memory(int segment);
    logic [64:0]  run;
    logic [35:0]  granule;
    int           first;
    int           count;
    first = field(segment, F_MEM_FIRST);
    count = field(segment, F_MEM_COUNT);
    for (int r = first; r < first + count; r++) begin
      run = run_words[r];
      for (int i = 0; i <= int'(run[62:60]); i++) begin
        granule = run[35:0] + 36'(i);
        image_kind[granule] = run[64:63];
        image_response[granule] = run[44 + 2*i +: 2];
        if (run[64:63] == KIND_LINE) begin
          image_data[granule] = line_words[line_pointer];
          line_pointer++;
        end else begin
          image_data[granule] = fill(granule, run[43:36]);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  int     error_count = 0;
  longint core_cycle  = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at core cycle %0d: %s", core_cycle, text);
    end
  endfunction

  function automatic int unsigned random_next(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_next(state) % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(inout int unsigned state, input int percent);
    return int'(random_next(state) % 100) < percent;
  endfunction

  int unsigned seed;
  bit          trace;

  // Each model seeds its own generator from the plusarg, so no start-up order matters
  function automatic int unsigned model_seed(int unsigned salt);
    int unsigned value;
    if (!$value$plusargs("seed=%d", value)) begin
      value = 1;
    end
    value = value * 32'd2654435761 + salt * 32'd40503 + 32'd1;
    if (value == 0) begin
      value = salt | 1;
    end
    return value;
  endfunction

  // ==========================================================================
  // State shared by the environment models
  // ==========================================================================

  // Segment progress: first and end indices into the vectors
  int message_pointer;
  int message_end;
  int message_first;
  int record_first;
  int record_pointer;
  int record_end;
  int read_first;
  int read_end;
  int read_pointer [8];
  int fill_first;
  int fill_pointer;
  int fill_end;
  bit check_fills;
  int key_fill_first;
  int key_fill_pointer;
  int key_fill_end;
  bit check_key_fills;
  int beats_taken;

  // Stray words for every window tag from this one up, sent by the engines
  // from their next clock edge
  int reset_stray_from = -1;

  // Start request to the ring DMA, taken at its next clock edge
  int dma_start_segment = -1;
  bit dma_done;
  longint dma_last_beat_cycle;

  // Timing knobs of the running segment
  int mem_latency_min;
  int mem_latency_max;
  int engine_latency_min;
  int engine_latency_max;
  int credit_delay_min;
  int credit_delay_max;
  int dsp_ready_percent;
  int cpl_ready_percent;
  int ar_ready_percent;
  int r_gap_percent;
  int slow_mask;
  int slow_credit_delay;
  int dsp_low_period;
  int dsp_low_length;
  int cpl_low_period;
  int cpl_low_length;
  int stray_gap;
  int status_burst_period;
  int table_latency_min;
  int table_latency_max;
  int edge_status_percent;
  longint freeze_until;
  bit reset_noise;

  // Handshake rules of the register port, off until its first reset after a random start
  bit register_port_checked = 1'b1;

  // Engine credits as configured, and the peak in use
  int credit_limit [8];
  int credit_peak  [8];

  // Credit pulses that an engine returns beyond its messages, one per cycle,
  // and more in every cycle of a set run
  int     spare_credits [8];
  longint spare_pulse_first [8];
  longint spare_pulse_last [8];

  // Events seen at the pins, for bounds on counter snapshots
  int unsigned seen [COUNTER_WORDS];

  // Stray status words by the state of the entry they meet. Window tags
  // follow the records in ring order, at a fixed offset from the record index.
  int stray_class [5];
  bit stray_coverage;
  int tag_offset;
  bit tag_offset_known;

  // Table entries as seen at the pins: the cycle in which each table granule's
  // R beat was taken, and ring rows that received a new beat while R beats
  // arrived in every cycle since that row's previous beat
  longint table_beat_cycle [logic [35:0]];
  bit     check_forward;
  int     row_reuse_count;

  // Activity of the models
  bit     engines_idle;
  bit     memory_idle;
  longint last_progress_cycle;
  int     waiting_peak;

  // Every shared value starts known, whatever the simulator fills in
  function automatic void clear_state();
    message_pointer = 0;
    message_end = 0;
    message_first = 0;
    record_first = 0;
    record_pointer = 0;
    record_end = 0;
    tag_offset = 0;
    tag_offset_known = 1'b0;
    stray_coverage = 1'b0;
    check_forward = 1'b0;
    row_reuse_count = 0;
    read_first = 0;
    read_end = 0;
    line_pointer = 0;
    fill_first = 0;
    fill_pointer = 0;
    fill_end = 0;
    check_fills = 1'b0;
    key_fill_first = 0;
    key_fill_pointer = 0;
    key_fill_end = 0;
    check_key_fills = 1'b0;
    beats_taken = 0;
    freeze_until = 0;
    dma_start_segment = -1;
    reset_stray_from = -1;
    dma_done = 1'b1;
    dma_last_beat_cycle = 0;
    engines_idle = 1'b1;
    memory_idle = 1'b1;
    last_progress_cycle = 0;
    waiting_peak = 0;
    reset_noise = 1'b0;
    for (int e = 0; e < 8; e++) begin
      read_pointer[e] = 0;
      credit_limit[e] = 4;
      credit_peak[e] = 0;
      spare_credits[e] = 0;
      spare_pulse_first[e] = -1;
      spare_pulse_last[e] = -2;
    end
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      seen[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      stray_class[i] = 0;
    end
    for (int i = 0; i < MAX_MESSAGES; i++) begin
      header_cycle[i] = 0;
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      record_cycle[i] = 0;
    end
  endfunction

  // Cycle stamps for the figures
  longint header_cycle [MAX_MESSAGES];
  longint record_cycle [MAX_RECORDS];

endpackage
