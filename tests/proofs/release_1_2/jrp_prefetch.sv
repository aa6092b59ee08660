// ============================================================================
// jrp_prefetch.sv  Scatter-gather entry rings per engine
// ============================================================================

module jrp_prefetch
  import jrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Table reservation
  input  logic         table_req_valid,
  output logic         table_req_ready,
  input  logic [2:0]   table_req_engine,
  input  logic [39:4]  table_req_address,
  input  logic [3:0]   table_req_count,
  output logic [4:0]   table_req_start,

  // Table read requests
  output logic         table_ar_valid,
  input  logic         table_ar_ready,
  output logic [39:4]  table_ar_address,
  output logic [2:0]   table_ar_engine,
  output logic [2:0]   table_ar_length,

  // Read beats
  input  logic         r_valid,
  input  logic [3:0]   r_id,
  input  logic [127:0] r_data,
  input  logic         r_error,
  input  logic         r_last,

  // Entry reads
  input  logic         entry_req_valid,
  input  logic [2:0]   entry_req_engine,
  input  logic [4:0]   entry_req_slot,
  output logic         entry_valid,
  output logic [119:0] entry_data,
  output logic         entry_error,

  // Entry frees
  input  logic         free_valid,
  input  logic [2:0]   free_engine,
  input  logic [3:0]   free_count
);

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  // Pointers carry a wrap bit above the 5-bit slot number
  wire [7:0][5:0] allocate_pointer;
  wire [7:0][5:0] arrival_pointer;
  wire [7:0][5:0] free_pointer;

  // ==========================================================================
  // Reservation
  // ==========================================================================

  // A reservation is accepted together with its read request, which goes
  // straight to the AR output register and saves a cycle of round trip. The
  // free slots of every ring come from registers alone to keep the handshake
  // short.
  wire [7:0][5:0] ring_room;

  logic reserve_space;
  logic reserve_accept;

  assign reserve_space   = {2'd0, table_req_count} <= ring_room[table_req_engine];
  assign table_req_ready = reserve_space && table_ar_ready;
  assign table_req_start = allocate_pointer[table_req_engine][4:0];
  assign reserve_accept  = table_req_valid && table_req_ready;

  assign table_ar_valid   = table_req_valid && reserve_space;
  assign table_ar_address = table_req_address;
  assign table_ar_engine  = table_req_engine;
  assign table_ar_length  = table_req_count[2:0] - 3'd1;

  // ==========================================================================
  // Beat arrival
  // ==========================================================================

  logic       beat_valid;
  logic [2:0] beat_engine;
  logic [5:0] beat_arrival;
  logic [7:0] beat_row;

  assign beat_valid   = r_valid && r_id[3];
  assign beat_engine  = r_id[2:0];
  assign beat_arrival = arrival_pointer[beat_engine];
  assign beat_row     = {beat_engine, beat_arrival[4:0]};

  // ==========================================================================
  // Entry reads
  // ==========================================================================

  wire [1:0]        held_valid;
  wire [1:0][7:0]   held_row;
  wire [1:0][120:0] held_data;

  logic [5:0] entry_free_pointer;
  logic [5:0] entry_arrival_pointer;
  logic [4:0] entry_offset;
  logic [5:0] entry_arrived;
  logic       entry_present;
  logic       entry_held;
  logic       forward_match_0;
  logic       forward_match_1;
  logic       read_enable;
  logic       read_pending;

  assign entry_free_pointer    = free_pointer[entry_req_engine];
  assign entry_arrival_pointer = arrival_pointer[entry_req_engine];
  assign entry_offset          = entry_req_slot - entry_free_pointer[4:0];
  assign entry_arrived         = entry_arrival_pointer - entry_free_pointer;
  assign entry_present         = {1'b0, entry_offset} < entry_arrived;
  assign forward_match_0       = held_valid[0] && held_row[0] == {entry_req_engine, entry_req_slot};
  assign forward_match_1       = held_valid[1] && held_row[1] == {entry_req_engine, entry_req_slot};
  assign entry_held            = (forward_match_0 || forward_match_1) && entry_present;

  // A read takes the port unless an arriving beat would find no free hold
  // slot, and waits for its own data to be returned
  assign read_enable = entry_req_valid && entry_present && !entry_held && !read_pending && !entry_valid
                    && !(beat_valid && held_valid == 2'b11);

  // Entry forward
  // A requested entry that arrives while the request waits, or that waits in
  // a hold slot, is taken straight from there. This saves two cycles on a late
  // table read, and a held beat would otherwise wait behind a stream of beats.
  // The arriving beat takes priority, and a hold slot answers only for an
  // entry that has arrived, because a slot may still hold the row's previous
  // occupant.
  logic         forward_beat;
  logic         forward_enable;
  logic         forward_select;
  logic [120:0] forward_next;

  assign forward_beat    = beat_valid && beat_row == {entry_req_engine, entry_req_slot};
  assign forward_enable  = entry_req_valid && (forward_beat || entry_held) && !read_pending && !entry_valid;

  always_comb begin
    if (forward_beat) begin
      forward_next = {r_error, r_data[119:0]};
    end else if (forward_match_0) begin
      forward_next = held_data[0];
    end else if (forward_match_1) begin
      forward_next = held_data[1];
    end else begin
      forward_next = {r_error, r_data[119:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      entry_valid    <= 1'b0;
      forward_select <= 1'b0;
    end else begin
      read_pending <= read_enable;
      entry_valid  <= read_pending || forward_enable;
      if (read_pending || forward_enable) begin
        forward_select <= forward_enable;
      end
    end
  end

  // ==========================================================================
  // Held beats
  // ==========================================================================

  // Beats that meet a read wait in two slots for free cycles of the macros,
  // so the read channel is never stalled. The slots are written back in any
  // order, since a slot whose row receives a newer beat is cancelled.
  logic       write_enable;
  logic [1:0] write_held;
  logic [1:0] held_load;

  assign write_enable  = (held_valid != 2'b00 || beat_valid) && !read_enable;
  assign write_held[0] = write_enable && held_valid[0];
  assign write_held[1] = write_enable && held_valid[1] && !held_valid[0];

  // An arriving beat goes to the slot written back in this cycle, else to a free one
  always_comb begin
    held_load = 2'b00;
    if (beat_valid && (held_valid != 2'b00 || read_enable)) begin
      if (write_held != 2'b00) begin
        held_load = write_held;
      end else if (!held_valid[0]) begin
        held_load = 2'b01;
      end else begin
        held_load = 2'b10;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_held

    logic         slot_clock;
    logic         slot_load;
    logic         slot_cancel;
    logic         valid_q;
    logic [7:0]   row_q;
    logic [120:0] data_q;

    assign slot_load   = held_load[k];
    assign slot_cancel = beat_valid && row_q == beat_row;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (slot_load) begin
        valid_q <= 1'b1;
      end else if (write_held[k] || slot_cancel) begin
        valid_q <= 1'b0;
      end
    end

    jrp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      row_q  <= beat_row;
      data_q <= {r_error, r_data[119:0]};
    end

    assign held_valid[k] = valid_q;
    assign held_row[k]   = row_q;
    assign held_data[k]  = data_q;

  end

  // ==========================================================================
  // Entry macros
  // ==========================================================================

  // Row {engine, slot}: bits [119:0] are the entry, bit 120 its read error
  logic [7:0]   write_row;
  logic [120:0] write_data;
  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  always_comb begin
    if (held_valid[0]) begin
      write_row  = held_row[0];
      write_data = held_data[0];
    end else if (held_valid[1]) begin
      write_row  = held_row[1];
      write_data = held_data[1];
    end else begin
      write_row  = beat_row;
      write_data = {r_error, r_data[119:0]};
    end
  end

  assign sram_enable     = write_enable || read_enable;
  assign sram_address    = read_enable ? {entry_req_engine, entry_req_slot} : write_row;
  assign sram_write_data = {7'd0, write_data};

  jrp_sram_256x64 u_entry_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_enable),
    .address    (sram_address),
    .write_data (sram_write_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  jrp_sram_256x64 u_entry_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_enable),
    .address    (sram_address),
    .write_data (sram_write_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // Capture beside the macros
  logic capture_clock;

  jrp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  logic [119:0] capture_data;
  logic         capture_error;

  always_ff @(posedge capture_clock) begin
    capture_data  <= sram_read_data[119:0];
    capture_error <= sram_read_data[120];
  end

  logic         forward_clock;
  logic [120:0] forward_q;

  jrp_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_q <= forward_next;
  end

  assign entry_data  = forward_select ? forward_q[119:0] : capture_data;
  assign entry_error = forward_select ? forward_q[120] : capture_error;

  // ==========================================================================
  // Pointer updates
  // ==========================================================================

  // Frees are held until their entries have arrived, so a slot whose read is
  // still outstanding is never handed out again
  for (genvar e = 0; e < 8; e++) begin : g_engine

    logic [5:0] allocate_q;
    logic [5:0] arrival_q;
    logic [5:0] free_q;
    logic [5:0] pending_q;
    logic [3:0] incoming;
    logic [5:0] available;
    logic [5:0] ring_negative;

    assign incoming  = (free_valid && free_engine == e) ? free_count : 4'd0;
    assign available = arrival_q - free_q;

    // Free slots are 32 minus the slots in use, the negated use with bit 5 inverted
    assign ring_negative = free_q - allocate_q;
    assign ring_room[e]  = {~ring_negative[5], ring_negative[4:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        allocate_q <= 6'd0;
        arrival_q  <= 6'd0;
        free_q     <= 6'd0;
        pending_q  <= 6'd0;
      end else begin
        if (reserve_accept && table_req_engine == e) begin
          allocate_q <= allocate_q + {2'd0, table_req_count};
        end

        if (beat_valid && beat_engine == e) begin
          arrival_q <= arrival_q + 6'd1;
        end

        if (pending_q <= available) begin
          free_q    <= free_q + pending_q;
          pending_q <= {2'd0, incoming};
        end else begin
          free_q    <= arrival_q;
          pending_q <= pending_q - available + {2'd0, incoming};
        end
      end
    end

    assign allocate_pointer[e] = allocate_q;
    assign arrival_pointer[e]  = arrival_q;
    assign free_pointer[e]     = free_q;

  end

endmodule
