// ============================================================================
// withdrawn_cell.v  Netlist holding one withdrawn AOI cell
// ============================================================================

module withdrawn_cell (
  input  wire a,
  input  wire b,
  input  wire c,
  output wire y,
  output wire z
);

  wire n1;

  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_a21oi_1 u_aoi (.A1(n1), .A2(c), .B1(a), .Y(y));
  sg13g2_inv_1 u_inv (.A(n1), .Y(z));

endmodule
