// SSN allocation, wrap hold and the table clear
//
// Dispatched stores take consecutive SSNs after the last allocated one, and a
// flush rewinds the allocation to the flush SSN. Once the next dispatch could
// pass the wrap point, dispatch is held until every store has drained and the
// core is idle. Then every bank clears one table and filter row a cycle for
// 128 cycles and SSNs restart at 1. The same clear runs after reset, with
// lsq_ready low until it ends.
module lsq_alloc (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      disp_st_count,
  output logic [15:0]     disp_ssn,
  output logic            disp_ready,
  output logic            disp_hold,
  output logic            lsq_ready,

  input  logic            flush_valid,
  input  logic [15:0]     flush_ssn,
  input  logic [15:0]     cmt_ssn,
  input  logic            drain_transfer,
  input  logic            cmt_idle,
  input  logic [15:0]     wrap_point,

  output logic [1:0]      allocate_valid,
  output logic [1:0][5:0] allocate_slot,

  output logic            clear_valid,
  output logic [6:0]      clear_row,
  output logic            restart
);

  logic [15:0] last_ssn;
  logic        slots_free;
  logic        clearing;
  logic        clear_for_wrap;

  // Accepted dispatch
  logic       dispatch_open;
  logic [1:0] dispatch_count;

  assign disp_ready = slots_free & !flush_valid;
  assign dispatch_open = disp_ready & !disp_hold & lsq_ready;
  assign dispatch_count = dispatch_open ? disp_st_count : 2'd0;

  assign allocate_valid[0] = dispatch_count != 2'd0;
  assign allocate_valid[1] = dispatch_count[1];
  assign allocate_slot[0] = disp_ssn[5:0];
  assign allocate_slot[1] = disp_ssn[5:0] + 6'd1;

  // Table clear. The wrap starts in the cycle after the one in which the
  // hold, the drain of the last store on cmt_ssn and cmt_idle first meet.
  // cmt_idle comes from its port register, so the other two are registered
  // as well, which keeps a drain transfer of that cycle out of the compare.
  logic clear_done;
  logic wrap_start;
  logic hold_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_drained <= 1'b0;
    end else begin
      hold_drained <= disp_hold & (cmt_ssn == last_ssn);
    end
  end

  assign clear_valid = clearing;
  assign clear_done = clearing & (clear_row == 7'd127);
  assign restart = clear_done & clear_for_wrap;
  assign wrap_start = hold_drained & disp_hold & !clearing & cmt_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_for_wrap <= 1'b0;
      clear_row <= '0;
      lsq_ready <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_done) begin
        clearing <= 1'b0;
        clear_for_wrap <= 1'b0;
        lsq_ready <= 1'b1;
      end
    end else if (wrap_start) begin
      clearing <= 1'b1;
      clear_for_wrap <= 1'b1;
    end
  end

  // Next allocation state, one option for each dispatch count so that the
  // late count only selects. The illegal count of 3 is taken as 2.
  logic [15:0]      last_base;
  logic [15:0]      disp_base;
  logic [3:0][15:0] last_option;
  logic [3:0][15:0] disp_option;
  logic [15:0]      wrap_limit;
  logic [3:0]       hold_option;
  logic             clear_hold;

  always_comb begin
    if (restart) begin
      last_base = '0;
      disp_base = 16'd1;
    end else if (flush_valid) begin
      last_base = flush_ssn;
      disp_base = flush_ssn + 16'd1;
    end else begin
      last_base = last_ssn;
      disp_base = disp_ssn;
    end
  end

  assign wrap_limit = (wrap_point < 16'd8) ? 16'd8 : wrap_point;
  assign clear_hold = (clear_for_wrap & !clear_done) | wrap_start;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      last_option[k] = last_base + 16'(k);
      disp_option[k] = disp_base + 16'(k);
      hold_option[k] = (17'(last_option[k]) + 17'd2 > 17'(wrap_limit)) | clear_hold;
    end
    last_option[3] = last_option[2];
    disp_option[3] = disp_option[2];
    hold_option[3] = hold_option[2];
  end

  // At most 64 stores are between allocation and commit, so the low seven
  // bits of the difference count them.
  logic [6:0]      outstanding_base;
  logic [3:0][1:0] free_option;

  assign outstanding_base = last_base[6:0] - cmt_ssn[6:0];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int t = 0; t < 2; t++) begin
        free_option[k][t] = restart | ((8'(outstanding_base) + 8'(k)) <= (8'd62 + 8'(t)));
      end
    end
    free_option[3] = free_option[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ssn <= '0;
      disp_ssn <= 16'd1;
      slots_free <= 1'b1;
      disp_hold <= 1'b0;
    end else begin
      last_ssn <= last_option[dispatch_count];
      disp_ssn <= disp_option[dispatch_count];
      slots_free <= free_option[dispatch_count][drain_transfer];
      disp_hold <= hold_option[dispatch_count];
    end
  end

endmodule
