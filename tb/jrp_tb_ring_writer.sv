// ============================================================================
// jrp_tb_ring_writer.sv  Output-ring writer model and record checks
// ============================================================================

`timescale 1ns/1ps

module jrp_tb_ring_writer
  import jrp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast
);

  int unsigned state;
  int          beat;
  logic [63:0] first_beat;
  bit          held_valid;
  logic [63:0] held_data;
  logic        held_last;

  initial begin
    state = model_seed(37);
    tready = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat = 0;
      held_valid = 1'b0;
      tready <= state[0];
      void'(random_next(state));
    end else begin

      // A beat once shown is held until taken
      if (held_valid && (!tvalid || tdata != held_data || tlast != held_last)) begin
        fail("completion beat changed or withdrawn before m_cpl_tready");
      end
      held_valid = tvalid && !tready;
      held_data  = tdata;
      held_last  = tlast;

      // Beat taken in the cycle that just ended
      if (tvalid && tready) begin
        last_progress_cycle = core_cycle;
        if (trace) begin
          $display("%0d cpl %016x last %0d", core_cycle - 1, tdata, tlast);
        end
        if (record_pointer >= record_end) begin
          fail($sformatf("unexpected completion beat %016x", tdata));
        end else if (beat == 0) begin
          if (tlast) begin
            fail($sformatf("record %0d: tlast on beat 0", record_pointer));
          end
          if (tdata != record_words[record_pointer][63:0]) begin
            fail($sformatf("record %0d beat 0: got %016x, expected %016x", record_pointer, tdata,
                           record_words[record_pointer][63:0]));
          end
          first_beat = tdata;
          beat = 1;
        end else begin
          if (!tlast) begin
            fail($sformatf("record %0d: no tlast on beat 1", record_pointer));
          end
          if (tdata != record_words[record_pointer][127:64]) begin
            fail($sformatf("record %0d beat 1: got %016x, expected %016x", record_pointer, tdata,
                           record_words[record_pointer][127:64]));
          end
          seen[C_RETIRED]++;
          if (first_beat[23:16] != 8'd0) begin
            seen[C_ERRORS]++;
          end
          record_cycle[record_pointer] = core_cycle - 1;
          record_pointer++;
          beat = 0;
        end
      end

      begin
        bit ready;
        ready = random_percent(state, cpl_ready_percent);
        if (cpl_low_period > 0 && int'(core_cycle % longint'(cpl_low_period)) < cpl_low_length) begin
          ready = 1'b0;
        end
        tready <= ready;
      end
    end
  end

endmodule
