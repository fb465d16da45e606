// Bad input for the four-state check: a reset synchronizer that lost its clear
// and samples a constant, so the core and APB logic never see reset.
module lsq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= 1'b1;
    rst_n_out <= first_stage;
  end

endmodule
