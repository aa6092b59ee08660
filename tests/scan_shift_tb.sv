// ============================================================================
// scan_shift_tb.sv  Scan shift test of the stitched netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int CFG_CHAIN  = 7;
  localparam int MAX_LENGTH = 4096;
  localparam int MARGIN     = 16;
  localparam int SLACK      = 16;
  localparam int DEPTH      = 2 * MAX_LENGTH + MARGIN + SLACK;

  // ----------------------------------------------------------------------------
  // Stimulus and design
  // ----------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  wire          s_desc_tready;
  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire          m_axi_arvalid;
  wire          m_axi_rready;
  wire          dsp_valid;
  wire  [127:0] dsp_data;
  wire  [2:0]   dsp_engine;
  wire          dsp_last;
  wire          sts_ready;
  wire          m_cpl_tvalid;
  wire  [63:0]  m_cpl_tdata;
  wire          m_cpl_tlast;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire          csr_err;

  always #20 core_clk = ~core_clk;

  // The cfg_clk edges are offset from core_clk so that the domains never share an edge
  initial begin
    #10;
    forever #20 cfg_clk = ~cfg_clk;
  end

  jrp dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_desc_tvalid (1'b0),
    .s_desc_tready (s_desc_tready),
    .s_desc_tdata  (64'd0),
    .s_desc_tlast  (1'b0),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (1'b0),
    .dsp_data      (dsp_data),
    .dsp_engine    (dsp_engine),
    .dsp_last      (dsp_last),
    .dsp_credit    (8'd0),
    .sts_valid     (1'b0),
    .sts_ready     (sts_ready),
    .sts_data      (24'd0),
    .m_cpl_tvalid  (m_cpl_tvalid),
    .m_cpl_tready  (1'b0),
    .m_cpl_tdata   (m_cpl_tdata),
    .m_cpl_tlast   (m_cpl_tlast),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (10'd0),
    .csr_wdata     (32'd0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .csr_err       (csr_err)
  );

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  int   length   [CHAINS];
  int   bits     [CHAINS];
  int   cycles   [CHAINS];
  logic pattern  [CHAINS][MAX_LENGTH + MARGIN];
  logic captured [CHAINS][DEPTH];
  bit   started  = 1'b0;
  bit   core_done = 1'b0;
  bit   cfg_done  = 1'b0;

  // One 32-bit Galois LFSR per chain, seeded by the chain index
  initial begin
    logic [31:0] state;
    int          given;
    for (int i = 0; i < CHAINS; i++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given) || given < 1 || given > MAX_LENGTH) begin
        $display("FAIL chain %0d: no usable +length%0d", i, i);
        $display("0 passed, %0d failed", CHAINS);
        $finish;
      end
      length[i] = given;
      bits[i]   = length[i] + MARGIN;
      cycles[i] = length[i] + bits[i] + SLACK;
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (i + 1));
      for (int k = 0; k < bits[i]; k++) begin
        pattern[i][k] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Each domain samples scan_out and then drives scan_in at its falling edge,
  // so sample k holds the chain's last flop after k rising edges.
  task automatic shift_step(input int chain, input int k);
    captured[chain][k] = scan_out[chain];
    scan_in[chain] = (k < bits[chain]) ? pattern[chain][k] : 1'b0;
  endtask

  initial begin
    int core_cycles;
    int k;

    // Both resets pulsed in test mode, so every flop starts at 0
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (4) @(negedge core_clk);
    started = 1'b1;

    core_cycles = 0;
    for (int i = 0; i < CHAINS; i++)
      if (i != CFG_CHAIN && cycles[i] > core_cycles)
        core_cycles = cycles[i];
    for (k = 0; k < core_cycles; k++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++)
        if (i != CFG_CHAIN && k < cycles[i])
          shift_step(i, k);
    end
    core_done = 1'b1;
  end

  initial begin
    wait (started);
    for (int k = 0; k < cycles[CFG_CHAIN]; k++) begin
      @(negedge cfg_clk);
      shift_step(CFG_CHAIN, k);
    end
    cfg_done = 1'b1;
  end

  // ----------------------------------------------------------------------------
  // Comparison
  // ----------------------------------------------------------------------------

  // The delay at which the captured stream first holds the whole pattern, or -1
  function automatic int measured_length(input int chain);
    int found;
    int mismatches;
    found = -1;
    for (int delay = 0; delay + bits[chain] <= cycles[chain]; delay++) begin
      mismatches = 0;
      for (int k = 0; k < bits[chain]; k++)
        if (captured[chain][delay + k] !== pattern[chain][k])
          mismatches++;
      if (mismatches == 0 && found < 0)
        found = delay;
    end
    return found;
  endfunction

  initial begin
    int    passed;
    int    failed;
    int    errors;
    int    first_error;
    int    unknown;
    int    measured;
    string shown;

    passed = 0;
    failed = 0;
    wait (core_done && cfg_done);
    for (int i = 0; i < CHAINS; i++) begin
      errors      = 0;
      first_error = -1;
      unknown     = 0;
      for (int k = length[i]; k < cycles[i]; k++) begin
        logic expected;
        if (k < length[i] + bits[i])
          expected = pattern[i][k - length[i]];
        else
          expected = 1'b0;
        if (captured[i][k] !== expected) begin
          errors++;
          if (first_error < 0)
            first_error = k;
        end
        if (captured[i][k] === 1'bx || captured[i][k] === 1'bz)
          unknown++;
      end
      measured = measured_length(i);
      if (errors == 0) begin
        passed++;
        $display("PASS chain %0d  %-8s  length %4d  %4d bits shifted, %4d compared",
                 i, i == CFG_CHAIN ? "cfg_clk" : "core_clk", length[i], bits[i], cycles[i] - length[i]);
      end else begin
        failed++;
        shown = "none";
        if (measured >= 0)
          shown = $sformatf("%0d", measured);
        $display("FAIL chain %0d  %-8s  length %4d  measured %0s  %0d of %0d samples wrong (first at shift %0d, %0d unknown)",
                 i, i == CFG_CHAIN ? "cfg_clk" : "core_clk", length[i],
                 shown, errors, cycles[i] - length[i], first_error, unknown);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
