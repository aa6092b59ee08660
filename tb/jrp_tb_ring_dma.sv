// ============================================================================
// jrp_tb_ring_dma.sv  Job-ring DMA model on the descriptor stream
// ============================================================================

`timescale 1ns/1ps

module jrp_tb_ring_dma
  import jrp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        tvalid,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tlast
);

  int  pointer;
  int  stop;
  int  gap_left;
  bit  presenting;

  initial begin
    tvalid = 1'b0;
    tdata  = '0;
    tlast  = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      presenting = 1'b0;
      pointer    = 0;
      stop       = 0;
      dma_done   = 1'b1;
      tvalid    <= 1'b0;
    end else begin

      // Beat taken in the cycle that just ended
      if (presenting && tready) begin
        if (trace) begin
          $display("%0d desc %016x last %0d", core_cycle - 1, tdata, tlast);
        end
        if (tlast) begin
          seen[C_ACCEPTED]++;
        end
        presenting = 1'b0;
        pointer++;
        beats_taken++;
        last_progress_cycle = core_cycle;
        if (pointer < stop) begin
          gap_left = int'(beat_words[pointer][79:72]);
        end
      end

      // New segment
      if (dma_start_segment >= 0) begin
        pointer    = field(dma_start_segment, F_DESC_FIRST);
        stop       = pointer + field(dma_start_segment, F_DESC_COUNT);
        gap_left   = int'(beat_words[pointer][79:72]);
        presenting = 1'b0;
        beats_taken = 0;
        dma_start_segment = -1;
      end

      // Next beat after its gap; a beat once shown is held until taken
      if (!presenting && pointer < stop) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          presenting = 1'b1;
          tdata <= beat_words[pointer][63:0];
          tlast <= beat_words[pointer][64];
          if (beat_words[pointer][64]) begin
            dma_last_beat_cycle = core_cycle;
          end
        end
      end
      tvalid  <= presenting;
      dma_done = !presenting && pointer >= stop;
    end
  end

endmodule
