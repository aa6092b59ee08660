// ============================================================================
// jrp_ingress.sv  Descriptor assembly and queue
// ============================================================================

module jrp_ingress
  import jrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Descriptor stream
  input  logic        s_desc_tvalid,
  output logic        s_desc_tready,
  input  logic [63:0] s_desc_tdata,
  input  logic        s_desc_tlast,

  // Table reservation
  output logic        table_req_valid,
  input  logic        table_req_ready,
  output logic [2:0]  table_req_engine,
  output logic [39:4] table_req_address,
  output logic [3:0]  table_req_count,
  input  logic [4:0]  table_req_start,

  // Tag lookup and claims
  output logic        lookup_valid,
  output logic [39:6] lookup_line,
  input  logic        lookup_done,
  input  logic        lookup_hit,
  input  logic [1:0]  lookup_way,
  input  logic        lookup_usable,
  input  logic        claim_valid,
  input  logic [3:0]  claim_set,
  input  logic        invalidate_results,

  // Queue head
  output logic        job_valid,
  input  logic        job_ready,
  output jrp_job_t    job,
  output logic [39:6] job_line,
  output logic        job_result_valid,
  output logic        job_hit,
  output logic [1:0]  job_way,

  output logic        count_accepted
);

  localparam int DEPTH = 8;

  // ==========================================================================
  // Pin register
  // ==========================================================================

  // Bits [63:40] of every beat are reserved
  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_desc_tvalid && s_desc_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_desc_tdata[39:0];
    beat_last <= s_desc_tlast;
  end

  // ==========================================================================
  // Beat position
  // ==========================================================================

  // Position of the beat in the pin register, 4 stands for any beat past the fourth
  logic [2:0] beat_index;
  logic       beat_first;
  logic       descriptor_end;

  assign beat_first     = beat_valid && beat_index == 3'd0;
  assign descriptor_end = beat_valid && beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 3'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= 3'd0;
      end else if (beat_index != 3'd4) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Descriptor assembly
  // ==========================================================================

  logic [15:0] assembly_job_id;
  logic [2:0]  assembly_engine;
  logic [3:0]  assembly_table_count;
  logic [39:6] assembly_line;
  logic [39:4] assembly_table_address;
  logic        assembly_page_cross;
  logic [8:0]  page_sum;

  logic header_clock;
  logic line_clock;
  logic table_clock;

  jrp_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  jrp_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_index == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  jrp_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_index == 3'd2),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge header_clock) begin
    assembly_job_id      <= beat_data[15:0];
    assembly_engine      <= beat_data[18:16];
    assembly_table_count <= {1'b0, beat_data[26:24]} + 4'd1;
  end

  always_ff @(posedge line_clock) begin
    assembly_line <= beat_data[39:6];
  end

  // 4 KB check: the last entry must stay on the page of the first
  assign page_sum = {1'b0, beat_data[11:4]} + {5'd0, assembly_table_count};

  always_ff @(posedge table_clock) begin
    assembly_table_address <= beat_data[39:4];
    assembly_page_cross    <= page_sum > 9'd256;
  end

  // ==========================================================================
  // Tag lookup
  // ==========================================================================

  // A descriptor ending on beat 1 is malformed and makes no lookup
  assign lookup_valid = beat_valid && beat_index == 3'd1 && !beat_last;
  assign lookup_line  = beat_data[39:6];

  // ==========================================================================
  // Lookup result of the descriptor being assembled
  // ==========================================================================

  logic       assembly_result_valid;
  logic       assembly_hit;
  logic [1:0] assembly_way;
  logic       assembly_clear;
  logic       result_valid_next;
  logic       result_hit_next;
  logic [1:0] result_way_next;

  // A claim also clears a result that arrives in its cycle
  assign assembly_clear = invalidate_results || (claim_valid && claim_set == assembly_line[9:6]);

  always_comb begin
    result_valid_next = assembly_result_valid;
    result_hit_next   = assembly_hit;
    result_way_next   = assembly_way;
    if (lookup_done) begin
      result_valid_next = lookup_usable;
      result_hit_next   = lookup_hit;
      result_way_next   = lookup_way;
    end
    if (assembly_clear) begin
      result_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_result_valid <= 1'b0;
      assembly_hit          <= 1'b0;
      assembly_way          <= 2'd0;
    end else if (beat_first) begin
      assembly_result_valid <= 1'b0;
    end else begin
      assembly_result_valid <= result_valid_next;
      assembly_hit          <= result_hit_next;
      assembly_way          <= result_way_next;
    end
  end

  // ==========================================================================
  // Descriptor checks
  // ==========================================================================

  logic        descriptor_format;
  logic [15:0] descriptor_job_id;
  logic [2:0]  descriptor_engine;
  logic [3:0]  descriptor_table_count;

  assign descriptor_format      = beat_index != 3'd3 || assembly_page_cross;
  assign descriptor_job_id      = beat_first ? beat_data[15:0] : assembly_job_id;
  assign descriptor_engine      = beat_first ? beat_data[18:16] : assembly_engine;
  assign descriptor_table_count = descriptor_format ? 4'd0 : assembly_table_count;

  // ==========================================================================
  // Queue pointers
  // ==========================================================================

  // Entries from read to reserve are reserved, from reserve to write are not
  logic [3:0] write_pointer;
  logic [3:0] reserve_pointer;
  logic [3:0] read_pointer;
  logic [2:0] write_entry;
  logic [2:0] reserve_entry;
  logic [2:0] read_entry;
  logic       queue_pop;
  logic       reserve_advance;
  logic       reserve_request;

  assign write_entry   = write_pointer[2:0];
  assign reserve_entry = reserve_pointer[2:0];
  assign read_entry    = read_pointer[2:0];
  assign job_valid     = reserve_pointer != read_pointer;
  assign queue_pop     = job_valid && job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= 4'd0;
      reserve_pointer <= 4'd0;
      read_pointer    <= 4'd0;
    end else begin
      if (descriptor_end) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (reserve_advance) begin
        reserve_pointer <= reserve_pointer + 4'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  wire [DEPTH-1:0][15:0] entry_job_id;
  wire [DEPTH-1:0][2:0]  entry_engine;
  wire [DEPTH-1:0][3:0]  entry_table_count;
  wire [DEPTH-1:0][39:4] entry_table_address;
  wire [DEPTH-1:0][31:0] entry_data_length;
  wire [DEPTH-1:0][39:6] entry_line;
  wire [DEPTH-1:0]       entry_hit;
  wire [DEPTH-1:0][1:0]  entry_way;
  wire [DEPTH-1:0][4:0]  entry_table_start;
  wire [DEPTH-1:0]       entry_format;
  wire [DEPTH-1:0]       entry_result_valid;
  wire [DEPTH-1:0]       entry_clear;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    logic        entry_write;
    logic        entry_clock;
    logic [15:0] job_id_q;
    logic [2:0]  engine_q;
    logic [3:0]  table_count_q;
    logic [39:4] table_address_q;
    logic [31:0] data_length_q;
    logic [39:6] line_q;
    logic        hit_q;
    logic [1:0]  way_q;
    logic [4:0]  table_start_q;
    logic        format_q;
    logic        result_valid_q;

    assign entry_write = descriptor_end && write_entry == i;
    assign entry_clear[i] = invalidate_results || (claim_valid && claim_set == entry_line[i][9:6]);

    jrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      job_id_q        <= descriptor_job_id;
      engine_q        <= descriptor_engine;
      table_count_q   <= descriptor_table_count;
      table_address_q <= assembly_table_address;
      data_length_q   <= beat_data[31:0];
      line_q          <= assembly_line;
      hit_q           <= result_hit_next;
      way_q           <= result_way_next;
    end

    assign entry_job_id[i]        = job_id_q;
    assign entry_engine[i]        = engine_q;
    assign entry_table_count[i]   = table_count_q;
    assign entry_table_address[i] = table_address_q;
    assign entry_data_length[i]   = data_length_q;
    assign entry_line[i]          = line_q;
    assign entry_hit[i]           = hit_q;
    assign entry_way[i]           = way_q;

    // The clear applies up to and including the edge that writes the entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        format_q       <= 1'b0;
        result_valid_q <= 1'b0;
      end else if (entry_write) begin
        format_q       <= descriptor_format;
        result_valid_q <= result_valid_next && !descriptor_format;
      end else if (entry_clear[i]) begin
        result_valid_q <= 1'b0;
      end
    end

    // The entry awaiting its reservation samples the start slot in every cycle
    // of its request and keeps the value of the accepting cycle. The enable
    // then comes from flops alone.
    always_ff @(posedge clk) begin
      if (reserve_request && reserve_entry == i) begin
        table_start_q <= table_req_start;
      end
    end

    assign entry_table_start[i]  = table_start_q;
    assign entry_format[i]       = format_q;
    assign entry_result_valid[i] = result_valid_q;

  end

  // ==========================================================================
  // Table reservation
  // ==========================================================================

  // The oldest unreserved queued descriptor is held in flops, so that every
  // request leaves from registers. With none queued, the descriptor being
  // written reserves in the same cycle, so it can leave an empty queue one
  // cycle later.
  logic        pending_valid;
  logic        pending_format;
  logic [2:0]  pending_engine;
  logic [3:0]  pending_count;
  logic [39:4] pending_address;
  logic [2:0]  following_entry;
  logic        following_queued;
  logic        load_queued;
  logic        load_incoming;
  logic        load_select;
  logic        pending_clock;

  assign table_req_valid   = pending_valid ? !pending_format : descriptor_end && !descriptor_format;
  assign table_req_engine  = pending_valid ? pending_engine  : assembly_engine;
  assign table_req_count   = pending_valid ? pending_count   : assembly_table_count;
  assign table_req_address = pending_valid ? pending_address : assembly_table_address;

  // A FORMAT descriptor passes the reservation point without a request
  assign reserve_advance = pending_valid ? pending_format || table_req_ready
                                         : descriptor_end && (descriptor_format || table_req_ready);

  assign reserve_request  = pending_valid || descriptor_end;
  assign following_entry  = reserve_entry + 3'd1;
  assign following_queued = reserve_pointer + 4'd1 != write_pointer;
  assign load_queued      = pending_valid && reserve_advance && following_queued;
  assign load_incoming    = descriptor_end && (pending_valid ? reserve_advance && !following_queued : !reserve_advance);

  // The two loads never meet. The source is chosen from flops to keep
  // table_req_ready out of the data selects.
  assign load_select = pending_valid && following_queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_format <= 1'b0;
    end else begin
      if (pending_valid) begin
        pending_valid <= !reserve_advance || following_queued || descriptor_end;
      end else begin
        pending_valid <= descriptor_end && !reserve_advance;
      end
      if (load_queued || load_incoming) begin
        pending_format <= load_select ? entry_format[following_entry] : descriptor_format;
      end
    end
  end

  jrp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load_queued || load_incoming),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (load_select) begin
      pending_engine  <= entry_engine[following_entry];
      pending_count   <= entry_table_count[following_entry];
      pending_address <= entry_table_address[following_entry];
    end else begin
      pending_engine  <= assembly_engine;
      pending_count   <= assembly_table_count;
      pending_address <= assembly_table_address;
    end
  end

  // ==========================================================================
  // Queue head
  // ==========================================================================

  assign job.job_id      = entry_job_id[read_entry];
  assign job.engine      = entry_engine[read_entry];
  assign job.table_count = entry_table_count[read_entry];
  assign job.table_start = entry_table_start[read_entry];
  assign job.data_length = entry_data_length[read_entry];
  assign job.error       = entry_format[read_entry] ? ERROR_FORMAT : ERROR_NONE;

  assign job_line         = entry_line[read_entry];
  assign job_result_valid = entry_result_valid[read_entry];
  assign job_hit          = entry_hit[read_entry];
  assign job_way          = entry_way[read_entry];

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // Room is kept for the entry being written, the beat that may be taken at
  // the next edge and the beat after it, since any beat can carry tlast
  logic [3:0] queue_level;
  logic [4:0] queue_commit;

  assign queue_level  = write_pointer - read_pointer;
  assign queue_commit = {1'b0, queue_level} - {4'd0, queue_pop} + {4'd0, descriptor_end} + {4'd0, s_desc_tready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_desc_tready  <= 1'b0;
      count_accepted <= 1'b0;
    end else begin
      s_desc_tready  <= queue_commit <= 5'd7;
      count_accepted <= descriptor_end;
    end
  end

endmodule
