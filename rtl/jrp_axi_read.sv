// ============================================================================
// jrp_axi_read.sv  AXI4 read manager and response broadcast
// ============================================================================

module jrp_axi_read
  import jrp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI4 read address channel
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data channel
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Line fill requests
  input  logic         line_ar_valid,
  output logic         line_ar_ready,
  input  logic [39:6]  line_ar_address,

  // Key fill requests
  input  logic         key_ar_valid,
  output logic         key_ar_ready,
  input  logic [39:5]  key_ar_address,

  // Table requests
  input  logic         table_req_valid,
  input  logic         table_ar_valid,
  output logic         table_ar_ready,
  input  logic [39:4]  table_ar_address,
  input  logic [2:0]   table_ar_engine,
  input  logic [2:0]   table_ar_length,

  // Read beats to every requester
  output logic         r_valid,
  output logic [3:0]   r_id,
  output logic [127:0] r_data,
  output logic         r_error,
  output logic         r_last
);

  // ==========================================================================
  // Request arbitration
  // ==========================================================================

  logic        skid_valid;
  logic [3:0]  skid_id;
  logic [39:4] skid_address;
  logic [2:0]  skid_length;

  logic        request_valid;
  logic [3:0]  request_id;
  logic [39:4] request_address;
  logic [2:0]  request_length;

  // Fixed priority: line, key, table
  assign line_ar_ready  = !skid_valid;
  assign key_ar_ready   = !skid_valid && !line_ar_valid;
  assign table_ar_ready = !skid_valid && !line_ar_valid && !key_ar_valid;

  assign request_valid = !skid_valid && (line_ar_valid || key_ar_valid || table_ar_valid);

  always_comb begin
    if (line_ar_valid) begin
      request_id      = AXI_ID_LINE;
      request_address = {line_ar_address, 2'b00};
      request_length  = 3'd3;
    end else if (key_ar_valid) begin
      request_id      = AXI_ID_KEY;
      request_address = {key_ar_address, 1'b0};
      request_length  = 3'd1;
    end else begin
      request_id      = AXI_ID_TABLE | {1'b0, table_ar_engine};
      request_address = table_ar_address;
      request_length  = table_ar_length;
    end
  end

  // ==========================================================================
  // Address output register and skid entry
  // ==========================================================================

  // The requesters see only the skid state, so arready stops at these flops
  logic        output_load;
  logic        output_enable;
  logic        output_clk;
  logic [39:4] output_address;
  logic [2:0]  output_length;

  assign output_load = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (output_load) begin
      m_axi_arvalid <= skid_valid || request_valid;
      skid_valid    <= 1'b0;
    end else if (request_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The gate opens on any request, ahead of arready and of the table
  // request's ring space check, which both arrive too late for its latch
  assign output_enable = skid_valid || line_ar_valid || key_ar_valid || table_req_valid;

  jrp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arid     <= 4'd0;
      output_address <= '0;
      output_length  <= 3'd0;
    end else if (output_load) begin
      if (skid_valid) begin
        m_axi_arid     <= skid_id;
        output_address <= skid_address;
        output_length  <= skid_length;
      end else if (request_valid) begin
        m_axi_arid     <= request_id;
        output_address <= request_address;
        output_length  <= request_length;
      end
    end
  end

  // The empty skid entry follows the request in every cycle. Its load then
  // depends on neither arready nor table_ar_valid, which is late.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_id      <= request_id;
      skid_address <= request_address;
      skid_length  <= request_length;
    end
  end

  assign m_axi_araddr  = {output_address, 4'h0};
  assign m_axi_arlen   = {5'd0, output_length};
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;

  // ==========================================================================
  // Read data registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      r_valid      <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid      <= m_axi_rvalid && m_axi_rready;
    end
  end

  logic read_clk;

  jrp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid && m_axi_rready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // SLVERR and DECERR both have rresp[1] set
  always_ff @(posedge read_clk) begin
    r_id    <= m_axi_rid;
    r_data  <= m_axi_rdata;
    r_error <= m_axi_rresp[1];
    r_last  <= m_axi_rlast;
  end

endmodule
