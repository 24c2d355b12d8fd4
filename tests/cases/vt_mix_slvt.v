// Vt mix case: three of five logic cells are SLVT (60%), over the specification's share
module vt_mix_slvt (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
