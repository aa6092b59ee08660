// ============================================================================
// jrp_dispatch.sv  Message packing, credits and window allocation
// ============================================================================

module jrp_dispatch
  import jrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Command from the interpreter
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  jrp_cmd_t     cmd,

  // Key result
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [255:0] key_data,
  input  logic         key_error,

  // Table entry read and free
  output logic         entry_req_valid,
  output logic [2:0]   entry_req_engine,
  output logic [4:0]   entry_req_slot,
  input  logic         entry_valid,
  input  logic [119:0] entry_data,
  input  logic         entry_error,
  output logic         free_valid,
  output logic [2:0]   free_engine,
  output logic [3:0]   free_count,

  // Window allocation
  input  logic         window_free,
  input  logic [5:0]   window_tag,
  output logic         alloc_valid,
  output logic         alloc_done,
  output logic [2:0]   alloc_error,
  output logic [2:0]   alloc_engine,
  output logic [15:0]  alloc_job_id,

  // Configuration and counters
  input  logic [7:0]   engine_enable,
  input  logic [31:0]  credit_init,
  input  logic [7:0]   credit_load,
  output logic         count_dispatched,
  output logic [2:0]   count_engine,

  // Dispatch port
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [127:0] dsp_data,
  output logic [2:0]   dsp_engine,
  output logic         dsp_last,
  input  logic [7:0]   dsp_credit
);

  // ==========================================================================
  // Table entry request
  // ==========================================================================

  // The entry of the command waiting at the interpreter is requested before
  // the command is taken, so that it is in hand when beat 3 is due. Two
  // entries are held: the one of the message being sent and the next. An
  // entry that arrives while none is held goes straight on to beat 3, which
  // saves a cycle whenever a table read returns late.
  logic         cmd_entry;
  logic         cmd_requested_q;
  logic         request_issue;
  logic         entry_take;
  logic [1:0]   entry_count_q;
  logic         entry_write_q;
  logic         entry_read_q;
  logic         entry_pop;
  logic [120:0] entry_buffer [2];
  logic [120:0] entry_head;
  logic         entry_bypass;
  logic [120:0] entry_current;

  assign cmd_entry     = cmd.has_table && (cmd.job.error == ERROR_NONE);
  assign entry_take    = entry_req_valid && entry_valid;
  assign request_issue = cmd_valid && cmd_entry && !cmd_requested_q
                      && (!entry_req_valid || entry_valid)
                      && ((2'(entry_req_valid) + entry_count_q) < 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_req_valid <= 1'b0;
      cmd_requested_q <= 1'b0;
    end else begin
      if (request_issue) begin
        entry_req_valid <= 1'b1;
      end else if (entry_valid) begin
        entry_req_valid <= 1'b0;
      end

      if (cmd_ready) begin
        cmd_requested_q <= 1'b0;
      end else if (request_issue) begin
        cmd_requested_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_issue) begin
      entry_req_engine <= cmd.job.engine;
      entry_req_slot   <= cmd.job.table_start + 5'(cmd.table_index);
    end
  end

  // Entry buffer
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [120:0] entry_stored;

    jrp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_take && (entry_write_q == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_stored <= {entry_error, entry_data};
    end

    assign entry_buffer[e] = entry_stored;
  end

  assign entry_head    = entry_buffer[entry_read_q];
  assign entry_bypass  = entry_take && (entry_count_q == 2'd0);
  assign entry_current = entry_bypass ? {entry_error, entry_data} : entry_head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count_q <= 2'd0;
      entry_write_q <= 1'b0;
      entry_read_q  <= 1'b0;
    end else begin
      entry_count_q <= entry_count_q + 2'(entry_take) - 2'(entry_pop);
      if (entry_take) begin
        entry_write_q <= !entry_write_q;
      end
      if (entry_pop) begin
        entry_read_q <= !entry_read_q;
      end
    end
  end

  // ==========================================================================
  // Pack register
  // ==========================================================================

  // A command is taken with its key, and only into an empty pack register, so
  // that no ready signal toward the interpreter or key store depends on
  // dsp_ready.
  logic         pack_valid_q;
  logic [1:0]   pack_beat_q;
  logic [2:0]   pack_error_q;
  logic [2:0]   pack_engine_q;
  logic [15:0]  pack_job_id_q;
  logic [3:0]   pack_table_count_q;
  logic         pack_has_key_q;
  logic         pack_has_table_q;
  logic [119:0] pack_header_q;
  logic [255:0] pack_key_q;

  logic         pack_load;
  logic [2:0]   load_error;
  logic         pack_good;
  logic         pack_leave;

  assign pack_load = cmd_valid && !pack_valid_q
                  && (!cmd.has_key || key_valid)
                  && (!cmd_entry || cmd_requested_q || request_issue);
  assign cmd_ready = pack_load;
  assign key_ready = pack_load && cmd.has_key;
  assign pack_good = (pack_error_q == ERROR_NONE);

  // Earliest error first. The engine enable is checked in the pack register,
  // in every cycle before the header leaves.
  always_comb begin
    if (cmd.job.error != ERROR_NONE) begin
      load_error = cmd.job.error;
    end else if (cmd.has_key && key_error) begin
      load_error = ERROR_KEY;
    end else begin
      load_error = ERROR_NONE;
    end
  end

  logic header_clk;
  logic key_low_clk;
  logic key_high_clk;

  jrp_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  jrp_clock_gate u_key_low_gate (
    .clk         (clk),
    .enable      (key_ready),
    .test_enable (scan_en),
    .gated_clk   (key_low_clk)
  );

  jrp_clock_gate u_key_high_gate (
    .clk         (clk),
    .enable      (key_ready),
    .test_enable (scan_en),
    .gated_clk   (key_high_clk)
  );

  always_ff @(posedge header_clk) begin
    pack_header_q      <= {cmd.job.data_length, cmd.job.job_id, cmd.store_address, cmd.operation};
    pack_engine_q      <= cmd.job.engine;
    pack_job_id_q      <= cmd.job.job_id;
    pack_table_count_q <= cmd.job.table_count;
    pack_has_key_q     <= cmd.has_key;
    pack_has_table_q   <= cmd_entry;
  end

  always_ff @(posedge key_low_clk) begin
    pack_key_q[127:0] <= key_data[127:0];
  end

  always_ff @(posedge key_high_clk) begin
    pack_key_q[255:128] <= key_data[255:128];
  end

  // ==========================================================================
  // Beat selection
  // ==========================================================================

  // The header waits for its engine's enable and a credit. Beat 3 and a
  // stopped job allocate the window entry, so they wait for window_free,
  // read at least two cycles after the previous allocation so that the
  // tracker has counted it. A beat is pushed whenever the skid is empty and
  // never waits for dsp_ready.
  logic [3:0]   credit_q [8];
  logic         tail_valid_q;
  logic         tail_table_q;
  logic         alloc_pending_q;
  logic         alloc_recent_q;

  logic         skid_valid_q;
  logic         push_open;
  logic         engine_on;
  logic         allocation_open;
  logic         entry_in_hand;
  logic         send_header;
  logic         send_key_low;
  logic         send_key_high;
  logic         send_entry;
  logic         push;
  logic         abort;
  logic [127:0] push_data;

  assign push_open       = !skid_valid_q;
  assign engine_on       = engine_enable[pack_engine_q];
  assign allocation_open = window_free && !alloc_pending_q && !alloc_valid && !alloc_recent_q;
  assign entry_in_hand   = (entry_count_q != 2'd0) || entry_bypass;
  assign abort           = tail_table_q && entry_current[120];

  assign send_header   = push_open && pack_valid_q && pack_good && (pack_beat_q == 2'd0)
                      && !tail_valid_q && engine_on && (credit_q[pack_engine_q] != 4'd0);
  assign send_key_low  = push_open && pack_valid_q && (pack_beat_q == 2'd1);
  assign send_key_high = push_open && pack_valid_q && (pack_beat_q == 2'd2);
  assign send_entry    = push_open && tail_valid_q && (!tail_table_q || entry_in_hand) && allocation_open;
  assign push          = send_header || send_key_low || send_key_high || send_entry;

  assign pack_leave = pack_valid_q && !pack_good && !tail_valid_q && allocation_open
                   && (!pack_has_table_q || entry_in_hand);
  assign entry_pop  = (send_entry && tail_table_q) || (pack_leave && pack_has_table_q);

  // The beat is chosen from registered state alone. Only beat 3 can be
  // pushed while the tail is held.
  always_comb begin
    if (tail_valid_q) begin
      push_data = {window_tag, abort, 1'b0, (tail_table_q && !abort) ? entry_current[119:0] : 120'd0};
    end else if (pack_beat_q == 2'd0) begin
      push_data = {8'h00, pack_header_q};
    end else if (!pack_has_key_q) begin
      push_data = 128'd0;
    end else if (pack_beat_q == 2'd1) begin
      push_data = pack_key_q[127:0];
    end else begin
      push_data = pack_key_q[255:128];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid_q    <= 1'b0;
      pack_beat_q     <= 2'd0;
      pack_error_q    <= ERROR_NONE;
      tail_valid_q    <= 1'b0;
      tail_table_q    <= 1'b0;
      alloc_pending_q <= 1'b0;
      alloc_recent_q  <= 1'b0;
    end else begin
      if (pack_load) begin
        pack_error_q <= load_error;
      end else if (pack_valid_q && pack_good && (pack_beat_q == 2'd0) && !engine_on) begin
        pack_error_q <= ERROR_DISABLED;
      end

      if (pack_load) begin
        pack_valid_q <= 1'b1;
        pack_beat_q  <= 2'd0;
      end else if (pack_leave || send_key_high) begin
        pack_valid_q <= 1'b0;
      end else if (send_header || send_key_low) begin
        pack_beat_q  <= pack_beat_q + 2'd1;
      end

      if (send_key_high) begin
        tail_valid_q <= 1'b1;
        tail_table_q <= pack_has_table_q;
      end else if (send_entry) begin
        tail_valid_q <= 1'b0;
      end

      if (send_entry) begin
        alloc_pending_q <= 1'b1;
      end else if (alloc_valid) begin
        alloc_pending_q <= 1'b0;
      end

      alloc_recent_q <= alloc_valid;
    end
  end

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  // dsp_ready reaches only the output register's load, the skid valid and the
  // two acceptance flops below. A beat pushed while the output register is
  // held waits in the skid, and the push stops until the skid is empty again.
  logic         out_free;
  logic         out_load;
  logic         out_header_q;
  logic         skid_clk;
  logic [127:0] skid_data_q;
  logic         skid_last_q;
  logic         skid_header_q;
  logic         out_clk;
  logic         next_header;

  assign out_free    = !dsp_valid || dsp_ready;
  assign out_load    = out_free && (skid_valid_q || push);
  assign next_header = skid_valid_q ? skid_header_q : send_header;

  jrp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q   <= push_data;
    skid_last_q   <= send_entry;
    skid_header_q <= send_header;
  end

  jrp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dsp_data <= skid_valid_q ? skid_data_q : push_data;
  end

  // The header's engine is still in the pack register while the header
  // waits in the skid
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_last     <= 1'b0;
      dsp_engine   <= 3'd0;
      out_header_q <= 1'b0;
    end else begin
      dsp_last     <= skid_valid_q ? skid_last_q : send_entry;
      out_header_q <= next_header;
      if (next_header) begin
        dsp_engine <= pack_engine_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      dsp_valid    <= skid_valid_q || push || (dsp_valid && !dsp_ready);
      skid_valid_q <= (dsp_valid && !dsp_ready) && (skid_valid_q || push);
    end
  end

  // ==========================================================================
  // Allocation and free
  // ==========================================================================

  // The job's engine, job_id and table count are kept from the last key beat
  // (or from a stopped job leaving), when the previous allocation has already
  // been sent. The entries are freed in the cycle after the allocation, so
  // free_valid does not depend on dsp_ready.
  logic alloc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_done  <= 1'b0;
      alloc_error <= ERROR_NONE;
      free_valid  <= 1'b0;
    end else begin
      alloc_valid <= pack_leave || (dsp_valid && dsp_ready && dsp_last);
      free_valid  <= alloc_valid && (free_count != 4'd0);

      if (pack_leave) begin
        alloc_done  <= 1'b1;
        alloc_error <= pack_error_q;
      end else if (send_entry) begin
        alloc_done  <= abort;
        alloc_error <= abort ? ERROR_TABLE : ERROR_NONE;
      end
    end
  end

  jrp_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (pack_leave || send_key_high),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_engine <= 3'd0;
      alloc_job_id <= 16'd0;
      free_count   <= 4'd0;
    end else begin
      alloc_engine <= pack_engine_q;
      alloc_job_id <= pack_job_id_q;
      free_count   <= pack_table_count_q;
    end
  end

  assign free_engine = alloc_engine;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [7:0] credit_pulse_q;
  logic       header_taken_q;
  logic       credit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pulse_q <= 8'd0;
      header_taken_q <= 1'b0;
    end else begin
      credit_pulse_q <= dsp_credit;
      header_taken_q <= dsp_valid && dsp_ready && out_header_q;
    end
  end

  jrp_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      ((credit_load != 8'd0) || (credit_pulse_q != 8'd0) || header_taken_q),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  // A credit pulse at 15 is dropped, so the count saturates. A pulse in the
  // same cycle as a header acceptance still cancels it.
  for (genvar e = 0; e < 8; e++) begin : g_credit
    logic taken;
    logic full;
    logic pulse;

    assign taken = header_taken_q && (dsp_engine == 3'(e));
    assign full  = &credit_q[e];
    assign pulse = credit_pulse_q[e] && !(full && !taken);

    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[e] <= 4'd4;
      end else if (credit_load[e]) begin
        credit_q[e] <= credit_init[4 * e +: 4];
      end else begin
        credit_q[e] <= credit_q[e] + 4'(pulse) - 4'(taken);
      end
    end
  end

  assign count_dispatched = header_taken_q;
  assign count_engine     = dsp_engine;

endmodule
