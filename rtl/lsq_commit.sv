// Commit port registers, store drain and the commit SSN
//
// Retired stores drain in SSN order, one a cycle, once their data and address
// are both present and the four-entry drain buffer has room for every launch
// still under way. A launch asks the store's bank for its address, reads the
// drain data copy in the next cycle and writes the buffer in the cycle after,
// so the store shows on the drain port from the third cycle after its launch.
// A store commits, and the commit SSN moves, in the cycle its transfer leaves.
module lsq_commit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             restart,

  input  logic             flush_valid_in,
  input  logic [15:0]      flush_ssn_in,
  input  logic [1:0]       cmt_st_count,
  input  logic             cmt_idle_in,
  output logic             flush_valid,
  output logic [15:0]      flush_ssn,
  output logic             flush_prev_valid,
  output logic [15:0]      flush_prev_ssn,
  output logic             cmt_idle,
  output logic [15:0]      cmt_ssn,

  output logic [5:0]       drain_slot,
  input  logic             drain_data_valid,
  input  logic             drain_address_present,
  input  logic [1:0]       drain_bank,

  output logic [3:0]       bank_drain_valid,
  output logic [3:0][15:0] bank_drain_ssn,
  input  logic [3:0][36:0] bank_drain_answer_addr,

  output logic             drain_read_enable,
  output logic [5:0]       drain_read_row,
  input  logic [63:0]      drain_read_data,
  output logic [5:0]       drain_mask_slot,
  input  logic [7:0]       drain_mask,

  output logic             drn_valid,
  output logic [36:0]      drn_addr,
  output logic [63:0]      drn_data,
  output logic [7:0]       drn_mask,
  input  logic             drn_ready,
  output logic             drain_transfer,
  output logic             drain_done
);

  // East port registers. Every reader of a flush SSN qualifies it with its
  // valid bit, so the SSNs have no reset.
  logic flush_clk;

  lsq_clock_gate u_flush_gate (
    .clk       (clk),
    .enable    (flush_valid_in),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_ssn <= flush_ssn_in;
  end

  always_ff @(posedge clk) begin
    flush_prev_ssn <= flush_ssn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      flush_prev_valid <= 1'b0;
      cmt_idle <= 1'b0;
    end else begin
      flush_valid <= flush_valid_in;
      flush_prev_valid <= flush_valid;
      cmt_idle <= cmt_idle_in;
    end
  end

  // Drain launch
  logic [6:0]  retired_waiting;
  logic [15:0] next_drain;
  logic [2:0]  drain_claimed;
  logic        launch;
  logic [15:0] cmt_ssn_plus;
  logic [15:0] cmt_ssn_plus_next;

  // Retired stores count from the edge they are presented at, with one
  // option for each retire count so that the late count only selects.
  logic [3:0][6:0] retired_option;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      retired_option[k] = retired_waiting - 7'(launch) + 7'(k);
    end
  end

  assign drain_slot = next_drain[5:0];
  assign launch = (retired_waiting != 7'd0) & drain_data_valid & drain_address_present & (drain_claimed < 3'd4);
  assign drain_transfer = drn_valid & drn_ready;

  // The commit SSN keeps its successor in a register of its own, so the
  // late drn_ready only selects between two registered values.
  assign cmt_ssn_plus_next = cmt_ssn_plus + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_waiting <= '0;
      next_drain <= 16'd1;
      drain_claimed <= '0;
      cmt_ssn <= '0;
      cmt_ssn_plus <= 16'd1;
      drain_done <= 1'b0;
    end else begin
      drain_claimed <= drain_claimed + 3'(launch) - 3'(drain_transfer);
      drain_done <= drain_transfer;
      retired_waiting <= retired_option[cmt_st_count];
      if (restart) begin
        next_drain <= 16'd1;
        cmt_ssn <= '0;
        cmt_ssn_plus <= 16'd1;
      end else begin
        next_drain <= next_drain + 16'(launch);
        if (drain_transfer) begin
          cmt_ssn <= cmt_ssn_plus;
          cmt_ssn_plus <= cmt_ssn_plus_next;
        end
      end
    end
  end

  // Bank drain registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_drain_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_drain_valid[k] <= launch & (drain_bank == 2'(k));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : bank_drain
    logic drain_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (launch & (drain_bank == 2'(k))),
      .scan_en   (scan_en),
      .gated_clk (drain_clk)
    );

    always_ff @(posedge drain_clk) begin
      bank_drain_ssn[k] <= next_drain;
    end
  end

  // Drain stages 1 and 2
  logic       stage1_valid;
  logic [5:0] stage1_slot;
  logic [1:0] stage1_bank;
  logic       stage2_valid;
  logic [5:0] stage2_slot;
  logic [1:0] stage2_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= launch;
      stage2_valid <= stage1_valid;
    end
  end

  logic stage1_clk;
  logic stage2_clk;

  lsq_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  lsq_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_slot <= next_drain[5:0];
    stage1_bank <= drain_bank;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_slot <= stage1_slot;
    stage2_bank <= stage1_bank;
  end

  assign drain_read_enable = stage1_valid;
  assign drain_read_row = stage1_slot;
  assign drain_mask_slot = stage2_slot;

  // Drain buffer: the port registers and three entries behind them
  logic [2:0]       hold_valid;
  logic [2:0][36:0] hold_addr;
  logic [2:0][63:0] hold_data;
  logic [2:0][7:0]  hold_mask;
  logic             buffer_write;
  logic [36:0]      write_addr;
  logic [3:0]       buffer_valid;
  logic [3:0]       shifted_valid;
  logic [3:0]       write_here;

  assign buffer_write = stage2_valid;
  assign write_addr = bank_drain_answer_addr[stage2_bank];
  assign buffer_valid = {hold_valid, drn_valid};

  always_comb begin
    if (drain_transfer) begin
      shifted_valid = {1'b0, buffer_valid[3:1]};
    end else begin
      shifted_valid = buffer_valid;
    end
    write_here[0] = buffer_write & !shifted_valid[0];
    for (int i = 1; i < 4; i++) begin
      write_here[i] = buffer_write & !shifted_valid[i] & shifted_valid[i - 1];
    end
  end

  // The drain buffer stays on the free clock. Its load condition waits for
  // drn_ready, the latest input, and as a gate enable it missed setup at
  // placement by 84 ps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_addr <= '0;
      drn_data <= '0;
      drn_mask <= '0;
    end else begin
      drn_valid <= shifted_valid[0] | write_here[0];
      if (write_here[0]) begin
        drn_addr <= write_addr;
        drn_data <= drain_read_data;
        drn_mask <= drain_mask;
      end else if (drain_transfer & hold_valid[0]) begin
        drn_addr <= hold_addr[0];
        drn_data <= hold_data[0];
        drn_mask <= hold_mask[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= shifted_valid[3:1] | write_here[3:1];
    end
  end

  // Each entry takes the one above it, which for the top entry is itself
  logic [2:0]       move_down;
  logic [2:0][36:0] addr_above;
  logic [2:0][63:0] data_above;
  logic [2:0][7:0]  mask_above;

  assign move_down = {1'b0, hold_valid[2:1]} & {3{drain_transfer}};
  assign addr_above = {hold_addr[2], hold_addr[2:1]};
  assign data_above = {hold_data[2], hold_data[2:1]};
  assign mask_above = {hold_mask[2], hold_mask[2:1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (write_here[i + 1]) begin
        hold_addr[i] <= write_addr;
        hold_data[i] <= drain_read_data;
        hold_mask[i] <= drain_mask;
      end else if (move_down[i]) begin
        hold_addr[i] <= addr_above[i];
        hold_data[i] <= data_above[i];
        hold_mask[i] <= mask_above[i];
      end
    end
  end

endmodule
