// ============================================================================
// jrp_cpl_tracker.sv  In-flight window and in-order completion records
// ============================================================================

module jrp_cpl_tracker #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Window allocation
  output logic         window_free,
  output logic [5:0]   window_tag,
  input  logic         alloc_valid,
  input  logic         alloc_done,
  input  logic [2:0]   alloc_error,
  input  logic [2:0]   alloc_engine,
  input  logic [15:0]  alloc_job_id,

  // Ring configuration
  input  logic [39:5]  ring_base,
  input  logic [4:0]   ring_log2,

  // Engine status
  input  logic         sts_valid,
  output logic         sts_ready,
  input  logic [23:0]  sts_data,

  // Completion stream
  output logic         m_cpl_tvalid,
  input  logic         m_cpl_tready,
  output logic [63:0]  m_cpl_tdata,
  output logic         m_cpl_tlast,

  // Counter events
  output logic         count_retired,
  output logic         count_error,
  output logic         count_stray
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);

  localparam logic [5:0]             LAST_INDEX = 6'(WINDOW_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(WINDOW_DEPTH);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Window pointers
  logic [5:0]             alloc_pointer;
  logic [5:0]             retire_pointer;
  logic [WINDOW_DEPTH-1:0] retire_select;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] occupancy_next;
  logic [15:0]            sequence_number;

  // Entry state
  logic [WINDOW_DEPTH-1:0] entry_busy;
  logic [WINDOW_DEPTH-1:0] entry_done;
  logic [17:0]             entry_status [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] status_match;

  // Status input register
  logic        status_valid;
  logic [23:0] status_word;
  logic        status_stray;

  // Retire decision
  logic        oldest_done;
  logic        retire_fire;
  logic [17:0] retire_status;
  logic [WINDOW_DEPTH-1:0] status_select [18];

  // Record macro port
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [15:0] write_job_id;
  logic [2:0]  write_error;
  logic [2:0]  write_engine;
  logic        write_no_status;
  logic [39:5] write_address;
  logic [63:0] low_write_data;
  logic [63:0] high_write_data;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  logic [39:5] base_copy;
  logic [15:0] slot_mask;
  logic [15:0] slot_mask_next;
  logic        ring_changed;
  logic [39:5] descriptor_address;
  logic [39:5] descriptor_next;

  // Record register beside the macros
  logic        read_pending;
  logic        read_pending_next;
  logic        record_valid;
  logic        record_phase;
  logic        record_release;
  logic        record_capture;
  logic [15:0] record_job_id;
  logic [2:0]  record_error;
  logic [2:0]  record_engine;
  logic        record_no_status;
  logic [39:5] record_address;
  logic [17:0] record_status;

  // Beat formation and output
  logic        beat_ready;
  logic        beat_push;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_error;
  logic        output_load;
  logic        output_error;

  // Gated clocks
  logic        entry_clk;
  logic        word_clk;
  logic        ring_clk;
  logic        descriptor_clk;
  logic        write_clk;
  logic        retire_clk;
  logic        record_clk;
  logic        skid_clk;
  logic        output_clk;

  // ==========================================================================
  // Window allocation
  // ==========================================================================

  assign window_tag = alloc_pointer;

  // An allocation and a retire never share a cycle
  always_comb begin
    occupancy_next = occupancy;
    if (alloc_valid) begin
      occupancy_next = occupancy + 1'b1;
    end else if (retire_fire) begin
      occupancy_next = occupancy - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy   <= '0;
      window_free <= 1'b1;
    end else begin
      occupancy   <= occupancy_next;
      window_free <= retire_fire || (alloc_valid ? (occupancy != FULL_COUNT - 1'b1) : (occupancy != FULL_COUNT));
    end
  end

  // On the record write gate, which opens on alloc_valid
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer   <= '0;
      sequence_number <= '0;
    end else if (alloc_valid) begin
      alloc_pointer   <= (alloc_pointer == LAST_INDEX) ? 6'd0 : alloc_pointer + 1'b1;
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // On the retire gate. The one-hot copy of the retire pointer spares the
  // retire decision and the status select a pointer decode.
  always_ff @(posedge retire_clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pointer <= '0;
      retire_select  <= WINDOW_DEPTH'(1);
    end else if (retire_fire) begin
      retire_pointer <= (retire_pointer == LAST_INDEX) ? 6'd0 : retire_pointer + 1'b1;
      retire_select  <= {retire_select[WINDOW_DEPTH-2:0], retire_select[WINDOW_DEPTH-1]};
    end
  end

  // ==========================================================================
  // Status input and match
  // ==========================================================================

  // Status words are taken every cycle out of reset, so ready is a constant flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready    <= 1'b0;
      status_valid <= 1'b0;
      count_stray  <= 1'b0;
    end else begin
      sts_ready    <= 1'b1;
      status_valid <= sts_valid && sts_ready;
      count_stray  <= status_stray;
    end
  end

  jrp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (sts_valid && sts_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    status_word <= sts_data;
  end

  always_comb begin
    for (int e = 0; e < WINDOW_DEPTH; e++) begin
      status_match[e] = status_valid && (status_word[5:0] == 6'(e)) && entry_busy[e] && !entry_done[e];
    end
  end

  assign status_stray = status_valid && (status_match == '0);

  // ==========================================================================
  // Window entries
  // ==========================================================================

  // status_valid covers every status match with a shorter path
  jrp_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (alloc_valid || retire_fire || status_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
    logic        alloc_hit;
    logic        retire_hit;
    logic        status_clk;
    logic [17:0] status;

    assign alloc_hit  = alloc_valid && (alloc_pointer == 6'(e));
    assign retire_hit = retire_fire && retire_select[e];

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_busy[e] <= 1'b0;
        entry_done[e] <= 1'b0;
      end else if (retire_hit) begin
        entry_busy[e] <= 1'b0;
        entry_done[e] <= 1'b0;
      end else if (alloc_hit) begin
        entry_busy[e] <= 1'b1;
        entry_done[e] <= alloc_done;
      end else if (status_match[e]) begin
        entry_done[e] <= 1'b1;
      end
    end

    jrp_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (status_match[e]),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      status <= status_word[23:6];
    end

    assign entry_status[e] = status;
  end

  // ==========================================================================
  // Retire decision
  // ==========================================================================

  // A retire is held off while an allocation is accepted, because that
  // allocation writes the single-port record macros in the cycle the retire
  // would read them. It is also held off until the last record read has been
  // captured, so the macro output is never overwritten before use.
  assign oldest_done       = |(entry_done & retire_select);
  assign read_pending_next = (macro_enable && !macro_write) || (read_pending && !record_capture);
  assign retire_fire       = oldest_done && !alloc_valid && !read_pending_next;

  jrp_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_fire),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  // Status select as an AND-OR over the one-hot pointer
  for (genvar b = 0; b < 18; b++) begin : g_status_select
    for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry
      assign status_select[b][e] = entry_status[e][b] && retire_select[e];
    end
  end

  always_ff @(posedge retire_clk) begin
    for (int b = 0; b < 18; b++) begin
      retire_status[b] <= |status_select[b];
    end
  end

  // ==========================================================================
  // Record macros
  // ==========================================================================

  // Local copies of the ring configuration, so the address adder starts
  // from flops beside it rather than from the register block
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_mask_next[i] = (5'(i) < ring_log2);
    end
  end

  assign ring_changed = (ring_base != base_copy) || (slot_mask_next != slot_mask);

  jrp_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_changed),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_copy <= '0;
      slot_mask <= '0;
    end else begin
      base_copy <= ring_base;
      slot_mask <= slot_mask_next;
    end
  end

  // The address of the next record is summed a cycle ahead. This relies on
  // the dispatch unit leaving at least two cycles between allocations, so
  // the sum always holds the current sequence number when it is written.
  assign descriptor_next = base_copy + 35'(sequence_number & slot_mask);

  // The sum has no reset, so the gate opens whenever it is stale. A gate on
  // the allocation or a configuration write would stay shut through a core
  // reset and keep the old sum.
  jrp_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_next != descriptor_address),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_address <= descriptor_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable  <= 1'b0;
      macro_write   <= 1'b0;
      macro_address <= '0;
    end else begin
      macro_enable  <= alloc_valid || retire_fire;
      macro_write   <= alloc_valid;
      macro_address <= alloc_valid ? alloc_pointer : retire_pointer;
    end
  end

  jrp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_job_id    <= alloc_job_id;
    write_error     <= alloc_error;
    write_engine    <= alloc_engine;
    write_no_status <= alloc_done;
    write_address   <= descriptor_address;
  end

  // Beat 0 layout, with bit 27 marking a job that gets no engine status
  assign low_write_data  = {36'd0, write_no_status, write_engine, 5'd0, write_error, write_job_id};
  assign high_write_data = {24'd0, write_address, 5'd0};

  jrp_sram_64x64 u_record_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (low_write_data),
    .read_data  (low_read_data)
  );

  jrp_sram_64x64 u_record_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (high_write_data),
    .read_data  (high_read_data)
  );

  // ==========================================================================
  // Record register
  // ==========================================================================

  assign beat_ready     = !skid_valid;
  assign beat_push      = record_valid && beat_ready;
  assign record_release = beat_push && record_phase;
  assign record_capture = read_pending && (!record_valid || record_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      record_valid <= 1'b0;
      record_phase <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
      if (record_capture) begin
        record_valid <= 1'b1;
        record_phase <= 1'b0;
      end else if (beat_push) begin
        record_valid <= !record_phase;
        record_phase <= !record_phase;
      end
    end
  end

  jrp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_capture),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_job_id    <= low_read_data[15:0];
    record_error     <= low_read_data[18:16];
    record_engine    <= low_read_data[26:24];
    record_no_status <= low_read_data[27];
    record_address   <= high_read_data[39:5];
    record_status    <= retire_status;
  end

  // ==========================================================================
  // Beat formation
  // ==========================================================================

  always_comb begin
    if (record_phase) begin
      beat_data = {24'd0, record_address, 5'd0};
    end else begin
      beat_data = {18'd0, record_no_status ? 18'd0 : record_status, 1'b0, record_engine, 5'd0, record_error, record_job_id};
    end
  end

  assign beat_error = (record_error != 3'd0);

  // ==========================================================================
  // Output register with skid
  // ==========================================================================

  // Only the output register and the skid valid see m_cpl_tready, so the
  // record path runs from the registered skid state.
  assign output_load = (!m_cpl_tvalid || m_cpl_tready) && (skid_valid || beat_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cpl_tvalid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (!m_cpl_tvalid || m_cpl_tready) begin
        m_cpl_tvalid <= skid_valid || beat_push;
        skid_valid   <= 1'b0;
      end else if (beat_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  jrp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= beat_data;
    skid_last  <= record_phase;
    skid_error <= beat_error;
  end

  jrp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cpl_tdata  <= '0;
      m_cpl_tlast  <= 1'b0;
      output_error <= 1'b0;
    end else if (skid_valid) begin
      m_cpl_tdata  <= skid_data;
      m_cpl_tlast  <= skid_last;
      output_error <= skid_error;
    end else begin
      m_cpl_tdata  <= beat_data;
      m_cpl_tlast  <= record_phase;
      output_error <= beat_error;
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_retired <= 1'b0;
      count_error   <= 1'b0;
    end else begin
      count_retired <= m_cpl_tvalid && m_cpl_tready && m_cpl_tlast;
      count_error   <= m_cpl_tvalid && m_cpl_tready && m_cpl_tlast && output_error;
    end
  end

endmodule
