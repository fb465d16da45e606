// Result stages 3 to 6 of the three load pipes
//
// In cycle 4 each pipe reads its own store data copy at the candidate slot that
// its bank sent. Cycle 5 chooses NONE, FWD, WAIT or RETRY from the bank's
// compare, the candidate's commit and data-valid state and the free entries of
// the replay queue. Cycle 6 aligns forwarded data into the result registers at
// the west port, and WAIT loads enter the replay queue at the same edge.
module lsq_forward (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush_valid,
  input  logic [15:0]            cmt_ssn,

  input  logic [2:0]             stage2_valid,
  input  logic                   stage2_retry,
  input  logic [2:0][6:0]        stage2_tag,
  input  logic [2:0][1:0]        stage2_size,
  input  logic [2:0][2:0]        stage2_offset,
  input  logic [2:0][1:0]        stage2_bank,
  input  logic [2:1]             stage2_lane,

  input  logic [3:0][1:0][5:0]   candidate_slot,
  input  logic [3:0][1:0]        candidate_slot_valid,
  input  logic [3:0][1:0][1:0]   compare_kind,
  input  logic [3:0][1:0][15:0]  compare_ssn,

  output logic [2:0]             sdq_read_enable,
  output logic [2:0][5:0]        sdq_read_row,
  input  logic [2:0][63:0]       sdq_read_data,
  output logic [2:0][5:0]        stage5_slot,
  input  logic [2:0]             stage5_data_valid,

  input  logic [2:0][3:0]        replay_free_index,
  input  logic [2:0]             replay_free_available,

  output logic [2:0]             insert_valid,
  output logic [2:0][3:0]        insert_index,
  output logic [2:0][6:0]        insert_tag,
  output logic [2:0][5:0]        insert_slot,
  output logic [2:0][1:0]        insert_size,
  output logic [2:0][2:0]        insert_offset,

  output logic [2:0]             result_valid,
  output logic [2:0][6:0]        result_tag,
  output logic [2:0][1:0]        result_kind,
  output logic [2:0][63:0]       result_data,
  output logic [2:0][15:0]       result_svw
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FWD = 2'd1;
  localparam logic [1:0] KIND_WAIT = 2'd2;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  localparam logic [1:0] COMPARE_FORWARD = 2'd1;
  localparam logic [1:0] COMPARE_RETRY = 2'd3;

  function automatic logic [63:0] align_load(input logic [63:0] data, input logic [1:0] size, input logic [2:0] offset);
    logic [63:0] shifted;
    logic [63:0] keep;
    shifted = data >> {offset, 3'b000};
    case (size)
      2'd0:    keep = 64'h0000_0000_0000_00ff;
      2'd1:    keep = 64'h0000_0000_0000_ffff;
      2'd2:    keep = 64'h0000_0000_ffff_ffff;
      default: keep = 64'hffff_ffff_ffff_ffff;
    endcase
    return shifted & keep;
  endfunction

  // Window start of NONE and RETRY results: the commit SSN of the request
  // cycle, which is five cycles old in cycle 6.
  // No reset, since no load reaches cycle 6 within five cycles of a reset
  logic [5:0][15:0] commit_history;

  always_ff @(posedge clk) begin
    commit_history <= {commit_history[4:0], cmt_ssn};
  end

  // Stages 3 and 4
  logic [2:0]      stage3_valid;
  logic            stage3_retry;
  logic [2:0][6:0] stage3_tag;
  logic [2:0][1:0] stage3_size;
  logic [2:0][2:0] stage3_offset;
  logic [2:0][1:0] stage3_bank;
  logic [2:1]      stage3_lane;

  logic [2:0]      stage4_valid;
  logic            stage4_retry;
  logic [2:0][6:0] stage4_tag;
  logic [2:0][1:0] stage4_size;
  logic [2:0][2:0] stage4_offset;
  logic [2:0][1:0] stage4_bank;
  logic [2:1]      stage4_lane;

  logic [2:0]      stage5_valid;
  logic            stage5_retry;
  logic [2:0][6:0] stage5_tag;
  logic [2:0][1:0] stage5_size;
  logic [2:0][2:0] stage5_offset;
  logic [2:0][1:0] stage5_bank;
  logic [2:1]      stage5_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= '0;
      stage4_valid <= '0;
      stage5_valid <= '0;
    end else begin
      stage3_valid <= stage2_valid & {3{!flush_valid}};
      stage4_valid <= stage3_valid & {3{!flush_valid}};
      stage5_valid <= stage4_valid & {3{!flush_valid}};
    end
  end

  // Pipe fields of stages 3 to 5 load only behind a valid load, one gate
  // for each pipe and stage. The stage 4 read row goes with stage 5.
  for (genvar p = 0; p < 3; p++) begin : pipe
    logic stage3_clk;
    logic stage4_clk;
    logic stage5_clk;

    lsq_clock_gate u_stage3_gate (
      .clk       (clk),
      .enable    (stage2_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (stage3_clk)
    );

    lsq_clock_gate u_stage4_gate (
      .clk       (clk),
      .enable    (stage3_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (stage4_clk)
    );

    lsq_clock_gate u_stage5_gate (
      .clk       (clk),
      .enable    (stage4_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (stage5_clk)
    );

    always_ff @(posedge stage3_clk) begin
      stage3_tag[p] <= stage2_tag[p];
      stage3_size[p] <= stage2_size[p];
      stage3_offset[p] <= stage2_offset[p];
      stage3_bank[p] <= stage2_bank[p];
    end

    always_ff @(posedge stage4_clk) begin
      stage4_tag[p] <= stage3_tag[p];
      stage4_size[p] <= stage3_size[p];
      stage4_offset[p] <= stage3_offset[p];
      stage4_bank[p] <= stage3_bank[p];
    end

    always_ff @(posedge stage5_clk) begin
      stage5_tag[p] <= stage4_tag[p];
      stage5_size[p] <= stage4_size[p];
      stage5_offset[p] <= stage4_offset[p];
      stage5_bank[p] <= stage4_bank[p];
      stage5_slot[p] <= sdq_read_row[p];
    end

    if (p > 0) begin : lane
      always_ff @(posedge stage3_clk) begin
        stage3_lane[p] <= stage2_lane[p];
      end

      always_ff @(posedge stage4_clk) begin
        stage4_lane[p] <= stage3_lane[p];
      end

      always_ff @(posedge stage5_clk) begin
        stage5_lane[p] <= stage4_lane[p];
      end
    end

    if (p == 2) begin : retry
      always_ff @(posedge stage3_clk) begin
        stage3_retry <= stage2_retry;
      end

      always_ff @(posedge stage4_clk) begin
        stage4_retry <= stage3_retry;
      end

      always_ff @(posedge stage5_clk) begin
        stage5_retry <= stage4_retry;
      end
    end
  end

  // Only the third pipe can lose the bank choice, and the first always
  // takes lane 0.
  logic [2:0] stage4_lane_of;
  logic [2:0] stage4_retry_of;
  logic [2:0] stage5_lane_of;
  logic [2:0] stage5_retry_of;

  assign stage4_lane_of = {stage4_lane, 1'b0};
  assign stage4_retry_of = {stage4_retry, 2'b00};
  assign stage5_lane_of = {stage5_lane, 1'b0};
  assign stage5_retry_of = {stage5_retry, 2'b00};

  // Stage 4: data copy read at the candidate slot. A load that the flush of
  // this cycle removes never uses the data, so it does not read.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      sdq_read_row[p] = candidate_slot[stage4_bank[p]][stage4_lane_of[p]];
      sdq_read_enable[p] = stage4_valid[p] & !flush_valid & !stage4_retry_of[p]
                         & candidate_slot_valid[stage4_bank[p]][stage4_lane_of[p]];
    end
  end

  // Stage 5: final decision
  logic [2:0]       forward_candidate;
  logic [2:0]       compare_retry;
  logic [2:0]       candidate_committed;
  logic [2:0][15:0] candidate_ssn;
  logic [2:0]       wants_wait;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      candidate_ssn[p] = compare_ssn[stage5_bank[p]][stage5_lane_of[p]];
      forward_candidate[p] = compare_kind[stage5_bank[p]][stage5_lane_of[p]] == COMPARE_FORWARD;
      compare_retry[p] = compare_kind[stage5_bank[p]][stage5_lane_of[p]] == COMPARE_RETRY;
      candidate_committed[p] = candidate_ssn[p] <= cmt_ssn;
      wants_wait[p] = stage5_valid[p] & !stage5_retry_of[p] & forward_candidate[p] & !candidate_committed[p] & !stage5_data_valid[p];
    end
  end

  // Replay entries go to waiting loads in pipe order
  logic [2:0]      wait_granted;
  logic [2:0][3:0] wait_index;
  logic [1:0]      granted_before;

  always_comb begin
    wait_granted[0] = wants_wait[0] & replay_free_available[0];
    wait_index[0] = replay_free_index[0];
    if (wait_granted[0]) begin
      wait_granted[1] = wants_wait[1] & replay_free_available[1];
      wait_index[1] = replay_free_index[1];
    end else begin
      wait_granted[1] = wants_wait[1] & replay_free_available[0];
      wait_index[1] = replay_free_index[0];
    end
    granted_before = 2'(wait_granted[0]) + 2'(wait_granted[1]);
    wait_granted[2] = wants_wait[2] & replay_free_available[granted_before];
    wait_index[2] = replay_free_index[granted_before];
  end

  logic [2:0][1:0] decided_kind;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (stage5_retry_of[p] | compare_retry[p]) begin
        decided_kind[p] = KIND_RETRY;
      end else if (!forward_candidate[p] | candidate_committed[p]) begin
        decided_kind[p] = KIND_NONE;
      end else if (stage5_data_valid[p]) begin
        decided_kind[p] = KIND_FWD;
      end else if (wait_granted[p]) begin
        decided_kind[p] = KIND_WAIT;
      end else begin
        decided_kind[p] = KIND_RETRY;
      end
    end
  end

  // Stage 6
  logic [2:0]       stage6_valid;
  logic [2:0][1:0]  stage6_kind;
  logic [2:0][6:0]  stage6_tag;
  logic [2:0][1:0]  stage6_size;
  logic [2:0][2:0]  stage6_offset;
  logic [2:0][5:0]  stage6_slot;
  logic [2:0][15:0] stage6_candidate;
  logic [2:0][3:0]  stage6_index;
  logic [2:0][63:0] stage6_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= '0;
    end else begin
      stage6_valid <= stage5_valid & {3{!flush_valid}};
    end
  end

  // Two copies of each gate: the data stands by the data queue at the west
  // end, the other fields by the replay queue and commit side further east.
  for (genvar p = 0; p < 3; p++) begin : stage6_pipe
    logic [1:0] stage6_clk;

    for (genvar k = 0; k < 2; k++) begin : g_gate
      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage5_valid[p]),
        .scan_en   (scan_en),
        .gated_clk (stage6_clk[k])
      );
    end

    always_ff @(posedge stage6_clk[0]) begin
      stage6_data[p] <= sdq_read_data[p];
    end

    always_ff @(posedge stage6_clk[1]) begin
      stage6_kind[p] <= decided_kind[p];
      stage6_tag[p] <= stage5_tag[p];
      stage6_size[p] <= stage5_size[p];
      stage6_offset[p] <= stage5_offset[p];
      stage6_slot[p] <= stage5_slot[p];
      stage6_candidate[p] <= candidate_ssn[p];
      stage6_index[p] <= wait_index[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      insert_valid[p] = stage6_valid[p] & (stage6_kind[p] == KIND_WAIT);
    end
  end

  assign insert_index = stage6_index;
  assign insert_tag = stage6_tag;
  assign insert_slot = stage6_slot;
  assign insert_size = stage6_size;
  assign insert_offset = stage6_offset;

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= stage6_valid & {3{!flush_valid}};
    end
  end

  // The result fields keep their reset, so their gates open during reset
  for (genvar p = 0; p < 3; p++) begin : result_pipe
    logic [1:0] result_clk;

    for (genvar k = 0; k < 2; k++) begin : g_gate
      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n | stage6_valid[p]),
        .scan_en   (scan_en),
        .gated_clk (result_clk[k])
      );
    end

    always_ff @(posedge result_clk[0]) begin
      if (!rst_n) begin
        result_tag[p] <= '0;
        result_data[p] <= '0;
      end else begin
        result_tag[p] <= stage6_tag[p];
        if (stage6_kind[p] == KIND_FWD) begin
          result_data[p] <= align_load(stage6_data[p], stage6_size[p], stage6_offset[p]);
        end else begin
          result_data[p] <= '0;
        end
      end
    end

    always_ff @(posedge result_clk[1]) begin
      if (!rst_n) begin
        result_kind[p] <= '0;
        result_svw[p] <= '0;
      end else begin
        result_kind[p] <= stage6_kind[p];
        if ((stage6_kind[p] == KIND_FWD) | (stage6_kind[p] == KIND_WAIT)) begin
          result_svw[p] <= stage6_candidate[p];
        end else begin
          result_svw[p] <= commit_history[5];
        end
      end
    end
  end

endmodule
