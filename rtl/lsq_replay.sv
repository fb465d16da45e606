// Replay queue for loads whose forwarding store has no data yet
//
// A WAIT load enters the entry chosen for it in cycle 5, taking any data
// written to its slot from its cycle 4 on, and then watches the write bus of
// the store data queue. Ready entries leave one a cycle, lowest index first,
// with the data right-aligned on the replay port, and a flush empties the
// queue. Entry fields, history stages and port data load through clock gates.
module lsq_replay (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush_valid,

  input  logic [2:0]       insert_valid,
  input  logic [2:0][3:0]  insert_index,
  input  logic [2:0][6:0]  insert_tag,
  input  logic [2:0][5:0]  insert_slot,
  input  logic [2:0][1:0]  insert_size,
  input  logic [2:0][2:0]  insert_offset,

  input  logic             write_valid,
  input  logic [5:0]       write_slot,
  input  logic [63:0]      write_data,

  output logic [2:0][3:0]  free_index,
  output logic [2:0]       free_available,

  output logic             rpl_valid,
  output logic [6:0]       rpl_tag,
  output logic [63:0]      rpl_data,
  output logic [4:0]       occupancy
);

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

  function automatic logic [1:0] saturated_sum(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum > 3'd3) ? 2'd3 : sum[1:0];
  endfunction

  logic [15:0]       entry_valid;
  logic [15:0]       entry_ready;
  logic [15:0][6:0]  entry_tag;
  logic [15:0][5:0]  entry_slot;
  logic [15:0][1:0]  entry_size;
  logic [15:0][2:0]  entry_offset;
  logic [15:0][63:0] entry_data;

  // Write bus of the last two cycles
  logic [1:0]       history_valid;
  logic [1:0][5:0]  history_slot;
  logic [1:0][63:0] history_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[0], write_valid};
    end
  end

  // A stage loads only with a write, and its slot and data are read only
  // while its valid bit is set.
  logic [1:0]       history_load;
  logic [1:0][5:0]  history_slot_next;
  logic [1:0][63:0] history_data_next;

  assign history_load = {history_valid[0], write_valid};
  assign history_slot_next = {history_slot[0], write_slot};
  assign history_data_next = {history_data[0], write_data};

  for (genvar stage = 0; stage < 2; stage++) begin : g_history
    logic        stage_clk;
    logic [5:0]  slot;
    logic [63:0] data;

    lsq_clock_gate u_history_gate (
      .clk       (clk),
      .enable    (history_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      slot <= history_slot_next[stage];
      data <= history_data_next[stage];
    end

    assign history_slot[stage] = slot;
    assign history_data[stage] = data;
  end

  // Data written since the load's cycle 4
  logic [2:0]       insert_ready;
  logic [2:0][63:0] insert_data;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      insert_ready[p] = 1'b1;
      if (write_valid & (write_slot == insert_slot[p])) begin
        insert_data[p] = write_data;
      end else if (history_valid[0] & (history_slot[0] == insert_slot[p])) begin
        insert_data[p] = history_data[0];
      end else if (history_valid[1] & (history_slot[1] == insert_slot[p])) begin
        insert_data[p] = history_data[1];
      end else begin
        insert_ready[p] = 1'b0;
        insert_data[p] = write_data;
      end
    end
  end

  // Free entries for cycle 5, not counting those being filled this cycle
  logic [15:0] reserved;
  logic [15:0] free;

  always_comb begin
    reserved = '0;
    for (int p = 0; p < 3; p++) begin
      if (insert_valid[p]) begin
        reserved[insert_index[p]] = 1'b1;
      end
    end
  end

  assign free = ~entry_valid & ~reserved;

  // Number of free entries below each one, saturated at three, by a
  // logarithmic prefix sum.
  logic [4:0][15:0][1:0] free_below;

  assign free_below[0][0] = 2'd0;

  for (genvar i = 1; i < 16; i++) begin : g_free_first
    assign free_below[0][i] = 2'(free[i - 1]);
  end

  for (genvar level = 0; level < 4; level++) begin : g_free_level
    for (genvar i = 0; i < 16; i++) begin : g_free_entry
      if (i >= (1 << level)) begin : g_sum
        assign free_below[level + 1][i] = saturated_sum(free_below[level][i], free_below[level][i - (1 << level)]);
      end else begin : g_copy
        assign free_below[level + 1][i] = free_below[level][i];
      end
    end
  end

  always_comb begin
    free_index = '0;
    free_available = '0;
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 16; i++) begin
        if (free[i] & (free_below[4][i] == 2'(k))) begin
          free_index[k] = free_index[k] | 4'(i);
          free_available[k] = 1'b1;
        end
      end
    end
  end

  // Lowest ready entry
  logic [15:0] ready_entries;
  logic [15:0] ready_below;
  logic [15:0] leaving;
  logic [6:0]  leaving_tag;
  logic [1:0]  leaving_size;
  logic [2:0]  leaving_offset;
  logic [63:0] leaving_data;

  assign ready_entries = entry_valid & entry_ready;

  always_comb begin
    ready_below = ready_entries << 1;
    ready_below = ready_below | (ready_below << 1);
    ready_below = ready_below | (ready_below << 2);
    ready_below = ready_below | (ready_below << 4);
    ready_below = ready_below | (ready_below << 8);
  end

  assign leaving = ready_entries & ~ready_below;

  always_comb begin
    leaving_tag = '0;
    leaving_size = '0;
    leaving_offset = '0;
    leaving_data = '0;
    for (int i = 0; i < 16; i++) begin
      if (leaving[i]) begin
        leaving_tag = leaving_tag | entry_tag[i];
        leaving_size = leaving_size | entry_size[i];
        leaving_offset = leaving_offset | entry_offset[i];
        leaving_data = leaving_data | entry_data[i];
      end
    end
  end

  // Entry state
  logic [15:0] captured;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      captured[i] = entry_valid[i] & !entry_ready[i] & write_valid & (write_slot == entry_slot[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
    end else if (flush_valid) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (leaving[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (captured[i]) begin
          entry_ready[i] <= 1'b1;
        end
      end
      for (int p = 0; p < 3; p++) begin
        if (insert_valid[p]) begin
          entry_valid[insert_index[p]] <= 1'b1;
          entry_ready[insert_index[p]] <= insert_ready[p];
        end
      end
    end
  end

  // Entry fields, two gates an entry. The load fields change only on an
  // insert, the data also on a capture from the write bus.
  logic [15:0] inserted;
  logic [15:0] data_written;

  always_comb begin
    inserted = '0;
    for (int p = 0; p < 3; p++) begin
      if (insert_valid[p]) begin
        inserted[insert_index[p]] = 1'b1;
      end
    end
  end

  assign data_written = inserted | captured;

  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        fields_clk;
    logic        data_clk;
    logic [6:0]  tag;
    logic [5:0]  slot;
    logic [1:0]  size;
    logic [2:0]  offset;
    logic [63:0] data;
    logic [6:0]  next_tag;
    logic [5:0]  next_slot;
    logic [1:0]  next_size;
    logic [2:0]  next_offset;
    logic [63:0] next_data;

    lsq_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (inserted[i]),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    lsq_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (data_written[i]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_comb begin
      next_tag = insert_tag[0];
      next_slot = insert_slot[0];
      next_size = insert_size[0];
      next_offset = insert_offset[0];
      next_data = write_data;
      for (int p = 0; p < 3; p++) begin
        if (insert_valid[p] & (insert_index[p] == 4'(i))) begin
          next_tag = insert_tag[p];
          next_slot = insert_slot[p];
          next_size = insert_size[p];
          next_offset = insert_offset[p];
          next_data = insert_data[p];
        end
      end
    end

    always_ff @(posedge fields_clk) begin
      tag <= next_tag;
      slot <= next_slot;
      size <= next_size;
      offset <= next_offset;
    end

    always_ff @(posedge data_clk) begin
      data <= next_data;
    end

    assign entry_tag[i] = tag;
    assign entry_slot[i] = slot;
    assign entry_size[i] = size;
    assign entry_offset[i] = offset;
    assign entry_data[i] = data;
  end

  // Replay port registers. The tag and data load only when an entry leaves,
  // and they take their reset through the gate.
  logic leave_any;
  logic port_clk;

  assign leave_any = ready_entries != 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_valid <= 1'b0;
    end else begin
      rpl_valid <= leave_any & !flush_valid;
    end
  end

  lsq_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (leave_any | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    rpl_tag <= rst_n ? leaving_tag : 7'd0;
    rpl_data <= rst_n ? align_load(leaving_data, leaving_size, leaving_offset) : 64'd0;
  end

  // Occupancy in carry-save stages on fixed triples. Written as a plain sum, the
  // count is rebuilt by synthesis as an adder tree grouped unlike the RTL's, and
  // the equivalence proof of its bit 1 stops at its effort limit.
  logic [4:0] triple_sum;
  logic [4:0] triple_carry;
  logic [1:0] group_sum;
  logic [1:0] group_carry;

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      triple_sum[t] = entry_valid[3*t] ^ entry_valid[3*t+1] ^ entry_valid[3*t+2];
      triple_carry[t] = (entry_valid[3*t] & entry_valid[3*t+1])
                      | (entry_valid[3*t+2] & (entry_valid[3*t] ^ entry_valid[3*t+1]));
    end
    group_sum[0] = triple_sum[0] ^ triple_sum[1] ^ entry_valid[15];
    group_carry[0] = (triple_sum[0] & triple_sum[1]) | (entry_valid[15] & (triple_sum[0] ^ triple_sum[1]));
    group_sum[1] = triple_sum[2] ^ triple_sum[3] ^ triple_sum[4];
    group_carry[1] = (triple_sum[2] & triple_sum[3]) | (triple_sum[4] & (triple_sum[2] ^ triple_sum[3]));
    occupancy = 5'(group_sum[0]) + 5'(group_sum[1])
              + {4'(triple_carry[0]) + 4'(triple_carry[1]) + 4'(triple_carry[2]) + 4'(triple_carry[3])
                 + 4'(triple_carry[4]) + 4'(group_carry[0]) + 4'(group_carry[1]), 1'b0};
  end

endmodule
