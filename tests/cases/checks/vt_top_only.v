// ============================================================================
// vt_top_only.v : top that places a tile given no netlist of its own
// ============================================================================
module vt_top_only (a, b, y);
  input  a;
  input  b;
  output y;
  wire   n1;
  wire   n2;

  NAND2x1_ASAP7_75t_L u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L   u2 (.A(n1), .Y(n2));
  vt_tile             tile (.a(n2), .y(y));
endmodule
