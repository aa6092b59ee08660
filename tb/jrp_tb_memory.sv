// ============================================================================
// jrp_tb_memory.sv  AXI4 read subordinate with per-ID ordering
// ============================================================================

`timescale 1ns/1ps

module jrp_tb_memory
  import jrp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [35:0] granule;
    int          length;
    int          beat;
    longint      ready_cycle;
  } burst_t;

  burst_t      queue [16][$];
  int unsigned state;
  int          current;
  bit          held_valid;
  logic [3:0]  held_id;
  logic [39:0] held_address;
  logic [7:0]  held_length;
  logic [2:0]  held_size;
  logic [1:0]  held_burst;

  // Ring rows of the table beats, counted per engine from the core reset
  int          ring_beats [8];
  bit          row_seen   [8][32];
  longint      row_cycle  [8][32];
  longint      run_start;
  longint      last_beat_cycle;

  initial begin
    state = model_seed(11);
    arready = 1'b0;
    rvalid  = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
  end

  // ==========================================================================
  // Address checks
  // ==========================================================================

  function automatic void check_mapped(logic [35:0] granule, int beats, logic [1:0] kind,
                                       string what);
    for (int i = 0; i < beats; i++) begin
      if (!image_kind.exists(granule + 36'(i))) begin
        fail($sformatf("%s read of unmapped address 0x%010x", what, {granule + 36'(i), 4'h0}));
        return;
      end
      if (image_kind[granule + 36'(i)] != kind) begin
        fail($sformatf("%s read of address 0x%010x, which holds no %s", what,
                       {granule + 36'(i), 4'h0}, what));
        return;
      end
    end
  endfunction

  function automatic void check_table_read(int engine, logic [39:0] address, int length);
    int index;
    index = read_pointer[engine];
    while (index < read_end && int'(read_words[index][42:40]) != engine) begin
      index++;
    end
    if (index >= read_end) begin
      fail($sformatf("unexpected table read for engine %0d at 0x%010x", engine, address));
      return;
    end
    if (address[39:4] != read_words[index][35:0] || length != int'(read_words[index][39:36])) begin
      fail($sformatf("table read for engine %0d: address 0x%010x arlen %0d, expected 0x%010x arlen %0d",
                     engine, address, length, {read_words[index][35:0], 4'h0},
                     read_words[index][39:36]));
    end
    read_pointer[engine] = index + 1;
  endfunction

  // Fills follow from the job order and the replacement rule
  function automatic void check_line_fill(logic [39:0] address);
    if (!check_fills) begin
      return;
    end
    if (fill_pointer >= fill_end) begin
      fail($sformatf("line fill at 0x%010x, where every line expected is cached", address));
    end else if (address[39:4] != fill_words[fill_pointer]) begin
      fail($sformatf("line fill %0d at 0x%010x, expected 0x%010x", fill_pointer - fill_first,
                     address, {fill_words[fill_pointer], 4'h0}));
    end
    fill_pointer++;
  endfunction

  // Key fills follow from the job order, the slot named and the slot's tag
  function automatic void check_key_fill(logic [39:0] address);
    if (!check_key_fills) begin
      return;
    end
    if (key_fill_pointer >= key_fill_end) begin
      fail($sformatf("key fill at 0x%010x, where every key expected is in its slot", address));
    end else if (address[39:4] != fill_words[key_fill_pointer]) begin
      fail($sformatf("key fill %0d at 0x%010x, expected 0x%010x", key_fill_pointer - key_fill_first,
                     address, {fill_words[key_fill_pointer], 4'h0}));
    end
    key_fill_pointer++;
  endfunction

  function automatic void check_request(logic [3:0] id, logic [39:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    if (size != 3'd4) begin
      fail($sformatf("arsize %0d on id %0d", size, id));
    end
    if (burst != 2'd1) begin
      fail($sformatf("arburst %0d on id %0d", burst, id));
    end
    if (id == 4'd0) begin
      if (length != 8'd3 || address[5:0] != 6'd0) begin
        fail($sformatf("line fill at 0x%010x arlen %0d", address, length));
      end
      check_mapped(address[39:4], 4, KIND_LINE, "line");
      check_line_fill(address);
    end else if (id == 4'd1) begin
      if (length != 8'd1 || address[4:0] != 5'd0) begin
        fail($sformatf("key fill at 0x%010x arlen %0d", address, length));
      end
      check_mapped(address[39:4], 2, KIND_KEY, "key");
      check_key_fill(address);
    end else if (id >= 4'd8) begin
      if (address[3:0] != 4'd0 || length > 8'd7 || 9'(address[11:4]) + 9'(length) > 9'd255) begin
        fail($sformatf("table read at 0x%010x arlen %0d", address, length));
      end
      check_table_read(int'(id) - 8, address, int'(length));
      check_mapped(address[39:4], int'(length) + 1, KIND_TABLE, "table");
    end else begin
      fail($sformatf("unused arid %0d", id));
    end
  endfunction

  // ==========================================================================
  // Requests and responses
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        queue[i].delete();
      end
      held_valid  = 1'b0;
      memory_idle = 1'b1;
      run_start = 0;
      last_beat_cycle = -2;
      for (int e = 0; e < 8; e++) begin
        ring_beats[e] = 0;
        for (int row = 0; row < 32; row++) begin
          row_seen[e][row] = 1'b0;
        end
      end
      arready    <= 1'b0;
      rvalid     <= 1'b0;
    end else begin

      // An address once shown is held until taken
      if (held_valid) begin
        if (!arvalid || arid != held_id || araddr != held_address || arlen != held_length
            || arsize != held_size || arburst != held_burst) begin
          fail("read address changed or withdrawn before arready");
        end
      end
      held_valid = arvalid && !arready;
      held_id = arid;
      held_address = araddr;
      held_length = arlen;
      held_size = arsize;
      held_burst = arburst;

      // Address taken in the cycle that just ended
      if (arvalid && arready) begin
        burst_t request;
        if (trace) begin
          $display("%0d ar id %0d 0x%010x len %0d", core_cycle - 1, arid, araddr, arlen);
        end
        check_request(arid, araddr, arlen, arsize, arburst);
        request.granule = araddr[39:4];
        request.length = int'(arlen) + 1;
        request.beat = 0;
        request.ready_cycle = core_cycle + longint'(random_range(state, mem_latency_min,
                                                                 mem_latency_max)) - 1;
        if (arid >= 4'd8 && table_latency_max > 0) begin
          request.ready_cycle = core_cycle + longint'(random_range(state, table_latency_min,
                                                                   table_latency_max)) - 1;
        end
        queue[arid].push_back(request);
        last_progress_cycle = core_cycle;
      end

      // Beat taken in the cycle that just ended
      if (rvalid && rready) begin
        if (trace) begin
          $display("%0d r id %0d %032x resp %0d last %0d", core_cycle - 1, rid, rdata, rresp, rlast);
        end
        if (core_cycle - 1 != last_beat_cycle + 1) begin
          run_start = core_cycle - 1;
        end
        last_beat_cycle = core_cycle - 1;

        // A table beat fills the next row of its engine's ring
        if (current >= 8) begin
          int engine;
          int row;
          engine = current - 8;
          row = ring_beats[engine] % 32;
          table_beat_cycle[queue[current][0].granule + 36'(queue[current][0].beat)] = core_cycle - 1;
          if (row_seen[engine][row] && row_cycle[engine][row] >= run_start) begin
            row_reuse_count++;
          end
          row_seen[engine][row] = 1'b1;
          row_cycle[engine][row] = core_cycle - 1;
          ring_beats[engine]++;
        end
        queue[current][0].beat++;
        if (queue[current][0].beat == queue[current][0].length) begin
          void'(queue[current].pop_front());
        end
      end

      // Next beat: any ID whose oldest burst is due, one beat at a time
      if (!rvalid || rready) begin
        int candidates [$];
        candidates.delete();
        for (int i = 0; i < 16; i++) begin
          if (queue[i].size() > 0 && queue[i][0].ready_cycle <= core_cycle) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() > 0 && !random_percent(state, r_gap_percent)) begin
          logic [35:0] granule;
          current = candidates[random_range(state, 0, candidates.size() - 1)];
          granule = queue[current][0].granule + 36'(queue[current][0].beat);
          rvalid <= 1'b1;
          rid    <= 4'(current);
          rdata  <= image_data[granule];
          rresp  <= image_response[granule];
          rlast  <= queue[current][0].beat == queue[current][0].length - 1;
        end else begin
          rvalid <= 1'b0;
          rid    <= 4'(state);
          rdata  <= {4{random_next(state)}};
          rresp  <= 2'(state >> 7);
          rlast  <= state[9];
        end
      end

      arready <= random_percent(state, ar_ready_percent);

      memory_idle = 1'b1;
      for (int i = 0; i < 16; i++) begin
        if (queue[i].size() > 0) begin
          memory_idle = 1'b0;
        end
      end
    end
  end

endmodule
