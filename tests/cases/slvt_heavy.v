// Bad input for the SLVT check: four of the seven logic cells are SLVT.
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire [5:0] n;

  NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL g1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_R g2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L g3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_SL g4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_SL g5 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R g6 (.A(n[5]), .Y(y));
  FILLER_ASAP7_75t_R fill0 ();
  FILLER_ASAP7_75t_R fill1 ();
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
