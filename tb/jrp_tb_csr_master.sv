// ============================================================================
// jrp_tb_csr_master.sv  Register port master and handshake checks
// ============================================================================

`timescale 1ns/1ps

module jrp_tb_csr_master
  import jrp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [9:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err
);

  int unsigned state;
  bit          busy;
  longint      request_cycle;

  initial begin
    state = model_seed(41);
    req   = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = '0;
    busy  = 1'b0;
  end

  // The master is reset with the register port
  always @(negedge rst_n) begin
    req = 1'b0;
  end

  // ==========================================================================
  // One access
  // ==========================================================================

  // Returns 0 when a reset of the register port ended the access
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit done);
    int cycles;
    wait (!busy);
    busy = 1'b1;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;

    // Inputs change just after the edge, outputs are read there too
    @(posedge clk);
    #1;
    if (rst_n) begin
      req   = 1'b1;
      we    = write;
      addr  = address;
      wdata = data;
      request_cycle = core_cycle;
      cycles = 0;
      forever begin
        @(posedge clk);
        #1;
        if (!rst_n || !req) begin
          break;
        end
        if (ack) begin
          if (trace) begin
            $display("%0d csr %s 0x%03x %08x -> %08x err %0d", core_cycle, write ? "write" : "read",
                     address, data, rdata, err);
          end
          read_data = rdata;
          error = err;
          done = 1'b1;
          @(posedge clk);
          #1;
          req = 1'b0;
          break;
        end
        cycles++;
        if (cycles > 400) begin
          fail($sformatf("no csr_ack for %s of 0x%03x", write ? "write" : "read", address));
          req = 1'b0;
          break;
        end
      end

      // Request low for at least one cycle
      if (done) begin
        repeat (random_range(state, 0, 2)) @(posedge clk);
      end
      we    = state[1];
      addr  = 10'(random_next(state));
      wdata = random_next(state);
    end
    busy = 1'b0;
  endtask

  // ==========================================================================
  // Handshake rules
  // ==========================================================================

  always @(posedge clk) begin
    if (trace && (req || ack)) begin
      $display("%0d csr pins req %0d ack %0d", core_cycle, req, ack);
    end
    if (!rst_n) begin
      if (ack && register_port_checked) begin
        fail("csr_ack high while the register port is in reset");
      end
    end else if (ack && !req && register_port_checked) begin
      fail($sformatf("csr_ack without a request (address 0x%03x)", addr));
    end
  end

endmodule
