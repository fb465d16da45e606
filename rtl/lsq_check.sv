// Check queue: sixteen load checks issued in order to their banks
//
// Checks enter at the east port under credit and wait until the address
// pointer has reached their SSN. Each cycle up to three consecutive ready
// checks with different banks are issued, and their answers come back three
// cycles later in the same order and leave at once on the answer lanes. A
// flush drops every check already in the queue or in a bank, and the entry
// fields and pipeline data registers load through clock gates.
module lsq_check (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                lsq_ready,
  input  logic                flush_valid,
  input  logic [15:0]         address_pointer,
  input  logic [15:0]         address_pointer_next,

  input  logic [2:0]          check_valid,
  input  logic [2:0][36:0]    check_addr,
  input  logic [2:0][15:0]    check_ssn,
  input  logic [2:0][15:0]    check_svw,
  input  logic [2:0][6:0]     check_tag,

  output logic [3:0]          bank_check_valid,
  output logic [3:0][36:0]    bank_check_addr,
  output logic [3:0][15:0]    bank_check_ssn,
  output logic [3:0][15:0]    bank_check_svw,
  input  logic [3:0]          bank_answer_rex,

  output logic [2:0]          answer_valid,
  output logic [2:0][6:0]     answer_tag,
  output logic [2:0]          answer_rex,
  output logic [4:0]          credit,
  output logic [4:0]          occupancy
);

  logic [15:0]       entry_waiting;
  logic [15:0]       entry_ready;
  logic [15:0][36:0] entry_addr;
  logic [15:0][15:0] entry_ssn;
  logic [15:0][15:0] entry_svw;
  logic [15:0][6:0]  entry_tag;
  logic [3:0]        tail;
  logic [3:0]        issue_index;

  // Enqueue
  logic [2:0]      enter;
  logic [2:0][3:0] enter_index;
  logic [1:0]      enter_count;

  assign enter = check_valid & {3{lsq_ready}};
  assign enter_count = 2'(enter[0]) + 2'(enter[1]) + 2'(enter[2]);

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      enter_index[r] = tail + 4'(r);
    end
  end

  // Checks that entered at the last edge compare their port copy of the SSN
  // with the pointer in this cycle, which keeps the compare off the pins.
  // Older entries hold the compare in their ready bit.
  logic [2:0]       fresh_valid;
  logic [3:0]       fresh_base;
  logic [2:0][15:0] fresh_ssn;
  logic [15:0]      fresh;
  logic [15:0]      fresh_ready;
  logic [15:0]      ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= '0;
    end else begin
      fresh_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    fresh_base <= tail;
  end

  for (genvar r = 0; r < 3; r++) begin : g_fresh
    logic        fresh_clk;
    logic [15:0] ssn;

    lsq_clock_gate u_fresh_gate (
      .clk       (clk),
      .enable    (enter[r]),
      .scan_en   (scan_en),
      .gated_clk (fresh_clk)
    );

    always_ff @(posedge fresh_clk) begin
      ssn <= check_ssn[r];
    end

    assign fresh_ssn[r] = ssn;
  end

  always_comb begin
    fresh = '0;
    fresh_ready = '0;
    for (int r = 0; r < 3; r++) begin
      if (fresh_valid[r]) begin
        fresh[fresh_base + 4'(r)] = 1'b1;
        fresh_ready[fresh_base + 4'(r)] = address_pointer >= fresh_ssn[r];
      end
    end
  end

  assign ready = (fresh & fresh_ready) | (~fresh & entry_ready);

  // Issue candidates
  logic [2:0][3:0] candidate_index;
  logic [2:0]      candidate_waiting;
  logic [2:0]      candidate_ready;
  logic [2:0][1:0] candidate_bank;
  logic [2:0]      issue;
  logic [1:0]      issue_count;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      candidate_index[j] = issue_index + 4'(j);
      candidate_waiting[j] = entry_waiting[candidate_index[j]];
      candidate_ready[j] = ready[candidate_index[j]];
      candidate_bank[j] = entry_addr[candidate_index[j]][1:0] ^ entry_addr[candidate_index[j]][3:2];
    end
  end

  assign issue[0] = candidate_waiting[0] & candidate_ready[0] & !flush_valid;
  assign issue[1] = issue[0] & candidate_waiting[1] & candidate_ready[1] & (candidate_bank[1] != candidate_bank[0]);
  assign issue[2] = issue[1] & candidate_waiting[2] & candidate_ready[2] & (candidate_bank[2] != candidate_bank[0]) & (candidate_bank[2] != candidate_bank[1]);
  assign issue_count = 2'(issue[0]) + 2'(issue[1]) + 2'(issue[2]);

  // Answer groups, one register a bank stage
  logic [2:0][2:0]      group_valid;
  logic [2:0][2:0][1:0] group_bank;
  logic [2:0][2:0][6:0] group_tag;
  logic [1:0]           leave_count;

  assign leave_count = 2'(group_valid[2][0]) + 2'(group_valid[2][1]) + 2'(group_valid[2][2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else if (flush_valid) begin
      group_valid <= '0;
    end else begin
      group_valid <= {group_valid[1:0], issue};
    end
  end

  // A group stage loads only when it can receive a check. The first stage
  // takes the waiting bit of the oldest candidate, since every issue needs it.
  logic [2:0] group_load;

  assign group_load[0] = candidate_waiting[0];
  assign group_load[1] = group_valid[0] != 3'd0;
  assign group_load[2] = group_valid[1] != 3'd0;

  logic [2:0][6:0] candidate_tag;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      candidate_tag[j] = entry_tag[candidate_index[j]];
    end
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_group
    logic            stage_clk;
    logic [2:0][1:0] bank;
    logic [2:0][6:0] tag;

    lsq_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        bank <= candidate_bank;
        tag <= candidate_tag;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        bank <= group_bank[stage - 1];
        tag <= group_tag[stage - 1];
      end
    end

    assign group_bank[stage] = bank;
    assign group_tag[stage] = tag;
  end

  // Queue state, one option for each number of checks taken
  logic [4:0]      count;
  logic [4:0]      count_base;
  logic [3:0][4:0] count_option;
  logic [3:0][4:0] credit_option;

  assign count_base = flush_valid ? 5'd0 : (count - 5'(leave_count));

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      count_option[e] = count_base + 5'(e);
      credit_option[e] = 5'd16 - count_option[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_waiting <= '0;
      tail <= '0;
      issue_index <= '0;
      count <= '0;
      credit <= 5'd16;
    end else begin
      if (flush_valid) begin
        entry_waiting <= '0;
        issue_index <= tail;
      end else begin
        for (int j = 0; j < 3; j++) begin
          if (issue[j]) begin
            entry_waiting[candidate_index[j]] <= 1'b0;
          end
        end
        issue_index <= issue_index + 4'(issue_count);
      end
      for (int r = 0; r < 3; r++) begin
        if (enter[r]) begin
          entry_waiting[enter_index[r]] <= 1'b1;
        end
      end
      tail <= tail + 4'(enter_count);
      count <= count_option[enter_count];
      credit <= credit_option[enter_count];
    end
  end

  // Ready bits hold the compare with the pointer of the next cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      entry_ready[i] <= address_pointer_next >= entry_ssn[i];
    end
  end

  // Entry fields, one gate an entry
  logic [15:0] entering;

  always_comb begin
    entering = '0;
    for (int r = 0; r < 3; r++) begin
      if (enter[r]) begin
        entering[enter_index[r]] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [36:0] next_addr;
    logic [15:0] next_ssn;
    logic [15:0] next_svw;
    logic [6:0]  next_tag;
    logic [36:0] addr;
    logic [15:0] ssn;
    logic [15:0] svw;
    logic [6:0]  tag;

    lsq_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entering[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_comb begin
      next_addr = check_addr[0];
      next_ssn = check_ssn[0];
      next_svw = check_svw[0];
      next_tag = check_tag[0];
      for (int r = 0; r < 3; r++) begin
        if (enter[r] & (enter_index[r] == 4'(i))) begin
          next_addr = check_addr[r];
          next_ssn = check_ssn[r];
          next_svw = check_svw[r];
          next_tag = check_tag[r];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      addr <= next_addr;
      ssn <= next_ssn;
      svw <= next_svw;
      tag <= next_tag;
    end

    assign entry_addr[i] = addr;
    assign entry_ssn[i] = ssn;
    assign entry_svw[i] = svw;
    assign entry_tag[i] = tag;
  end

  assign occupancy = count;

  // Bank check registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_check_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_check_valid[k] <= (issue[0] & (candidate_bank[0] == 2'(k)))
                             | (issue[1] & (candidate_bank[1] == 2'(k)))
                             | (issue[2] & (candidate_bank[2] == 2'(k)));
      end
    end
  end

  // A bank's check fields load only with a check for that bank. The gate
  // takes the same issue decode as the valid bit.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        bank_issue;
    logic        bank_clk;
    logic [36:0] next_addr;
    logic [15:0] next_ssn;
    logic [15:0] next_svw;
    logic [36:0] addr;
    logic [15:0] ssn;
    logic [15:0] svw;

    assign bank_issue = (issue[0] & (candidate_bank[0] == 2'(k)))
                      | (issue[1] & (candidate_bank[1] == 2'(k)))
                      | (issue[2] & (candidate_bank[2] == 2'(k)));

    lsq_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_issue),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_comb begin
      next_addr = entry_addr[candidate_index[0]];
      next_ssn = entry_ssn[candidate_index[0]];
      next_svw = entry_svw[candidate_index[0]];
      for (int j = 1; j < 3; j++) begin
        if (issue[j] & (candidate_bank[j] == 2'(k))) begin
          next_addr = entry_addr[candidate_index[j]];
          next_ssn = entry_ssn[candidate_index[j]];
          next_svw = entry_svw[candidate_index[j]];
        end
      end
    end

    always_ff @(posedge bank_clk) begin
      addr <= next_addr;
      ssn <= next_ssn;
      svw <= next_svw;
    end

    assign bank_check_addr[k] = addr;
    assign bank_check_ssn[k] = ssn;
    assign bank_check_svw[k] = svw;
  end

  // Answer lanes. The REX bits keep their reset because they are watched
  // for unknown values after reset even while the lane is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
      answer_rex <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        answer_valid[j] <= group_valid[2][j] & !flush_valid;
        if (group_valid[2][j]) begin
          answer_rex[j] <= bank_answer_rex[group_bank[2][j]];
        end
      end
    end
  end

  // The tags of every lane load when any lane answers, since a tag is read
  // only with its valid bit. The reset goes through the gate.
  logic answer_clk;

  lsq_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    ((group_valid[2] != 3'd0) | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tag <= rst_n ? group_tag[2] : '0;
  end

endmodule
