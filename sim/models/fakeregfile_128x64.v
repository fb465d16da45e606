// Behavioural model of the kit's fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // A write to the row being read makes the whole word unknown. Both port
  // clocks are taken to be gated copies of one clock, so an enabled write
  // seen at the read edge is a write on the same edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
