// ============================================================================
// four_state_tb.sv  Reset check of the netlist's control outputs
// ============================================================================

`timescale 1ns/10ps

module four_state_tb;

  localparam int RUNS      = 3;
  localparam int STEPS     = 3;
  localparam int CONTROLS  = 10;
  localparam int HOLD      = 12;
  localparam int SETTLE    = 8;

  // Reset cases, as domain masks
  localparam logic [1:0] CORE = 2'b01;
  localparam logic [1:0] CFG  = 2'b10;
  localparam logic [1:0] BOTH = 2'b11;

  // Each run starts from power-up with a different first reset
  function automatic logic [1:0] order(input int run, input int step);
    logic [1:0] cases [STEPS];
    case (run)
      0:       cases = '{CORE, CFG, BOTH};
      1:       cases = '{CFG, CORE, BOTH};
      default: cases = '{BOTH, CORE, CFG};
    endcase
    return cases[step];
  endfunction

  function automatic string name(input int index);
    case (index)
      0:       return "s_desc_tready";
      1:       return "m_axi_arvalid";
      2:       return "m_axi_rready";
      3:       return "dsp_valid";
      4:       return "dsp_last";
      5:       return "sts_ready";
      6:       return "m_cpl_tvalid";
      7:       return "m_cpl_tlast";
      8:       return "csr_ack";
      default: return "csr_err";
    endcase
  endfunction

  function automatic logic [1:0] domain(input int index);
    return index >= 8 ? CFG : CORE;
  endfunction

  // ----------------------------------------------------------------------------
  // Clocks and designs
  // ----------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic core_rst_n [RUNS];
  logic cfg_rst_n  [RUNS];
  wire  [CONTROLS-1:0] control [RUNS];

  always #20 core_clk = ~core_clk;

  initial begin
    #10;
    forever #20 cfg_clk = ~cfg_clk;
  end

  // Every input idles at 0, so that a register left at X by its reset is not
  // cleared by traffic or by a ready input.
  for (genvar r = 0; r < RUNS; r++) begin : g_run
    jrp dut (
      .core_clk      (core_clk),
      .cfg_clk       (cfg_clk),
      .core_rst_n    (core_rst_n[r]),
      .cfg_rst_n     (cfg_rst_n[r]),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (8'd0),
      .scan_out      (),
      .s_desc_tvalid (1'b0),
      .s_desc_tready (control[r][0]),
      .s_desc_tdata  (64'd0),
      .s_desc_tlast  (1'b0),
      .m_axi_arid    (),
      .m_axi_araddr  (),
      .m_axi_arlen   (),
      .m_axi_arsize  (),
      .m_axi_arburst (),
      .m_axi_arvalid (control[r][1]),
      .m_axi_arready (1'b0),
      .m_axi_rid     (4'd0),
      .m_axi_rdata   (128'd0),
      .m_axi_rresp   (2'd0),
      .m_axi_rlast   (1'b0),
      .m_axi_rvalid  (1'b0),
      .m_axi_rready  (control[r][2]),
      .dsp_valid     (control[r][3]),
      .dsp_ready     (1'b0),
      .dsp_data      (),
      .dsp_engine    (),
      .dsp_last      (control[r][4]),
      .dsp_credit    (8'd0),
      .sts_valid     (1'b0),
      .sts_ready     (control[r][5]),
      .sts_data      (24'd0),
      .m_cpl_tvalid  (control[r][6]),
      .m_cpl_tready  (1'b0),
      .m_cpl_tdata   (),
      .m_cpl_tlast   (control[r][7]),
      .csr_req       (1'b0),
      .csr_we        (1'b0),
      .csr_addr      (10'd0),
      .csr_wdata     (32'd0),
      .csr_ack       (control[r][8]),
      .csr_rdata     (),
      .csr_err       (control[r][9])
    );
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int         passed = 0;
  int         failed = 0;
  logic [1:0] reset_seen [RUNS];

  function automatic string case_name(input logic [1:0] domains);
    case (domains)
      CORE:    return "core reset";
      CFG:     return "cfg reset";
      default: return "both resets";
    endcase
  endfunction

  // Flops start at X, so some control output must be X before any reset, or
  // the simulation is not four-state and the checks below cannot fail.
  task automatic check_power_up(input int run);
    int unknown;
    unknown = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (control[run][i] === 1'bx)
        unknown++;
    if (unknown > 0) begin
      passed++;
      $display("PASS run %0d power-up  %0d control outputs X before any reset", run, unknown);
    end else begin
      failed++;
      $display("FAIL run %0d power-up  no control output X before any reset", run);
    end
  endtask

  // Outputs of the domains reset so far must be 0 or 1
  task automatic check(input int run, input int step, input string phase);
    string bad;
    int    checked;
    bad     = "";
    checked = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if ((domain(i) & reset_seen[run]) == 2'b00)
        continue;
      checked++;
      if (control[run][i] === 1'bx || control[run][i] === 1'bz)
        bad = {bad, " ", name(i), "=", control[run][i] === 1'bx ? "X" : "Z"};
    end
    if (bad == "") begin
      passed++;
      $display("PASS run %0d step %0d  %-11s  %-13s  %0d control outputs defined",
               run, step, case_name(order(run, step)), phase, checked);
    end else begin
      failed++;
      $display("FAIL run %0d step %0d  %-11s  %-13s %s",
               run, step, case_name(order(run, step)), phase, bad);
    end
  endtask

  initial begin
    logic [1:0] applied;

    for (int r = 0; r < RUNS; r++) begin
      core_rst_n[r] = 1'b1;
      cfg_rst_n[r]  = 1'b1;
      reset_seen[r] = 2'b00;
    end
    repeat (4) @(negedge core_clk);
    for (int r = 0; r < RUNS; r++)
      check_power_up(r);

    for (int step = 0; step < STEPS; step++) begin
      for (int r = 0; r < RUNS; r++) begin
        applied       = order(r, step);
        reset_seen[r] = reset_seen[r] | applied;
        core_rst_n[r] = !applied[0];
        cfg_rst_n[r]  = !applied[1];
      end
      repeat (HOLD) @(negedge core_clk);
      for (int r = 0; r < RUNS; r++)
        check(r, step, "in reset");

      for (int r = 0; r < RUNS; r++) begin
        core_rst_n[r] = 1'b1;
        cfg_rst_n[r]  = 1'b1;
      end
      repeat (SETTLE) @(negedge core_clk);
      for (int r = 0; r < RUNS; r++)
        check(r, step, "after release");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
