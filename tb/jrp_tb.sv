// ============================================================================
// jrp_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module jrp_tb;
  import jrp_tb_pkg::*;

  // Minimum reset length, in cfg_clk cycles
  localparam int  RESET_CFG_CYCLES = 8;
  localparam real CFG_PERIOD_NS    = 20.0;
  localparam int  PROGRESS_LIMIT   = 6000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic cfg_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;
  logic test_mode  = 1'b1;

  // The port models leave reset with the block, or later after a random start
  logic environment_ready = 1'b1;
  wire  environment_rst_n = core_rst_n && environment_ready;
  real  core_period_ns = 7.142;
  real  cfg_phase_ns;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.142;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < test_name.len(); i++) begin
      phase_seed = phase_seed * 31 + int'(test_name[i]);
    end
    cfg_phase_ns = real'(phase_seed % 20000) / 1000.0;
    #(cfg_phase_ns);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Events seen at the pins over the last 16 cycles, for counter snapshot bounds
  int unsigned history [COUNTER_WORDS][16];

  always @(negedge core_clk) begin
    core_cycle++;
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      history[i][core_cycle[3:0]] = seen[i];
    end
  end

  // ==========================================================================
  // Block and environment
  // ==========================================================================

  logic         s_desc_tvalid;
  logic         s_desc_tready;
  logic [63:0]  s_desc_tdata;
  logic         s_desc_tlast;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         dsp_valid;
  logic         dsp_ready;
  logic [127:0] dsp_data;
  logic [2:0]   dsp_engine;
  logic         dsp_last;
  logic [7:0]   dsp_credit;
  logic         sts_valid;
  logic         sts_ready;
  logic [23:0]  sts_data;
  logic         m_cpl_tvalid;
  logic         m_cpl_tready;
  logic [63:0]  m_cpl_tdata;
  logic         m_cpl_tlast;
  logic         csr_req;
  logic         csr_we;
  logic [9:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         csr_err;
  logic [7:0]   scan_out;

  jrp dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .s_desc_tvalid (s_desc_tvalid),
    .s_desc_tready (s_desc_tready),
    .s_desc_tdata  (s_desc_tdata),
    .s_desc_tlast  (s_desc_tlast),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (dsp_ready),
    .dsp_data      (dsp_data),
    .dsp_engine    (dsp_engine),
    .dsp_last      (dsp_last),
    .dsp_credit    (dsp_credit),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .sts_data      (sts_data),
    .m_cpl_tvalid  (m_cpl_tvalid),
    .m_cpl_tready  (m_cpl_tready),
    .m_cpl_tdata   (m_cpl_tdata),
    .m_cpl_tlast   (m_cpl_tlast),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .csr_err       (csr_err)
  );

  jrp_tb_ring_dma u_dma (
    .clk    (core_clk),
    .rst_n  (environment_rst_n),
    .tvalid (s_desc_tvalid),
    .tready (s_desc_tready),
    .tdata  (s_desc_tdata),
    .tlast  (s_desc_tlast)
  );

  jrp_tb_memory u_memory (
    .clk     (core_clk),
    .rst_n   (environment_rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  jrp_tb_engines u_engines (
    .clk        (core_clk),
    .rst_n      (environment_rst_n),
    .dsp_valid  (dsp_valid),
    .dsp_ready  (dsp_ready),
    .dsp_data   (dsp_data),
    .dsp_engine (dsp_engine),
    .dsp_last   (dsp_last),
    .dsp_credit (dsp_credit),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data)
  );

  jrp_tb_ring_writer u_writer (
    .clk    (core_clk),
    .rst_n  (environment_rst_n),
    .tvalid (m_cpl_tvalid),
    .tready (m_cpl_tready),
    .tdata  (m_cpl_tdata),
    .tlast  (m_cpl_tlast)
  );

  jrp_tb_csr_master u_csr (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .req   (csr_req),
    .we    (csr_we),
    .addr  (csr_addr),
    .wdata (csr_wdata),
    .ack   (csr_ack),
    .rdata (csr_rdata),
    .err   (csr_err)
  );

  // ==========================================================================
  // Port rules around reset
  // ==========================================================================

  int core_since_release;
  bit tready_seen;
  int cfg_since_release;

  // Outputs of a core that has never been reset are not judged
  bit core_rules_active = 1'b1;

  // Random start
  int random_kind = 0;
  int start_ones;

  always @(posedge core_clk) begin
    if (trace && core_rules_active && core_since_release < 6) begin
      $display("%0d pins core_rst_n %0d tready %0d sts_valid %0d sts_ready %0d rready %0d", core_cycle,
               core_rst_n, s_desc_tready, sts_valid, sts_ready, m_axi_rready);
    end
    if (!core_rules_active) begin
      core_since_release = 0;
      tready_seen = 1'b0;
    end else if (!core_rst_n) begin
      core_since_release = 0;
      tready_seen = 1'b0;
      if (s_desc_tready || m_axi_arvalid || m_axi_rready || dsp_valid || sts_ready
          || m_cpl_tvalid) begin
        fail($sformatf("core outputs active in core reset: tready %0d arvalid %0d rready %0d dsp_valid %0d sts_ready %0d cpl_tvalid %0d",
                       s_desc_tready, m_axi_arvalid, m_axi_rready, dsp_valid, sts_ready,
                       m_cpl_tvalid));
      end
    end else begin
      core_since_release++;
      tready_seen |= s_desc_tready;
      if (core_since_release == 5 && !tready_seen) begin
        fail("s_desc_tready not high within 4 cycles of the core reset's end");
      end
      if (core_since_release >= 5) begin
        if (!m_axi_rready || !sts_ready) begin
          fail($sformatf("m_axi_rready %0d sts_ready %0d out of reset", m_axi_rready,
                         sts_ready));
        end
        if ($isunknown({s_desc_tready, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                        m_axi_arburst, m_axi_arvalid, m_axi_rready, dsp_valid, dsp_data,
                        dsp_engine, dsp_last, sts_ready, m_cpl_tvalid, m_cpl_tdata,
                        m_cpl_tlast})) begin
          fail("unknown value on a core output");
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_since_release = 0;
    end else begin
      cfg_since_release++;
      if (cfg_since_release >= 3 && $isunknown({csr_ack, csr_rdata, csr_err})) begin
        fail("unknown value on a register port output");
      end
    end
  end

  // ==========================================================================
  // Register access helpers
  // ==========================================================================

  // Values the registers hold, as last written
  logic [31:0] shadow_base_lo;
  logic [31:0] shadow_base_hi;
  logic [31:0] shadow_log2;
  logic [31:0] shadow_enable;
  logic [3:0]  shadow_credit [8];

  function automatic void shadow_reset();
    shadow_base_lo = 32'd0;
    shadow_base_hi = 32'd0;
    shadow_log2    = 32'd8;
    shadow_enable  = 32'd0;
    for (int e = 0; e < 8; e++) begin
      shadow_credit[e] = 4'd4;
      credit_limit[e]  = 4;
    end
  endfunction

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    u_csr.access(1'b1, address, data, read_data, error, done);
    if (!done || error) begin
      fail($sformatf("write of %08x to 0x%03x: done %0d csr_err %0d", data, address, done,
                     error));
    end
  endtask

  task automatic read_register(logic [9:0] address, logic [31:0] expected);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    u_csr.access(1'b0, address, 32'd0, read_data, error, done);
    if (!done || error || read_data != expected) begin
      fail($sformatf("read of 0x%03x: done %0d csr_err %0d data %08x, expected %08x", address,
                     done, error, read_data, expected));
    end
  endtask

  task automatic expect_error(bit write, logic [9:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    u_csr.access(write, address, data, read_data, error, done);
    if (!done || !error || read_data != 32'd0) begin
      fail($sformatf("%s of 0x%03x: done %0d csr_err %0d data %08x, expected an error",
                     write ? "write" : "read", address, done, error, read_data));
    end
  endtask

  function automatic logic [9:0] counter_address(int index);
    if (index >= C_DISPATCHED) begin
      return R_DISPATCHED + 10'(4 * (index - C_DISPATCHED));
    end
    return R_ACCEPTED + 10'(4 * index);
  endfunction

  function automatic logic [31:0] shadow_value(logic [9:0] address);
    case (address)
      R_RING_BASE_LO: return shadow_base_lo & 32'hFFFF_FFE0;
      R_RING_BASE_HI: return shadow_base_hi & 32'h0000_00FF;
      R_RING_LOG2:    return (shadow_log2[4:0] > 5'd16) ? 32'd16 : 32'(shadow_log2[4:0]);
      R_ENABLE:       return shadow_enable & 32'h0000_00FF;
      default:        return 32'(shadow_credit[(address - R_CREDIT) >> 2]);
    endcase
  endfunction

  // Counter snapshot between the events seen shortly before the request and at csr_ack
  task automatic read_counter_bounded(int index);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    int unsigned lower;
    int unsigned upper;
    lower = history[index][4'(core_cycle - 8)];
    u_csr.access(1'b0, counter_address(index), 32'd0, read_data, error, done);
    upper = seen[index];
    if (!done || error || read_data < lower || read_data > upper) begin
      fail($sformatf("counter 0x%03x read %0d (done %0d csr_err %0d), expected %0d to %0d",
                     counter_address(index), read_data, done, error, lower, upper));
    end
  endtask

  task automatic random_register_check(inout int unsigned state);
    int choice;
    choice = random_range(state, 0, 15);
    if (choice < COUNTER_WORDS) begin
      read_counter_bounded(choice);
    end else begin
      logic [9:0] address;
      address = choice == 12 ? R_RING_BASE_LO : choice == 13 ? R_RING_LOG2 :
                choice == 14 ? R_ENABLE : R_CREDIT + 10'(4 * random_range(state, 0, 7));
      read_register(address, shadow_value(address));
    end
  endtask

  task automatic check_reset_values();
    read_register(R_ID, ID_VALUE);
    read_register(R_CONTROL, 32'd0);
    read_register(R_RING_BASE_LO, 32'd0);
    read_register(R_RING_BASE_HI, 32'd0);
    read_register(R_RING_LOG2, 32'd8);
    read_register(R_ENABLE, 32'd0);
    for (int e = 0; e < 8; e++) begin
      read_register(R_CREDIT + 10'(4 * e), 32'd4);
    end
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      read_counter_bounded(i);
    end
  endtask

  // ==========================================================================
  // Segments
  // ==========================================================================

  bit      latency255;
  int      freeze_segment;
  int      freeze_base_beats = -1;
  bit      started [MAX_SEGMENTS];
  longint  segment_start;
  realtime reset_time;
  int unsigned sequence_state;

  function automatic void start_traffic(int segment);
    mem_latency_min    = field(segment, F_MEM_LAT_MIN);
    mem_latency_max    = field(segment, F_MEM_LAT_MAX);
    engine_latency_min = field(segment, F_ENG_LAT_MIN);
    engine_latency_max = field(segment, F_ENG_LAT_MAX);
    credit_delay_min   = field(segment, F_CREDIT_DELAY_MIN);
    credit_delay_max   = field(segment, F_CREDIT_DELAY_MAX);
    dsp_ready_percent  = field(segment, F_DSP_READY_PCT);
    cpl_ready_percent  = field(segment, F_CPL_READY_PCT);
    ar_ready_percent   = field(segment, F_AR_READY_PCT);
    r_gap_percent      = field(segment, F_R_GAP_PCT);
    slow_mask          = field(segment, F_SLOW_MASK);
    slow_credit_delay  = field(segment, F_SLOW_CREDIT_DELAY);
    dsp_low_period     = field(segment, F_DSP_LOW_PERIOD);
    dsp_low_length     = field(segment, F_DSP_LOW_LENGTH);
    cpl_low_period     = field(segment, F_CPL_LOW_PERIOD);
    cpl_low_length     = field(segment, F_CPL_LOW_LENGTH);
    stray_gap          = field(segment, F_STRAY_GAP);
    status_burst_period = field(segment, F_STATUS_BURST);
    table_latency_min  = field(segment, F_TABLE_LAT_MIN);
    table_latency_max  = field(segment, F_TABLE_LAT_MAX);
    edge_status_percent = field(segment, F_EDGE_STATUS);

    // Engines answer 255 cycles after the header, and memory answers in order, so that
    // the window alone can limit the rate
    if (latency255) begin
      mem_latency_min    = 20;
      mem_latency_max    = 20;
      engine_latency_min = 255;
      engine_latency_max = 255;
      credit_delay_min   = 1;
      credit_delay_max   = 4;
      dsp_ready_percent  = 100;
      cpl_ready_percent  = 100;
      ar_ready_percent   = 100;
      r_gap_percent      = 0;
      table_latency_max  = 0;
    end

    message_first   = field(segment, F_MSG_FIRST);
    message_pointer = message_first;
    message_end     = message_pointer + field(segment, F_MSG_COUNT);
    record_first    = field(segment, F_REC_FIRST);
    record_pointer  = record_first;
    record_end      = record_pointer + field(segment, F_REC_COUNT);
    read_first      = field(segment, F_TAR_FIRST);
    read_end        = read_first + field(segment, F_TAR_COUNT);
    fill_first      = field(segment, F_FILL_FIRST);
    fill_pointer    = fill_first;
    fill_end        = fill_first + field(segment, F_FILL_COUNT);
    check_fills     = (field(segment, F_FLAGS) & FLAG_CHECK_FILLS) != 0;
    key_fill_first   = field(segment, F_KEY_FILL_FIRST);
    key_fill_pointer = key_fill_first;
    key_fill_end     = key_fill_first + field(segment, F_KEY_FILL_COUNT);
    check_key_fills  = (field(segment, F_FLAGS) & FLAG_CHECK_KEY_FILLS) != 0;
    freeze_until    = core_cycle + longint'(field(segment, F_FREEZE));
    freeze_segment  = segment;
    for (int i = 0; i < 5; i++) begin
      stray_class[i] = 0;
    end
    tag_offset_known = 1'b0;
    stray_coverage  = (field(segment, F_FLAGS) & FLAG_STRAY_COVERAGE) != 0;
    check_forward   = (field(segment, F_FLAGS) & FLAG_CHECK_FORWARD) != 0;
    row_reuse_count = 0;
    for (int e = 0; e < 8; e++) begin
      read_pointer[e] = read_first;
      credit_peak[e]  = 0;
    end
    if ((field(segment, F_FLAGS) & FLAG_RESET_STRAYS) != 0) begin
      reset_stray_from = field(segment, F_REC_COUNT);
    end
    dma_done = 1'b0;
    last_progress_cycle = core_cycle;
    started[segment] = 1'b1;
    dma_start_segment = segment;
  endfunction

  task automatic setup_segment(int segment);
    int flags;
    flags = field(segment, F_FLAGS);
    apply_memory(segment);
    if ((flags & FLAG_SKIP_SETUP) == 0) begin
      shadow_base_lo = 32'(field(segment, F_BASE_LO));
      shadow_base_hi = 32'(field(segment, F_BASE_HI));
      shadow_log2    = 32'(field(segment, F_LOG2));
      shadow_enable  = 32'(field(segment, F_ENABLE));
      write_register(R_RING_BASE_LO, shadow_base_lo);
      write_register(R_RING_BASE_HI, shadow_base_hi);
      write_register(R_RING_LOG2, shadow_log2);
      write_register(R_ENABLE, shadow_enable);
      if ((flags & FLAG_SKIP_CREDIT_WRITE) == 0) begin
        for (int e = 0; e < 8; e++) begin
          shadow_credit[e] = 4'(field(segment, F_CREDITS) >> (4 * e));
          write_register(R_CREDIT + 10'(4 * e), 32'(shadow_credit[e]));
          credit_limit[e] = int'(shadow_credit[e]);
        end
      end
    end

    // Credits read back before the peak in use is held against them
    if ((flags & FLAG_CHECK_CREDIT_PEAK) != 0) begin
      for (int e = 0; e < 8; e++) begin
        read_register(R_CREDIT + 10'(4 * e), 32'(shadow_credit[e]));
      end
    end
    if ((flags & FLAG_INVALIDATE) != 0) begin
      write_register(R_CONTROL, 32'd1);
    end
  endtask

  function automatic bit segment_complete();
    return dma_done && record_pointer == record_end && message_pointer == message_end
           && engines_idle && memory_idle;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic check_progress();
    if (core_cycle - last_progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d of %0d records, %0d of %0d messages",
                     PROGRESS_LIMIT, record_pointer, record_end, message_pointer, message_end));
      finish();
    end
  endtask

  task automatic check_segment_end(int segment);
    int flags;
    flags = field(segment, F_FLAGS);

    // Table reads all issued
    for (int e = 0; e < 8; e++) begin
      for (int i = read_pointer[e]; i < read_end; i++) begin
        if (int'(read_words[i][42:40]) == e) begin
          fail($sformatf("segment %0d: table read %0d for engine %0d never issued", segment, i,
                         e));
          break;
        end
      end
    end

    // Line fills all made
    if (check_fills && fill_pointer != fill_end) begin
      fail($sformatf("segment %0d: %0d of %0d line fills made, next expected at 0x%010x", segment,
                     fill_pointer - fill_first, fill_end - fill_first,
                     {fill_words[fill_pointer], 4'h0}));
    end

    // Key fills all made
    if (check_key_fills && key_fill_pointer != key_fill_end) begin
      fail($sformatf("segment %0d: %0d of %0d key fills made, next expected at 0x%010x", segment,
                     key_fill_pointer - key_fill_first, key_fill_end - key_fill_first,
                     {fill_words[key_fill_pointer], 4'h0}));
    end

    // Stray words met every kind of entry that is not waiting
    if ((flags & FLAG_STRAY_COVERAGE) != 0) begin
      $display("segment %0d stray words: %0d free, %0d done, %0d aborted, %0d stopped, %0d unclassified",
               segment, stray_class[STRAY_FREE], stray_class[STRAY_DONE],
               stray_class[STRAY_ABORTED], stray_class[STRAY_STOPPED], stray_class[STRAY_UNKNOWN]);
      for (int i = STRAY_FREE; i <= STRAY_STOPPED; i++) begin
        if (stray_class[i] == 0) begin
          fail($sformatf("segment %0d: no stray word met a %s entry", segment,
                         i == STRAY_FREE ? "free" : i == STRAY_DONE ? "done" :
                         i == STRAY_ABORTED ? "aborted" : "stopped"));
        end
      end
    end

    // Prefetch rows refilled while R beats arrived in every cycle
    if ((flags & FLAG_CHECK_ROW_REUSE) != 0) begin
      $display("segment %0d: %0d prefetch rows refilled within one unbroken run of R beats",
               segment, row_reuse_count);
      if (row_reuse_count == 0) begin
        fail($sformatf("segment %0d: no prefetch row was refilled while R beats arrived in every cycle",
                       segment));
      end
    end

    // Every credit in use was used once
    if ((flags & FLAG_CHECK_CREDIT_PEAK) != 0) begin
      for (int e = 0; e < 8; e++) begin
        if (((field(segment, F_SLOW_MASK) >> e) & 1) != 0 && credit_peak[e] != credit_limit[e]) begin
          fail($sformatf("segment %0d: engine %0d had at most %0d credits in use, expected %0d",
                         segment, e, credit_peak[e], credit_limit[e]));
        end
      end
    end

    // Peak credits in use after an excess pulse, as the model gives it
    if ((flags & (FLAG_CREDIT_WRAP | FLAG_CREDIT_HEADER | FLAG_CREDIT_LOAD)) != 0) begin
      int e;
      e = slow_engine(segment);
      $display("segment %0d: engine %0d had at most %0d credits in use after its excess credit pulse",
               segment, e, credit_peak[e]);
      if (credit_peak[e] != field(segment, F_INT_HI)) begin
        fail($sformatf("segment %0d: engine %0d had at most %0d credits in use after its excess credit pulse, expected %0d",
                       segment, e, credit_peak[e], field(segment, F_INT_HI)));
      end
    end

    // Counters exactly
    wait_core(24);
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      read_register(counter_address(i), 32'(expected_counter(segment, i)));
      if (seen[i] != expected_counter(segment, i)) begin
        fail($sformatf("segment %0d: bench saw %0d events of counter %0d, model gives %0d",
                       segment, seen[i], i, expected_counter(segment, i)));
      end
    end
  endtask

  // ==========================================================================
  // Descriptors taken while dispatch is frozen
  // ==========================================================================

  // A job at the cache head that misses leaves the queue and fills while the
  // interpreter has no free line buffer, and a hit waits in the queue, so a
  // frozen pipeline holds one descriptor more with misses than with hits.
  always @(negedge core_clk) begin
    if (core_rst_n && freeze_until > 0 && core_cycle == freeze_until) begin
      int flags;
      flags = field(freeze_segment, F_FLAGS);
      if ((flags & FLAG_FREEZE_BASE) != 0) begin
        freeze_base_beats = beats_taken;
        $display("segment %0d: %0d descriptor beats taken with dispatch frozen on hits",
                 freeze_segment, beats_taken);
      end
      if ((flags & FLAG_FREEZE_MORE) != 0) begin
        $display("segment %0d: %0d descriptor beats taken with dispatch frozen on misses",
                 freeze_segment, beats_taken);
        if (freeze_base_beats < 0 || beats_taken < freeze_base_beats + 4) begin
          fail($sformatf("segment %0d: %0d descriptor beats taken with dispatch frozen on misses, %0d on hits. A miss at the cache head must fill without a free line buffer.",
                         freeze_segment, beats_taken, freeze_base_beats));
        end
      end
    end
  end

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  task automatic assert_reset(int kind);
    #(0.3 * core_period_ns);
    reset_time = $realtime;
    if (kind == INTERRUPT_CORE || kind == INTERRUPT_BOTH) begin
      core_rst_n = 1'b0;
      core_rules_active = 1'b1;
      shadow_reset();
      for (int i = 0; i < COUNTER_WORDS; i++) begin
        seen[i] = 0;
      end
    end
    if (kind == INTERRUPT_CFG || kind == INTERRUPT_BOTH) begin
      cfg_rst_n = 1'b0;
      register_port_checked = 1'b1;
    end
  endtask

  task automatic release_reset(int kind);
    if (kind == INTERRUPT_CORE || kind == INTERRUPT_BOTH) begin
      core_rst_n = 1'b1;
      environment_ready = 1'b1;
      reset_noise = 1'b0;
    end
    if (kind == INTERRUPT_CFG || kind == INTERRUPT_BOTH) begin
      cfg_rst_n = 1'b1;
    end
  endtask

  // Traffic and the first access right after the reset ends
  task automatic after_core_reset(int segment, int kind);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    int          tries;
    if (segment + 1 >= segment_count
        || (field(segment + 1, F_FLAGS) & (FLAG_AFTER_RESET | FLAG_SKIP_SETUP))
           != (FLAG_AFTER_RESET | FLAG_SKIP_SETUP)) begin
      fail("vectors: a core reset must be followed by an after-reset segment");
      finish();
    end
    apply_memory(segment + 1);
    start_traffic(segment + 1);

    if (kind == INTERRUPT_BOTH) begin
      read_register(R_ID, ID_VALUE);
    end else begin
      u_csr.access(1'b0, R_RING_LOG2, 32'd0, read_data, error, done);
      if (!done || (error && read_data != 32'd0) || (!error && read_data != 32'd8)) begin
        fail($sformatf("first access after core reset: done %0d csr_err %0d data %08x",
                       done, error, read_data));
      end
    end
    tries = 0;
    do begin
      u_csr.access(1'b0, R_RING_LOG2, 32'd0, read_data, error, done);
      tries++;
    end while (error && tries < 20);
    if (error || read_data != 32'd8) begin
      fail($sformatf("RING_LOG2 after core reset: csr_err %0d data %08x", error, read_data));
    end
    check_reset_values();
  endtask

  // Core reset, both resets, or cfg reset at a random time of the segment
  task automatic reset_in_traffic(int segment, int kind);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    bit          finished;
    reset_noise = (field(segment, F_FLAGS) & FLAG_NOISE) != 0;
    assert_reset(kind);

    // A register access while only the core is in reset
    finished = 1'b1;
    if (kind == INTERRUPT_CORE) begin
      finished = 1'b0;
      fork
        begin
          wait_core(2);
          u_csr.access(1'b0, R_ACCEPTED, 32'd0, read_data, error, done);
          if (!done || !error || read_data != 32'd0) begin
            fail($sformatf("read during core reset: done %0d csr_err %0d data %08x", done,
                           error, read_data));
          end
          finished = 1'b1;
        end
      join_none
    end
    hold_reset();
    release_reset(kind);
    wait (finished);
    if (kind == INTERRUPT_CFG) begin
      read_register(R_ID, ID_VALUE);
    end else begin
      after_core_reset(segment, kind);
    end
  endtask

  // Reset held for exactly the minimum length from its assertion
  task automatic hold_reset();
    realtime remaining;
    remaining = reset_time + RESET_CFG_CYCLES * CFG_PERIOD_NS - $realtime;
    if (remaining > 0.0) begin
      #(remaining);
    end
    if (random_kind != INTERRUPT_NONE) begin
      $display("reset core_rst_n %0d cfg_rst_n %0d from %0.3f ns for %0.3f ns", core_rst_n,
               cfg_rst_n, reset_time, $realtime - reset_time);
    end
  endtask

  // A reset placed a given number of core cycles after a register request rises
  task automatic reset_during_access(int segment, int kind, int offset);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    bit          write;
    bit          finished;
    write = offset[0];
    finished = 1'b0;
    reset_noise = (field(segment, F_FLAGS) & FLAG_NOISE) != 0;
    fork
      begin
        // The write stores the value in force, so traffic cannot tell whether it landed; a
        // replay after the reset would show, since ENGINE_ENABLE resets to 0
        u_csr.access(write, write ? R_ENABLE : R_RING_LOG2, shadow_enable | 32'hFFFF_FF00,
                     read_data, error, done);
        finished = 1'b1;
      end
      begin
        wait (csr_req);
        repeat (offset) @(posedge core_clk);
        assert_reset(kind);
      end
    join_any
    wait (core_rst_n == 1'b0 || cfg_rst_n == 1'b0);
    hold_reset();
    if (kind == INTERRUPT_CORE && !finished) begin
      fail($sformatf("register access still open at the end of a core reset (offset %0d)",
                     offset));
    end
    release_reset(kind);
    wait (finished);
    if (kind == INTERRUPT_CORE && done && !error && !write
        && read_data != 32'(field(segment, F_LOG2) > 16 ? 16 : field(segment, F_LOG2))) begin
      fail($sformatf("read of RING_LOG2 cut by a core reset returned %08x", read_data));
    end
    if (done && error && read_data != 32'd0) begin
      fail($sformatf("access cut by a reset: csr_err with data %08x", read_data));
    end
    if (kind == INTERRUPT_CFG) begin
      read_register(R_ID, ID_VALUE);
    end else begin
      after_core_reset(segment, kind);
    end
  endtask

  // Cfg reset alone at each offset of a write, with core traffic running
  task automatic cfg_reset_loop(int segment);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    bit          finished;
    logic [3:0]  old_value;
    logic [3:0]  new_value;
    for (int offset = field(segment, F_INT_LO) - 1; offset <= field(segment, F_INT_HI);
         offset++) begin
      old_value = shadow_credit[7];
      new_value = old_value + 4'd1 + 4'(random_range(sequence_state, 0, 13));
      finished = 1'b0;
      done = 1'b0;
      if (offset < 0) begin
        // Reset with no access in flight
        assert_reset(INTERRUPT_CFG);
        finished = 1'b1;
        new_value = old_value;
      end else begin
        fork
          begin
            u_csr.access(1'b1, R_CREDIT + 10'd28, 32'(new_value), read_data, error, done);
            finished = 1'b1;
          end
          begin
            wait (csr_req);
            repeat (offset) @(posedge core_clk);
            assert_reset(INTERRUPT_CFG);
          end
        join_any
        wait (cfg_rst_n == 1'b0);
      end
      hold_reset();
      release_reset(INTERRUPT_CFG);
      wait (finished);
      if (done && error) begin
        fail($sformatf("write of CREDIT_7 before a cfg reset ended with csr_err (offset %0d)",
                       offset));
      end

      // The write took effect in the core, or not at all
      if (done) begin
        old_value = new_value;
      end
      u_csr.access(1'b0, R_CREDIT + 10'd28, 32'd0, read_data, error, done);
      if (!done || error || (read_data != 32'(old_value) && read_data != 32'(new_value))) begin
        fail($sformatf("CREDIT_7 after a cfg reset at offset %0d: done %0d csr_err %0d data %08x, expected %0d or %0d",
                       offset, done, error, read_data, old_value, new_value));
      end
      shadow_credit[7] = read_data[3:0];
      credit_limit[7] = int'(read_data[3:0]);
      check_progress();
      wait_core(random_range(sequence_state, 2, 20));
    end
  endtask

  // ==========================================================================
  // Resets from a random start state
  // ==========================================================================

  // Flops and memories start as the simulator's seed leaves them, with both
  // resets high. The port models stay in reset until the core reset ends, and
  // a domain's outputs are judged from its first reset on.
  task automatic random_start(int kind);
    logic [31:0] read_data;
    bit          error;
    bit          done;
    bit          finished;
    if ((field(0, F_FLAGS) & (FLAG_AFTER_RESET | FLAG_SKIP_SETUP))
        != (FLAG_AFTER_RESET | FLAG_SKIP_SETUP)) begin
      fail("vectors: a random start must be followed by an after-reset segment");
      finish();
    end

    // test_mode holds the internal resets at the pins until both reset
    // synchronizers have settled high. Their start values would otherwise
    // reset a domain before the reset under test, and a synchronizer already
    // low would give the registers no reset edge.
    wait_core(random_range(sequence_state, 12, 40));
    test_mode = 1'b0;

    // Wide output registers show the start state, and all zeros means the
    // simulator did not randomize it, so no check below could fail
    start_ones = $countones({dsp_data, m_cpl_tdata, m_axi_araddr, csr_rdata});
    $display("random start: %0d of 272 output register bits high before the first reset",
             start_ones);
    if (start_ones == 0) begin
      fail("start state not random: every wide output register is 0");
    end

    // Core reset alone, after a cfg reset has given the register port a defined state
    if (kind == INTERRUPT_CORE) begin
      assert_reset(INTERRUPT_CFG);
      hold_reset();
      release_reset(INTERRUPT_CFG);
      wait_core(random_range(sequence_state, 2, 30));
      reset_noise = 1'b1;
      assert_reset(INTERRUPT_CORE);
      finished = 1'b0;
      fork
        begin
          wait_core(2);
          u_csr.access(1'b0, R_ACCEPTED, 32'd0, read_data, error, done);
          if (!done || !error || read_data != 32'd0) begin
            fail($sformatf("read during core reset: done %0d csr_err %0d data %08x", done,
                           error, read_data));
          end
          finished = 1'b1;
        end
      join_none
      hold_reset();
      release_reset(INTERRUPT_CORE);
      wait (finished);
      after_core_reset(-1, INTERRUPT_CORE);

    // Both resets together
    end else if (kind == INTERRUPT_BOTH) begin
      reset_noise = 1'b1;
      assert_reset(INTERRUPT_BOTH);
      hold_reset();
      release_reset(INTERRUPT_BOTH);
      after_core_reset(-1, INTERRUPT_BOTH);

    // Cfg reset alone, in the traffic that follows a core reset. The register
    // port keeps its random state through the core reset.
    end else begin
      reset_noise = 1'b1;
      assert_reset(INTERRUPT_CORE);
      hold_reset();
      release_reset(INTERRUPT_CORE);
      apply_memory(0);
      start_traffic(0);
      wait_core(random_range(sequence_state, 1, 12));
      assert_reset(INTERRUPT_CFG);
      hold_reset();
      release_reset(INTERRUPT_CFG);
      u_csr.access(1'b0, R_RING_LOG2, 32'd0, read_data, error, done);
      if (!done || error || read_data != 32'd8) begin
        fail($sformatf("first access after cfg reset: done %0d csr_err %0d data %08x", done,
                       error, read_data));
      end
      check_reset_values();
    end
  endtask

  // ==========================================================================
  // Invalidation with descriptors queued
  // ==========================================================================

  // Every descriptor of the segment is taken and dispatch is still frozen, so
  // lookup results stored in the queue must be cleared by the invalidation.
  task automatic frozen_invalidate(int segment);
    if (!dma_done || record_pointer != record_first || core_cycle >= freeze_until) begin
      fail($sformatf("segment %0d: invalidation not made while every descriptor was held (taken %0d, records %0d, cycle %0d, freeze until %0d)",
                     segment, dma_done, record_pointer - record_first, core_cycle, freeze_until));
    end
    write_register(R_CONTROL, 32'd1);
  endtask

  // ==========================================================================
  // One segment
  // ==========================================================================

  task automatic run_segment(int segment);
    int flags;
    int kind;
    int interrupt_cycle;
    int interrupt_low;
    int interrupt_high;
    bit interrupted;
    bit reset_done;
    bit invalidated;
    flags = field(segment, F_FLAGS);
    kind = (flags >> 8) & 3;
    if (!started[segment]) begin
      if ((flags & FLAG_RELEASE_ACCESS) != 0) begin
        release_access(segment);
      end
      setup_segment(segment);
      if ((flags & FLAG_CREDIT_WRAP) != 0 && field(segment, F_ACCESS) == 0) begin
        return_spare_credit(segment);
      end
      if ((flags & FLAG_CREDIT_LOAD) != 0) begin
        credit_load(segment);
      end
      start_traffic(segment);
    end
    segment_start = core_cycle;
    interrupted = 1'b0;
    invalidated = 1'b0;
    reset_done = kind == INTERRUPT_NONE;
    interrupt_low = field(segment, F_INT_LO);
    interrupt_high = field(segment, F_INT_HI);
    interrupt_cycle = random_range(sequence_state, interrupt_low, interrupt_high);
    if ((flags & FLAG_CREDIT_WRAP) != 0) begin
      credit_wrap(segment);
    end
    if ((flags & FLAG_CREDIT_HEADER) != 0) begin
      credit_header(segment);
    end
    if ((flags & FLAG_CREDIT_LOAD) != 0) begin
      first_header(segment);
    end
    if ((flags & FLAG_ENABLE_HELD) != 0) begin
      enable_held(segment);
    end

    while (!segment_complete() || !reset_done) begin
      if (!reset_done && (flags & FLAG_OFFSET_LOOP) != 0) begin
        cfg_reset_loop(segment);
        reset_done = 1'b1;
      end else if (!reset_done && (flags & FLAG_DURING_ACCESS) != 0) begin
        wait_core(random_range(sequence_state, 4, 40));
        reset_during_access(segment, kind, field(segment, F_INT_LO));
        reset_done = 1'b1;
        interrupted = kind != INTERRUPT_CFG;
      end else if (!reset_done && core_cycle >= segment_start + longint'(interrupt_cycle)) begin
        reset_in_traffic(segment, kind);
        reset_done = 1'b1;
        interrupted = kind != INTERRUPT_CFG;
      end else if ((flags & FLAG_FROZEN_INVALIDATE) != 0 && !invalidated
                   && core_cycle >= segment_start + longint'(interrupt_low)) begin
        frozen_invalidate(segment);
        invalidated = 1'b1;
      end else if ((flags & FLAG_COUNTER_READS) != 0 && random_percent(sequence_state, 50)) begin
        random_register_check(sequence_state);
      end else if ((flags & FLAG_MID_INVALIDATE) != 0 && random_percent(sequence_state, 30)) begin
        write_register(R_CONTROL, 32'd1);
      end else begin
        wait_core(random_range(sequence_state, 1, 30));
      end
      if (interrupted) begin
        break;
      end
      check_progress();
    end

    if ((flags & FLAG_FROZEN_INVALIDATE) != 0 && !invalidated) begin
      fail($sformatf("segment %0d: ended before its invalidation", segment));
    end
    if (!interrupted) begin
      check_segment_end(segment);
    end
  endtask

  // ==========================================================================
  // Credit counter at 15
  // ==========================================================================

  localparam int CREDIT_WAIT_CYCLES = 400;

  // The engine under test is the segment's only slow engine
  function automatic int slow_engine(int segment);
    for (int e = 0; e < 8; e++) begin
      if (field(segment, F_SLOW_MASK) == (1 << e)) begin
        return e;
      end
    end
    fail($sformatf("vectors: segment %0d needs exactly one slow engine", segment));
    return 0;
  endfunction

  task automatic wait_until_message(int message);
    while (message_pointer < message) begin
      wait_core(1);
      check_progress();
    end
  endtask

  // The engine returns one credit more than it took, with nothing in flight
  task automatic return_spare_credit(int segment);
    int e;
    e = slow_engine(segment);
    spare_credits[e] = 1;
    wait (spare_credits[e] == 0);
    wait_core(4);
    $display("segment %0d: engine %0d returned a spare credit with its counter at %0d", segment,
             e, shadow_credit[e]);
  endtask

  // A job of the engine waits for no credit, so its header must follow soon
  task automatic header_within(int segment, int message, string event_text);
    longint start;
    int     e;
    e = slow_engine(segment);
    start = core_cycle;
    while (message_pointer <= message && core_cycle < start + CREDIT_WAIT_CYCLES) begin
      wait_core(1);
    end
    if (message_pointer <= message) begin
      fail($sformatf("segment %0d: engine %0d sent no header for %0d cycles %s, with %0d credits in use and none due; its counter is not at 15",
                     segment, e, CREDIT_WAIT_CYCLES, event_text, u_engines.outstanding[e]));
    end else begin
      $display("segment %0d: engine %0d sent its next header %0d cycles %s", segment, e,
               header_cycle[message] - start, event_text);
    end
  endtask

  // A credit pulse at a count of 15 is dropped. The engine's next job goes
  // out without waiting, and at most 15 of its messages are in flight.
  task automatic credit_wrap(int segment);
    int          e;
    int          access;
    int          ahead;
    int          held;
    logic [31:0] value;
    e       = slow_engine(segment);
    access  = field(segment, F_ACCESS);
    ahead   = field(segment, F_INT_LO);
    held    = message_first + ahead;
    wait (dma_start_segment < 0);

    // CREDIT write with messages in flight
    if (access != 0) begin
      value = 32'(access & 16'hFFFF);
      if ((access & ACCESS_WRITE) == 0 || 10'(access >> 16) != R_CREDIT + 10'(4 * e)) begin
        fail($sformatf("vectors: segment %0d access %08x is not a CREDIT_%0d write", segment,
                       access, e));
      end
      wait_until_message(held);
      if (u_engines.outstanding[e] != ahead) begin
        fail($sformatf("vectors: engine %0d has %0d credits in use at its CREDIT write, expected %0d",
                       e, u_engines.outstanding[e], ahead));
      end
      write_register(R_CREDIT + 10'(4 * e), value);
      if (u_engines.outstanding[e] != ahead || message_pointer != held) begin
        fail($sformatf("vectors: engine %0d returned a credit or took a header during its CREDIT write",
                       e));
      end
      shadow_credit[e] = value[3:0];
      credit_limit[e] = int'(value[3:0]) + ahead;
      $display("segment %0d: CREDIT_%0d loaded with %0d with %0d messages in flight, cycle %0d",
               segment, e, value[3:0], ahead, core_cycle);
    end

    // Last credit returned beyond 15
    while (u_engines.outstanding[e] > 0) begin
      wait_core(1);
      check_progress();
    end
    wait_core(2);
    if (credit_limit[e] != 15) begin
      fail($sformatf("vectors: the credit counter of engine %0d ends at %0d, not at 15 after an excess pulse",
                     e, credit_limit[e]));
    end
    if (message_pointer != held || (access != 0 && beats_taken >= 4 * (ahead + 1))) begin
      fail($sformatf("vectors: the job held on engine %0d was taken before its counter reached 15",
                     e));
    end
    $display("segment %0d: credit counter of engine %0d at 15 after an excess pulse, cycle %0d",
             segment, e, core_cycle);
    read_register(R_CREDIT + 10'(4 * e), 32'(shadow_credit[e]));

    // Next job without a further credit
    while (beats_taken < 4 * (ahead + 1)) begin
      wait_core(1);
      check_progress();
    end
    header_within(segment, held, "after its job arrived");
  endtask

  // The engine's first header waits on the pins with its counter at 15. The
  // bench takes it in a set cycle, and sends an excess credit pulse int_lo
  // cycles after that.
  task automatic credit_header(int segment);
    int     e;
    int     offset;
    longint accept;
    e      = slow_engine(segment);
    offset = field(segment, F_INT_LO);
    if (int'(message_words[message_first][218:216]) != e || freeze_until <= core_cycle) begin
      fail($sformatf("vectors: segment %0d does not hold a header of engine %0d", segment, e));
    end
    while (!(dsp_valid && message_pointer == message_first)) begin
      wait_core(1);
      check_progress();
    end
    if (u_engines.outstanding[e] != 0 || credit_limit[e] != 15) begin
      fail($sformatf("vectors: engine %0d has %0d of %0d credits in use before its header", e,
                     u_engines.outstanding[e], credit_limit[e]));
    end

    // Header and pulse in set cycles
    accept = core_cycle + 4;
    spare_pulse_first[e] = accept + longint'(offset);
    spare_pulse_last[e] = spare_pulse_first[e];
    freeze_until = accept;
    wait_until_message(message_first + 1);
    while (core_cycle <= spare_pulse_last[e] + 2) begin
      wait_core(1);
    end
    spare_pulse_first[e] = -1;
    spare_pulse_last[e] = -2;
    if (header_cycle[message_first] != accept) begin
      fail($sformatf("segment %0d: header of engine %0d taken in cycle %0d, the bench set cycle %0d",
                     segment, e, header_cycle[message_first], accept));
    end
    $display("segment %0d: header of engine %0d taken in cycle %0d, excess credit pulse in cycle %0d",
             segment, e, accept, accept + longint'(offset));
  endtask

  localparam int CREDIT_LOAD_PULSES = 2;

  // CREDIT write of 15 with nothing in flight, and excess credit pulses in
  // CREDIT_LOAD_PULSES cycles from int_lo core cycles after csr_req rises.
  // The load crosses from cfg_clk in a cycle that the pins do not show, and
  // that cycle moves by one with the clock phase, so the vectors sweep the
  // pulses across the access. The count must end at 15 whatever the order.
  task automatic credit_load(int segment);
    int          e;
    int          access;
    int          offset;
    logic [31:0] value;
    longint      request_cycle;
    longint      ack_cycle;
    e      = slow_engine(segment);
    access = field(segment, F_ACCESS);
    offset = field(segment, F_INT_LO);
    value  = 32'(access & 16'hFFFF);
    if ((access & ACCESS_WRITE) == 0 || 10'(access >> 16) != R_CREDIT + 10'(4 * e)
        || value != 32'd15) begin
      fail($sformatf("vectors: segment %0d access %08x is not a CREDIT_%0d write of 15", segment,
                     access, e));
    end
    if (u_engines.outstanding[e] != 0 || credit_limit[e] != 15) begin
      fail($sformatf("vectors: engine %0d has %0d of %0d credits in use before its CREDIT write",
                     e, u_engines.outstanding[e], credit_limit[e]));
    end

    // Write and pulse, counted from the first core_clk edge after csr_req rises
    fork
      begin
        write_register(R_CREDIT + 10'(4 * e), value);
        ack_cycle = core_cycle;
      end
      begin
        wait (csr_req);
        @(posedge core_clk);
        request_cycle = core_cycle;
        spare_pulse_first[e] = request_cycle + longint'(offset);
        spare_pulse_last[e] = spare_pulse_first[e] + CREDIT_LOAD_PULSES - 1;
      end
    join
    shadow_credit[e] = value[3:0];
    credit_limit[e] = int'(value[3:0]);
    while (core_cycle <= spare_pulse_last[e] + 2) begin
      wait_core(1);
    end
    $display("segment %0d: CREDIT_%0d written with 15 in cycles %0d to %0d, excess credit pulses in cycles %0d to %0d",
             segment, e, request_cycle, ack_cycle, spare_pulse_first[e], spare_pulse_last[e]);
    spare_pulse_first[e] = -1;
    spare_pulse_last[e] = -2;
    if (credit_limit[e] != 15) begin
      fail($sformatf("segment %0d: bench model of engine %0d ends at %0d credits", segment, e,
                     credit_limit[e]));
    end
  endtask

  // The first job of the segment waits for no credit
  task automatic first_header(int segment);
    wait (dma_start_segment < 0);
    header_within(segment, message_first, "after the segment started");
  endtask

  // ==========================================================================
  // Engine enable falling under a waiting header
  // ==========================================================================

  // The first message's header waits on the pins with dsp_ready held low
  // while the engine's enable is cleared. That message must go out whole.
  // The engine's later jobs reach the dispatch head after the write and end
  // with DISABLED, without waiting for the credit that the first one took.
  task automatic enable_held(int segment);
    int          e;
    int          access;
    longint      write_start;
    e = slow_engine(segment);
    access = field(segment, F_ACCESS);
    if (int'(message_words[message_first][218:216]) != e || 10'(access >> 16) != R_ENABLE
        || (access & ACCESS_WRITE) == 0 || freeze_until <= core_cycle) begin
      fail($sformatf("vectors: segment %0d does not hold a header of engine %0d for an ENGINE_ENABLE write",
                     segment, e));
    end

    // Write under the held header
    while (!(dsp_valid && message_pointer == message_first)) begin
      wait_core(1);
      check_progress();
    end
    write_start = core_cycle;
    shadow_enable = 32'(access & 16'h00FF);
    write_register(R_ENABLE, shadow_enable);
    $display("segment %0d: ENGINE_ENABLE %02x written in cycles %0d to %0d with the header of engine %0d on the pins",
             segment, shadow_enable, write_start, core_cycle, e);
    if (core_cycle >= freeze_until) begin
      fail($sformatf("vectors: segment %0d released dsp_ready before the ENGINE_ENABLE write ended",
                     segment));
    end

    // Records ahead of the returned credit
    wait_until_message(message_first + 1);
    while (record_pointer < record_end && u_engines.outstanding[e] > 0) begin
      wait_core(1);
      check_progress();
    end
    if (record_pointer < record_end) begin
      fail($sformatf("segment %0d: %0d records not retired when engine %0d got its credit back; a DISABLED job waited for it",
                     segment, record_end - record_pointer, e));
    end
  endtask

  // ==========================================================================
  // Register access against the core reset's release
  // ==========================================================================

  realtime core_release_time;
  realtime request_rise_time;
  realtime ack_rise_time;
  real     window_error_latest = -1.0e9;
  real     window_done_earliest = 1.0e9;
  int      window_accesses = 0;

  always @(posedge core_rst_n) core_release_time = $realtime;
  always @(posedge csr_req) request_rise_time = $realtime;
  always @(posedge csr_ack) ack_rise_time = $realtime;

  function automatic logic [31:0] idle_value(logic [9:0] address);
    if (address == R_ID) begin
      return ID_VALUE;
    end
    if (address >= R_DISPATCHED) begin
      return 32'd0;
    end
    return shadow_value(address);
  endfunction

  task automatic write_shadow(logic [9:0] address, logic [31:0] data);
    case (address)
      R_RING_BASE_LO: shadow_base_lo = data;
      R_RING_BASE_HI: shadow_base_hi = data;
      R_RING_LOG2:    shadow_log2 = data;
      R_ENABLE:       shadow_enable = data;
      default: begin
        shadow_credit[(address - R_CREDIT) >> 2] = data[3:0];
        credit_limit[(address - R_CREDIT) >> 2] = int'(data[3:0]);
      end
    endcase
  endtask

  // A core reset alone at the minimum length, released a set time before
  // csr_req rises. The master raises csr_req 1 ns after a cfg_clk edge, so
  // the release is placed from that edge. A negative offset releases after
  // the request.
  task automatic release_access(int segment);
    int          access;
    int          outcome;
    bit          write;
    logic [9:0]  address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          error;
    bit          done;
    real         offset;
    real         measured;
    real         cycles;
    realtime     edge_time;
    realtime     request_time;
    realtime     release_time;
    access  = field(segment, F_ACCESS);
    outcome = field(segment, F_INT_HI);
    offset  = real'(field(segment, F_INT_LO)) / 1000.0;
    write   = (access & ACCESS_WRITE) != 0;
    address = 10'(access >> 16);
    data    = 32'(access & 16'hFFFF);

    reset_noise = (field(segment, F_FLAGS) & FLAG_NOISE) != 0;
    assert_reset(INTERRUPT_CORE);
    hold_reset();

    // Release and request
    @(posedge cfg_clk);
    edge_time = $realtime;
    request_time = edge_time + CFG_PERIOD_NS + 1.0;
    while (request_time - offset < edge_time) begin
      request_time += CFG_PERIOD_NS;
    end
    release_time = request_time - offset;
    fork
      begin
        #(release_time - $realtime);
        release_reset(INTERRUPT_CORE);
      end
      begin
        #(request_time - CFG_PERIOD_NS - 0.5 - $realtime);
        u_csr.access(write, address, data, read_data, error, done);
      end
    join

    measured = request_rise_time - core_release_time;
    cycles = (ack_rise_time - request_rise_time) / CFG_PERIOD_NS;
    $display("csr_req %0.3f ns after core_rst_n rose: %s 0x%03x, csr_err %0d, data %08x, csr_ack after %0.2f cfg cycles",
             measured, write ? "write" : "read", address, error, read_data, cycles);
    window_accesses++;
    if (measured < offset - 0.001 || measured > offset + 0.001) begin
      fail($sformatf("csr_req rose %0.3f ns after the release, the vectors ask for %0.3f ns",
                     measured, offset));
    end

    // Completion and allowed outcome
    if (!done) begin
      fail($sformatf("access %0.3f ns after the core release did not end", offset));
    end else if (cycles > 16.0) begin
      fail($sformatf("access %0.3f ns after the core release ended after %0.2f cfg cycles, at most 16",
                     offset, cycles));
    end
    if (error && read_data != 32'd0) begin
      fail($sformatf("access %0.3f ns after the core release: csr_err with data %08x", offset,
                     read_data));
    end
    if (outcome == OUTCOME_ERROR && done && !error) begin
      fail($sformatf("access %0.3f ns after the core release, with the core in reset when csr_req rose: no csr_err",
                     offset));
    end
    if (outcome == OUTCOME_DONE && done && error) begin
      fail($sformatf("access to 0x%03x %0.3f ns after the core release, outside the %0.0f ns window: csr_err",
                     address, offset, 5.0 * CFG_PERIOD_NS));
    end
    if (done && !error && !write && read_data != idle_value(address)) begin
      fail($sformatf("read of 0x%03x %0.3f ns after the core release returned %08x, expected %08x",
                     address, offset, read_data, idle_value(address)));
    end
    if (address != R_ID && error) begin
      window_error_latest = offset > window_error_latest ? offset : window_error_latest;
    end
    if (address != R_ID && !error && offset >= 0.0) begin
      window_done_earliest = offset < window_done_earliest ? offset : window_done_earliest;
    end

    // A write took effect exactly when it ended without csr_err. The read-back
    // waits for the window to pass, or it could end with csr_err itself.
    if (write && done && !error) begin
      write_shadow(address, data);
    end
    while ($realtime < core_release_time + 5.0 * CFG_PERIOD_NS) begin
      @(posedge cfg_clk);
    end
    if (write) begin
      read_register(address, shadow_value(address));
    end
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic register_test();
    logic [9:0] listed [$];
    logic [9:0] address;
    bit         known;

    check_reset_values();

    // Read-write fields
    for (int value = 0; value < 32; value++) begin
      shadow_log2 = 32'(value);
      write_register(R_RING_LOG2, shadow_log2);
      read_register(R_RING_LOG2, shadow_value(R_RING_LOG2));
    end
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      logic [31:0] pattern;
      pattern = bit_index == 32 ? 32'hFFFF_FFFF : 32'd1 << bit_index;
      shadow_base_lo = pattern;
      shadow_base_hi = ~pattern;
      shadow_enable  = pattern ^ 32'h5A5A_5A5A;
      write_register(R_RING_BASE_LO, shadow_base_lo);
      write_register(R_RING_BASE_HI, shadow_base_hi);
      write_register(R_ENABLE, shadow_enable);
      read_register(R_RING_BASE_LO, shadow_value(R_RING_BASE_LO));
      read_register(R_RING_BASE_HI, shadow_value(R_RING_BASE_HI));
      read_register(R_ENABLE, shadow_value(R_ENABLE));
    end
    for (int e = 0; e < 8; e++) begin
      for (int value = 0; value < 3; value++) begin
        logic [31:0] pattern;
        pattern = value == 0 ? 32'hFFFF_FFFF : value == 1 ? 32'hFFFF_FFF0 | (32'd1 << (e % 4))
                  : 32'h0000_0000 | 32'(e);
        shadow_credit[e] = pattern[3:0];
        write_register(R_CREDIT + 10'(4 * e), pattern);
        for (int other = 0; other < 8; other++) begin
          read_register(R_CREDIT + 10'(4 * other), 32'(shadow_credit[other]));
        end
      end
    end

    // Listed registers
    listed.push_back(R_ID);
    listed.push_back(R_CONTROL);
    listed.push_back(R_RING_BASE_LO);
    listed.push_back(R_RING_BASE_HI);
    listed.push_back(R_RING_LOG2);
    listed.push_back(R_ENABLE);
    for (int i = 0; i < 8; i++) begin
      listed.push_back(R_CREDIT + 10'(4 * i));
      listed.push_back(R_DISPATCHED + 10'(4 * i));
    end
    listed.push_back(R_ACCEPTED);
    listed.push_back(R_RETIRED);
    listed.push_back(R_ERRORS);
    listed.push_back(R_STRAY);

    // Read-only registers refuse writes
    expect_error(1'b1, R_ID, 32'hFFFF_FFFF);
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      expect_error(1'b1, counter_address(i), 32'hFFFF_FFFF);
    end

    // Unlisted and misaligned addresses, with every address bit flipped
    foreach (listed[i]) begin
      for (int b = 0; b < 10; b++) begin
        address = listed[i] ^ (10'd1 << b);
        known = 1'b0;
        foreach (listed[j]) begin
          known |= listed[j] == address;
        end
        if (!known) begin
          expect_error(1'b0, address, 32'd0);
          expect_error(1'b1, address, 32'hFFFF_FFFF);
        end
      end
    end
    expect_error(1'b0, 10'h3FC, 32'd0);
    expect_error(1'b1, 10'h3FF, 32'hFFFF_FFFF);
    expect_error(1'b0, 10'h070, 32'd0);
    expect_error(1'b1, 10'h018, 32'hFFFF_FFFF);

    // Nothing changed
    read_register(R_ID, ID_VALUE);
    read_register(R_CONTROL, 32'd0);
    read_register(R_RING_BASE_LO, shadow_value(R_RING_BASE_LO));
    read_register(R_RING_BASE_HI, shadow_value(R_RING_BASE_HI));
    read_register(R_RING_LOG2, shadow_value(R_RING_LOG2));
    read_register(R_ENABLE, shadow_value(R_ENABLE));
    for (int e = 0; e < 8; e++) begin
      read_register(R_CREDIT + 10'(4 * e), 32'(shadow_credit[e]));
      credit_limit[e] = int'(shadow_credit[e]);
    end
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      read_register(counter_address(i), 32'd0);
    end

    // Control writes are acknowledged with no traffic
    write_register(R_CONTROL, 32'd0);
    write_register(R_CONTROL, 32'hFFFF_FFFF);
    write_register(R_CONTROL, 32'd1);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  int  hit_latency_max;
  bit  hit_latency_seen;

  task automatic report_figures(int segment);
    int     figure;
    int     first;
    int     last;
    real    rate;
    longint latency;
    figure = field(segment, F_FIGURE);
    // Rates come from the dispatch headers, which leave in job order whatever the engines do
    first  = field(segment, F_MSG_FIRST) + field(segment, F_MEASURE_FIRST);
    last   = field(segment, F_MSG_FIRST) + field(segment, F_MEASURE_LAST);
    if (figure == FIGURE_CYCLES_PER_JOB || figure == FIGURE_LONG_READ_RATE) begin
      if (field(segment, F_MSG_COUNT) != field(segment, F_REC_COUNT)) begin
        fail($sformatf("segment %0d: a measured segment must dispatch every job", segment));
      end
      rate = real'(header_cycle[last] - header_cycle[first]) / real'(last - first);
      if (figure == FIGURE_LONG_READ_RATE) begin
        $display("FIGURE long_table_read_cycles_per_job %0.3f", rate);
      end else if (latency255) begin
        $display("FIGURE full_window_cycles_per_job %0.3f", rate);
        if (header_cycle[last] - header_cycle[first] > longint'(4 * (last - first) + 4)) begin
          fail($sformatf("rate at an engine latency of 255 is %0.3f cycles per job", rate));
        end
      end else begin
        $display("FIGURE cycles_per_job %0.3f", rate);
      end
    end
    if (figure == FIGURE_HIT_LATENCY) begin
      latency = header_cycle[field(segment, F_MSG_FIRST)] - dma_last_beat_cycle;
      $display("hit latency of segment %0d: %0d cycles", segment, latency);
      if (!hit_latency_seen || int'(latency) > hit_latency_max) begin
        hit_latency_max = int'(latency);
      end
      hit_latency_seen = 1'b1;
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  task automatic finish();
    $display("peak jobs waiting for a status: %0d", waiting_peak);
    if (window_accesses > 0) begin
      $display("release window: latest csr_err %0.3f ns, earliest access without it %0.3f ns after core_rst_n rose",
               window_error_latest, window_done_earliest);
    end
    if (hit_latency_seen) begin
      $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    string case_name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "") begin
      test_name = "workload";
    end
    clear_state();
    for (int i = 0; i < MAX_SEGMENTS; i++) begin
      started[i] = 1'b0;
    end
    for (int i = 0; i < COUNTER_WORDS; i++) begin
      for (int j = 0; j < 16; j++) begin
        history[i][j] = 0;
      end
    end
    hit_latency_seen = 1'b0;
    hit_latency_max = 0;
    trace = $test$plusargs("trace");
    sequence_state = model_seed(5);
    latency255 = test_name == "latency255";
    random_kind = test_name == "random_core" ? INTERRUPT_CORE :
                  test_name == "random_cfg"  ? INTERRUPT_CFG :
                  test_name == "random_both" ? INTERRUPT_BOTH : INTERRUPT_NONE;
    if (random_kind != INTERRUPT_NONE) begin
      environment_ready = 1'b0;
      core_rules_active = 1'b0;
      register_port_checked = 1'b0;
    end
    case_name = latency255 ? "workload" : random_kind != INTERRUPT_NONE ? "reset_random" : test_name;
    load_case(case_name);
    if (segment_count == 0) begin
      fail($sformatf("no vectors for test %s", test_name));
      finish();
    end
    shadow_reset();
    reset_noise = 1'b0;
    $display("test %s, case %s, seed %0d, %0d segments, core %0.3f ns, cfg phase %0.3f ns",
             test_name, case_name, seed, segment_count, core_period_ns, cfg_phase_ns);

    // Power-on reset at the minimum length, or the resets of a random start
    // The resets fall after time zero with test_mode high, which bypasses the reset synchronizers,
    // so that every register sees a reset edge whatever its start value in simulation.
    if (random_kind != INTERRUPT_NONE) begin
      random_start(random_kind);
    end else begin
      #0.5;
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      #0.5;
      test_mode = 1'b0;
      #(RESET_CFG_CYCLES * CFG_PERIOD_NS + 0.7);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      wait_core(8);
    end

    if (test_name == "registers") begin
      register_test();
    end

    for (int segment = 0; segment < segment_count; segment++) begin
      run_segment(segment);
      report_figures(segment);
    end
    finish();
  end

  // Time limit
  initial begin
    #(3.0e6);
    fail("time limit reached");
    finish();
  end

endmodule
