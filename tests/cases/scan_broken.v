// Bad input for the scan shift check: chain 1 skips its middle flop, so it is
// one flop shorter than its chain file says.
module scan_broken (clk, scan_en, scan_in, scan_out, data);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data;
  wire [2:0] chain0;
  wire [2:0] chain1;
  wire clock;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clock));
  SDFHx1_ASAP7_75t_R first0 (.CLK(clock), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_L middle0 (.CLK(clock), .D(data), .SE(scan_en), .SI(chain0[0]), .QN(chain0[1]));
  SDFHx1_ASAP7_75t_SL last0 (.CLK(clk), .D(data), .SE(scan_en), .SI(chain0[1]), .QN(chain0[2]));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(chain0[2]), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R first1 (.CLK(clock), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R middle1 (.CLK(clock), .D(data), .SE(scan_en), .SI(chain1[0]), .QN(chain1[1]));
  SDFHx1_ASAP7_75t_R last1 (.CLK(clock), .D(data), .SE(scan_en), .SI(chain1[0]), .QN(chain1[2]));
  assign scan_out[1] = chain1[2];
  FILLER_ASAP7_75t_SL fill0 ();
endmodule
