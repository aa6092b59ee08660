// ============================================================================
// sim_cells.sv  Kit clock gate for RTL simulation and proofs
// ============================================================================

// Latch clock gate, open while CLK is low, as in the kit model
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
