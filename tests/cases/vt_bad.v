// ============================================================================
// vt_bad.v  Netlist with three of five cells in SLVT
// ============================================================================
module vt_bad (input a, input b, output y);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL   u_inv0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL   u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R    u_buf0 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L    u_buf1 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_L  u_tap ();
endmodule
