// Bad input for the flat checks: a partition whose register sits behind a long
// clock buffer chain, so it is clocked late against the top's register.
module lsq_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire [8:0] clock;
  wire stored;

  assign clock[0] = clk;
  BUFx2_ASAP7_75t_R clock_buffer0 (.A(clock[0]), .Y(clock[1]));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(clock[1]), .Y(clock[2]));
  BUFx2_ASAP7_75t_R clock_buffer2 (.A(clock[2]), .Y(clock[3]));
  BUFx2_ASAP7_75t_R clock_buffer3 (.A(clock[3]), .Y(clock[4]));
  BUFx2_ASAP7_75t_R clock_buffer4 (.A(clock[4]), .Y(clock[5]));
  BUFx2_ASAP7_75t_R clock_buffer5 (.A(clock[5]), .Y(clock[6]));
  BUFx2_ASAP7_75t_R clock_buffer6 (.A(clock[6]), .Y(clock[7]));
  BUFx2_ASAP7_75t_R clock_buffer7 (.A(clock[7]), .Y(clock[8]));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock[8]), .D(d), .QN(stored));
  INVx1_ASAP7_75t_R output_inverter (.A(stored), .Y(q));
endmodule
