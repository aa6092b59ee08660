// ============================================================================
// jrp_desc_cache.sv  Shared-descriptor cache, four ways
// ============================================================================

module jrp_desc_cache
  import jrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Tag lookup from the ingress
  input  logic         lookup_valid,
  input  logic [39:6]  lookup_line,
  output logic         lookup_done,
  output logic         lookup_hit,
  output logic [1:0]   lookup_way,
  output logic         lookup_usable,

  // Result clears
  output logic         claim_valid,
  output logic [3:0]   claim_set,
  output logic         invalidate_results,

  // Queue head
  input  logic         job_valid,
  output logic         job_ready,
  input  jrp_job_t     job,
  input  logic [39:6]  job_line,
  input  logic         job_result_valid,
  input  logic         job_hit,
  input  logic [1:0]   job_way,

  // Line fill requests
  output logic         line_ar_valid,
  input  logic         line_ar_ready,
  output logic [39:6]  line_ar_address,

  // Read beats
  input  logic         r_valid,
  input  logic [3:0]   r_id,
  input  logic [127:0] r_data,
  input  logic         r_error,
  input  logic         r_last,

  // Line beats to the interpreter
  input  logic         line_ready,
  output logic         line_valid,
  output logic [1:0]   line_beat,
  output logic [127:0] line_data,
  output jrp_job_t     line_job,

  // Invalidation
  input  logic         invalidate_request,
  output logic         invalidate_done
);

  // ==========================================================================
  // Stage state
  // ==========================================================================

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_LOOKUP,
    STAGE_RESULT,
    STAGE_MISS,
    STAGE_CLAIM,
    STAGE_FILL,
    STAGE_READY,
    STAGE_READ
  } stage_state_t;

  stage_state_t stage_state;
  jrp_job_t     stage_job;
  logic [39:6]  stage_line;
  logic [1:0]   stage_way;
  logic [1:0]   stage_beat;
  logic [2:0]   stage_error;
  logic         fill_error;

  logic [3:0]   stage_set;
  logic [29:0]  stage_tag;
  logic [5:0]   stage_index;

  assign stage_set   = stage_line[9:6];
  assign stage_tag   = stage_line[39:10];
  assign stage_index = {stage_set, stage_way};

  // ==========================================================================
  // Tag store
  // ==========================================================================

  // Entry index {set, way}. A filling entry holds its new tag with valid low.
  wire  [63:0][29:0] tag_store;
  logic [63:0]       tag_valid;
  logic [63:0]       tag_filling;
  wire  [15:0][2:0]  lru_bits;

  logic tag_write;

  assign tag_write = stage_state == STAGE_CLAIM;

  for (genvar i = 0; i < 64; i++) begin : g_tag

    logic        tag_enable;
    logic        tag_clock;
    logic [29:0] tag_q;

    assign tag_enable = tag_write && stage_index == i;

    jrp_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_q <= stage_tag;
    end

    assign tag_store[i] = tag_q;

  end

  // ==========================================================================
  // Tag probe
  // ==========================================================================

  // One probe per cycle, the ingress lookup first
  logic        own_probe;
  logic [39:6] probe_line;
  logic [3:0]  probe_set;
  logic [3:0]  probe_valid;
  logic [3:0]  probe_filling;
  logic [3:0]  probe_match;
  logic        probe_hit;
  logic        probe_usable;
  logic [1:0]  probe_way;

  assign own_probe  = stage_state == STAGE_LOOKUP && !lookup_valid;
  assign probe_line = lookup_valid ? lookup_line : stage_line;
  assign probe_set  = probe_line[9:6];

  for (genvar w = 0; w < 4; w++) begin : g_probe
    assign probe_match[w]   = tag_store[{probe_set, 2'(w)}] == probe_line[39:10];
    assign probe_valid[w]   = tag_valid[{probe_set, 2'(w)}];
    assign probe_filling[w] = tag_filling[{probe_set, 2'(w)}];
  end

  // A claim or an invalidation in the probe's cycle changes the tags at its end
  assign probe_hit    = |(probe_match & probe_valid);
  assign probe_usable = !(|(probe_match & probe_filling))
                     && !(claim_valid && claim_set == probe_set)
                     && !invalidate_results;

  always_comb begin
    probe_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (probe_match[w] && probe_valid[w]) begin
        probe_way = 2'(w);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_done   <= 1'b0;
      lookup_hit    <= 1'b0;
      lookup_way    <= 2'd0;
      lookup_usable <= 1'b0;
    end else begin
      lookup_done <= lookup_valid;
      if (lookup_valid || own_probe) begin
        lookup_hit    <= probe_hit && probe_usable;
        lookup_way    <= probe_way;
        lookup_usable <= probe_usable;
      end
    end
  end

  // ==========================================================================
  // Job acceptance
  // ==========================================================================

  // Jobs with an error or a usable hit start reading in the cycle they are taken
  logic head_direct;
  logic job_accept;
  logic direct_start;
  logic stage_start;
  logic read_issue;
  logic read_output;
  logic read_macro;
  logic [1:0] read_beat;
  logic issue_error;
  logic line_first;
  logic line_hold;
  logic macro_hold;
  logic ahead_open;
  logic read_ahead;
  logic [1:0] ahead_beats;
  logic ahead_drop;
  logic macro_valid;
  logic macro_read;
  logic [1:0] macro_beat;
  logic macro_ahead;
  logic line_ahead;

  // A job with an error or a usable hit waits at the queue head until the
  // interpreter has a free line buffer, and meanwhile its beats 0 and 1 are
  // read ahead. Beat 0 waits in the line register until line_ready, and beat
  // 1 in the macros' outputs, which hold while the macros are idle. The job
  // is taken with line_ready and reads on from the next beat. line_first
  // copies the line register's beat 0, so that its flops drive the
  // interpreter alone.
  assign line_hold  = line_first && !line_ready;
  assign macro_hold = line_hold && macro_valid;
  assign ahead_open = stage_state == STAGE_IDLE && job_valid && head_direct && !line_ready;
  assign read_ahead = ahead_open && !macro_hold && ahead_beats != 2'd2 && !invalidate_results;

  // An invalidation clears the head's stored result, so the beats read ahead
  // for a head that is not taken in that cycle are dropped
  assign ahead_drop = invalidate_results && !job_accept;

  assign head_direct  = job.error != ERROR_NONE || (job_result_valid && job_hit);
  assign job_ready    = stage_state == STAGE_IDLE && (!head_direct || line_ready);
  assign job_accept   = job_valid && job_ready;
  assign direct_start = job_accept && head_direct;
  assign stage_start  = stage_state == STAGE_READY && line_ready;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Every job holds the read port for four beats, error beats included
  assign read_issue  = direct_start || read_ahead || stage_start
                    || (stage_state == STAGE_READ && !macro_hold);
  assign issue_error = (stage_state == STAGE_IDLE) ? job.error != ERROR_NONE : stage_error != ERROR_NONE;
  assign read_beat   = (stage_state == STAGE_READ) ? stage_beat
                     : (stage_state == STAGE_IDLE) ? ahead_beats : 2'd0;
  assign read_output = read_issue && (read_beat == 2'd0 || !issue_error);
  assign read_macro  = read_output && !issue_error;

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  logic [3:0] set_valid;
  logic [2:0] set_lru;
  logic [1:0] victim_way;

  assign set_valid = tag_valid[{stage_set, 2'd0} +: 4];
  assign set_lru   = lru_bits[stage_set];

  // Invalid way first, else the pseudo-LRU tree
  always_comb begin
    if (!set_valid[0]) begin
      victim_way = 2'd0;
    end else if (!set_valid[1]) begin
      victim_way = 2'd1;
    end else if (!set_valid[2]) begin
      victim_way = 2'd2;
    end else if (!set_valid[3]) begin
      victim_way = 2'd3;
    end else if (!set_lru[0]) begin
      victim_way = {1'b0, set_lru[1]};
    end else begin
      victim_way = {1'b1, set_lru[2]};
    end
  end

  // ==========================================================================
  // Invalidation
  // ==========================================================================

  logic invalidate_pending;
  logic invalidate_start;
  logic fill_active;
  logic claim_allowed;

  assign fill_active      = stage_state == STAGE_CLAIM || stage_state == STAGE_FILL;
  assign invalidate_start = invalidate_pending && !fill_active;
  assign claim_allowed    = !invalidate_pending && !invalidate_results;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
      invalidate_results <= 1'b0;
      invalidate_done    <= 1'b0;
    end else begin
      if (invalidate_request) begin
        invalidate_pending <= 1'b1;
      end else if (invalidate_start) begin
        invalidate_pending <= 1'b0;
      end
      invalidate_results <= invalidate_start;
      invalidate_done    <= invalidate_results;
    end
  end

  // ==========================================================================
  // Stage sequence
  // ==========================================================================

  logic fill_beat;

  assign fill_beat       = stage_state == STAGE_FILL && r_valid && r_id == AXI_ID_LINE;
  assign claim_valid     = stage_state == STAGE_CLAIM;
  assign claim_set       = stage_set;
  assign line_ar_address = stage_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_state   <= STAGE_IDLE;
      stage_way     <= 2'd0;
      stage_beat    <= 2'd0;
      stage_error   <= ERROR_NONE;
      fill_error    <= 1'b0;
      line_ar_valid <= 1'b0;
    end else begin
      case (stage_state)

        STAGE_IDLE: begin
          if (job_accept) begin
            stage_way   <= job_way;
            stage_error <= job.error;
            if (head_direct) begin
              stage_beat  <= ahead_beats + 2'd1;
              stage_state <= STAGE_READ;
            end else if (job_result_valid) begin
              stage_state <= STAGE_MISS;
            end else begin
              stage_state <= STAGE_LOOKUP;
            end
          end
        end

        STAGE_LOOKUP: begin
          stage_beat <= 2'd0;
          if (own_probe) begin
            stage_state <= STAGE_RESULT;
          end
        end

        STAGE_RESULT: begin
          if (!lookup_usable) begin
            stage_state <= STAGE_LOOKUP;
          end else if (lookup_hit) begin
            stage_way   <= lookup_way;
            stage_state <= STAGE_READY;
          end else begin
            stage_state <= STAGE_MISS;
          end
        end

        STAGE_MISS: begin
          if (claim_allowed) begin
            stage_way   <= victim_way;
            stage_state <= STAGE_CLAIM;
          end
        end

        STAGE_CLAIM: begin
          stage_beat    <= 2'd0;
          fill_error    <= 1'b0;
          line_ar_valid <= 1'b1;
          stage_state   <= STAGE_FILL;
        end

        STAGE_FILL: begin
          if (line_ar_valid && line_ar_ready) begin
            line_ar_valid <= 1'b0;
          end
          if (fill_beat) begin
            stage_beat <= stage_beat + 2'd1;
            fill_error <= fill_error || r_error;
            if (r_last) begin
              stage_beat  <= 2'd0;
              stage_state <= STAGE_READY;
              if (fill_error || r_error) begin
                stage_error <= ERROR_LINE;
              end
            end
          end
        end

        STAGE_READY: begin
          if (stage_start) begin
            stage_beat  <= 2'd1;
            stage_state <= STAGE_READ;
          end
        end

        STAGE_READ: begin
          if (!macro_hold) begin
            stage_beat <= stage_beat + 2'd1;
            if (stage_beat == 2'd3) begin
              stage_state <= STAGE_IDLE;
            end
          end
        end

      endcase
    end
  end

  // Job context of the stage
  logic stage_clock;

  jrp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (job_accept),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_job  <= job;
    stage_line <= job_line;
  end

  // ==========================================================================
  // Valid, filling and pseudo-LRU bits
  // ==========================================================================

  logic       lru_update;
  logic [3:0] lru_set;
  logic [1:0] lru_way;

  assign lru_update = (direct_start && job.error == ERROR_NONE)
                   || (stage_start && stage_error == ERROR_NONE)
                   || tag_write;
  assign lru_set    = (stage_state == STAGE_IDLE) ? job_line[9:6] : stage_set;
  assign lru_way    = (stage_state == STAGE_IDLE) ? job_way : stage_way;

  // Valid and filling bits
  logic valid_enable;
  logic valid_clock;

  assign valid_enable = invalidate_results || tag_write || (fill_beat && r_last);

  jrp_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_enable),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid   <= '0;
      tag_filling <= '0;
    end else if (invalidate_results) begin
      tag_valid <= '0;
    end else if (tag_write) begin
      tag_valid[stage_index]   <= 1'b0;
      tag_filling[stage_index] <= 1'b1;
    end else if (fill_beat && r_last) begin
      tag_valid[stage_index]   <= !(fill_error || r_error);
      tag_filling[stage_index] <= 1'b0;
    end
  end

  // The gate opens on the states that can update, a superset of lru_update.
  // lru_update itself arrives too late for the gate's latch.
  logic lru_enable;
  logic lru_clock;

  assign lru_enable = (stage_state == STAGE_IDLE && job_valid)
                   || stage_state == STAGE_READY
                   || stage_state == STAGE_CLAIM;

  jrp_clock_gate u_lru_gate (
    .clk         (clk),
    .enable      (lru_enable),
    .test_enable (scan_en),
    .gated_clk   (lru_clock)
  );

  // The tree bits point away from the way just used
  for (genvar s = 0; s < 16; s++) begin : g_lru

    logic [2:0] lru_q;

    always_ff @(posedge lru_clock or negedge rst_n) begin
      if (!rst_n) begin
        lru_q <= 3'd0;
      end else if (lru_update && lru_set == s) begin
        lru_q[0] <= !lru_way[1];
        if (lru_way[1]) begin
          lru_q[2] <= !lru_way[0];
        end else begin
          lru_q[1] <= !lru_way[0];
        end
      end
    end

    assign lru_bits[s] = lru_q;

  end

  // ==========================================================================
  // Data macros
  // ==========================================================================

  // Row {set, way, beat}, 128 bits across the two macros
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;

  assign sram_enable  = fill_beat || read_macro;
  assign sram_address = (stage_state == STAGE_IDLE) ? {job_line[9:6], job_way, ahead_beats}
                                                    : {stage_set, stage_way, stage_beat};

  jrp_sram_256x64 u_data_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (fill_beat),
    .address    (sram_address),
    .write_data (r_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  jrp_sram_256x64 u_data_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (fill_beat),
    .address    (sram_address),
    .write_data (r_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // ==========================================================================
  // Line beat output
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_read  <= 1'b0;
      macro_beat  <= 2'd0;
      line_valid  <= 1'b0;
      line_beat   <= 2'd0;
      line_first  <= 1'b0;
      macro_ahead <= 1'b0;
      line_ahead  <= 1'b0;
      ahead_beats <= 2'd0;
    end else begin
      if (!macro_hold) begin
        macro_valid <= read_output;
        macro_read  <= read_macro;
        macro_beat  <= read_beat;
        macro_ahead <= read_ahead;
      end
      if (!line_hold) begin
        line_valid <= macro_valid;
        line_beat  <= macro_beat;
        line_first <= macro_valid && macro_beat == 2'd0;
        line_ahead <= macro_ahead;
      end

      // Beats read ahead belong to the job once it is taken
      if (job_accept) begin
        macro_ahead <= 1'b0;
        line_ahead  <= 1'b0;
        ahead_beats <= 2'd0;
      end else if (ahead_drop) begin
        ahead_beats <= 2'd0;
        if (macro_hold && macro_ahead) begin
          macro_valid <= 1'b0;
          macro_ahead <= 1'b0;
        end
        if (line_hold ? line_ahead : macro_ahead) begin
          line_valid <= 1'b0;
          line_first <= 1'b0;
          line_ahead <= 1'b0;
        end
      end else if (read_ahead) begin
        ahead_beats <= ahead_beats + 2'd1;
      end
    end
  end

  // Capture beside the macros
  logic data_clock;
  logic context_clock;

  jrp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (macro_read && !line_hold),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    line_data <= sram_read_data;
  end

  // The stage still holds this job when its beat 0 leaves the macros, and a
  // job whose beat 0 was read ahead is still the queue head
  jrp_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (macro_valid && macro_beat == 2'd0 && !line_hold),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  jrp_job_t stage_context;

  always_comb begin
    stage_context       = stage_job;
    stage_context.error = stage_error;
    if (macro_ahead) begin
      stage_context = job;
    end
  end

  always_ff @(posedge context_clock) begin
    line_job <= stage_context;
  end

endmodule
