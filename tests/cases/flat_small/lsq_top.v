// Top of the flat-timing bad input: a register on the ideal clock feeds the partition.
module lsq_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q;
  wire bank_q;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  lsq_bank u_bank0 (.clk(clk), .d(launch_q), .q(bank_q));
  DFFHQNx1_ASAP7_75t_R result (.CLK(clk), .D(bank_q), .QN(q));
endmodule
