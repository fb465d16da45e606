// Load and store-address routing from the north port registers to the banks
//
// Loads are registered at the port and hashed to their bank in the next cycle,
// where at most two loads a bank are taken in pipe order (lane 0, then lane 1)
// and a third gets RETRY. Store addresses are registered at the port and
// join an eight-entry in-order queue behind it. Up to two a cycle are sent
// to different banks with room, straight from the port registers when the
// queue is empty, and each store sent moves the address pointer at the edge
// its bank writes the entry.
module lsq_route (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lsq_ready,

  input  logic [2:0]             load_valid,
  input  logic [2:0][6:0]        load_tag,
  input  logic [2:0][39:0]       load_addr,
  input  logic [2:0][1:0]        load_size,
  input  logic [2:0][15:0]       load_ssn,

  input  logic [1:0]             store_valid,
  input  logic [1:0][39:0]       store_addr,
  input  logic [1:0][1:0]        store_size,
  input  logic [1:0][15:0]       store_ssn,
  output logic                   sta_room,

  input  logic                   flush_valid,
  input  logic [15:0]            flush_ssn,
  input  logic                   flush_prev_valid,
  input  logic [15:0]            flush_prev_ssn,
  input  logic                   restart,

  output logic [3:0][1:0]        lookup_valid,
  output logic [3:0][1:0][36:0]  lookup_addr,
  output logic [3:0][1:0][7:0]   lookup_mask,
  output logic [3:0][1:0][15:0]  lookup_ssn,

  output logic [3:0]             bank_store_valid,
  output logic [3:0][36:0]       bank_store_addr,
  output logic [3:0][7:0]        bank_store_mask,
  output logic [3:0][15:0]       bank_store_ssn,
  input  logic [3:0]             bank_store_room,

  output logic [2:0]             stage2_valid,
  output logic                   stage2_retry,
  output logic [2:0][6:0]        stage2_tag,
  output logic [2:0][1:0]        stage2_size,
  output logic [2:0][2:0]        stage2_offset,
  output logic [2:0][1:0]        stage2_bank,
  output logic [2:1]             stage2_lane,

  output logic [1:0]             written_valid,
  output logic [1:0][15:0]       written_ssn,
  output logic [1:0][1:0]        written_bank,
  output logic [15:0]            address_pointer,
  output logic [15:0]            address_pointer_next
);

  function automatic logic [7:0] byte_mask(input logic [1:0] size, input logic [2:0] offset);
    logic [7:0] bytes;
    case (size)
      2'd0:    bytes = 8'h01;
      2'd1:    bytes = 8'h03;
      2'd2:    bytes = 8'h0f;
      default: bytes = 8'hff;
    endcase
    return bytes << offset;
  endfunction

  // Load port registers
  logic [2:0]       port_valid;
  logic [2:0][6:0]  port_tag;
  logic [2:0][39:0] port_addr;
  logic [2:0][1:0]  port_size;
  logic [2:0][15:0] port_ssn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= load_valid & {3{lsq_ready}};
    end
  end

  for (genvar p = 0; p < 3; p++) begin : load_port
    logic port_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_tag[p] <= load_tag[p];
      port_addr[p] <= load_addr[p];
      port_size[p] <= load_size[p];
      port_ssn[p] <= load_ssn[p];
    end
  end

  // Bank hash and byte mask
  logic [2:0][1:0] port_bank;
  logic [2:0][7:0] port_mask;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      port_bank[p] = port_addr[p][4:3] ^ port_addr[p][6:5];
      port_mask[p] = byte_mask(port_size[p], port_addr[p][2:0]);
    end
  end

  // Lane choice
  logic       pair01;
  logic       pair02;
  logic       pair12;
  logic [2:0] port_lane;
  logic [2:0] port_retry;

  assign pair01 = port_valid[0] & port_valid[1] & (port_bank[0] == port_bank[1]);
  assign pair02 = port_valid[0] & port_valid[2] & (port_bank[0] == port_bank[2]);
  assign pair12 = port_valid[1] & port_valid[2] & (port_bank[1] == port_bank[2]);

  assign port_lane[0] = 1'b0;
  assign port_lane[1] = pair01;
  assign port_lane[2] = pair02 ^ pair12;

  assign port_retry[0] = 1'b0;
  assign port_retry[1] = 1'b0;
  assign port_retry[2] = pair02 & pair12;

  logic [2:0][3:0][1:0] lookup_hit;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 2; l++) begin
          lookup_hit[p][k][l] = port_valid[p] & !port_retry[p] & (port_bank[p] == 2'(k)) & (port_lane[p] == 1'(l));
        end
      end
    end
  end

  // Bank lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 2; l++) begin
          lookup_valid[k][l] <= (lookup_hit[0][k][l] | lookup_hit[1][k][l] | lookup_hit[2][k][l]) & !flush_valid;
        end
      end
    end
  end

  // Lookup registers, one gate a lane. At most one port hits a lane.
  for (genvar k = 0; k < 4; k++) begin : lookup_bank
    for (genvar l = 0; l < 2; l++) begin : lookup_lane
      logic        lookup_clk;
      logic [36:0] addr_next;
      logic [7:0]  mask_next;
      logic [15:0] ssn_next;

      always_comb begin
        addr_next = port_addr[0][39:3];
        mask_next = port_mask[0];
        ssn_next = port_ssn[0];
        for (int p = 1; p < 3; p++) begin
          if (lookup_hit[p][k][l]) begin
            addr_next = port_addr[p][39:3];
            mask_next = port_mask[p];
            ssn_next = port_ssn[p];
          end
        end
      end

      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (lookup_hit[0][k][l] | lookup_hit[1][k][l] | lookup_hit[2][k][l]),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
      );

      always_ff @(posedge lookup_clk) begin
        lookup_addr[k][l] <= addr_next;
        lookup_mask[k][l] <= mask_next;
        lookup_ssn[k][l] <= ssn_next;
      end
    end
  end

  // Pipe state into stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= '0;
    end else begin
      stage2_valid <= port_valid & {3{!flush_valid}};
    end
  end

  // Held while the pipe is idle, since stage 2 fields are read only behind
  // their valid bit
  for (genvar p = 0; p < 3; p++) begin : stage2_pipe
    logic stage2_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (port_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
      stage2_bank[p] <= port_bank[p];
      stage2_tag[p] <= port_tag[p];
      stage2_size[p] <= port_size[p];
      stage2_offset[p] <= port_addr[p][2:0];
    end

    if (p == 1) begin : lane
      always_ff @(posedge stage2_clk) begin
        stage2_lane[1] <= port_lane[1];
      end
    end

    if (p == 2) begin : lane_retry
      always_ff @(posedge stage2_clk) begin
        stage2_lane[2] <= port_lane[2];
        stage2_retry <= port_retry[2];
      end
    end
  end

  // Store-address port registers
  logic             store_accept;
  logic [1:0]       store_port_valid;
  logic [1:0][39:0] store_port_addr;
  logic [1:0][1:0]  store_port_size;
  logic [1:0][15:0] store_port_ssn;

  assign store_accept = sta_room & lsq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_port_valid <= '0;
    end else begin
      store_port_valid <= store_valid & {2{store_accept}};
    end
  end

  for (genvar q = 0; q < 2; q++) begin : store_port
    logic port_clk;

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_valid[q]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      store_port_addr[q] <= store_addr[q];
      store_port_size[q] <= store_size[q];
      store_port_ssn[q] <= store_ssn[q];
    end
  end

  // A port address presented in the cycle of a flush or the one after is
  // dropped here, one cycle after it was taken.
  logic [1:0]       port_live;
  logic [1:0][7:0]  store_port_mask;
  logic [1:0][1:0]  store_port_bank;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      port_live[q] = store_port_valid[q]
                   & !(flush_valid & (store_port_ssn[q] > flush_ssn))
                   & !(flush_prev_valid & (store_port_ssn[q] > flush_prev_ssn));
      store_port_mask[q] = byte_mask(store_port_size[q], store_port_addr[q][2:0]);
      store_port_bank[q] = store_port_addr[q][4:3] ^ store_port_addr[q][6:5];
    end
  end

  // Store-address queue. Its entries are in order from the head and the two
  // port registers follow them, so the first two live addresses of that order
  // are the ones that may be sent. A flush only removes the youngest, and the
  // tail follows from the count of valid entries.
  logic [7:0]       queue_valid;
  logic [7:0]       queue_valid_next;
  logic [7:0][36:0] queue_addr;
  logic [7:0][7:0]  queue_mask;
  logic [7:0][15:0] queue_ssn;
  logic [7:0][1:0]  queue_bank;
  logic [2:0]       queue_head;
  logic [3:0]       queue_count;
  logic [2:0]       queue_tail;
  logic [2:0]       second_index;

  always_comb begin
    queue_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      queue_count = queue_count + 4'(queue_valid[i]);
    end
  end

  assign queue_tail = queue_head + queue_count[2:0];
  assign second_index = queue_head + 3'd1;

  // Send candidates
  logic        head_queued;
  logic        second_queued;
  logic        first_live;
  logic        second_live;
  logic [36:0] first_addr;
  logic [7:0]  first_mask;
  logic [15:0] first_ssn;
  logic [1:0]  first_bank;
  logic [36:0] second_addr;
  logic [7:0]  second_mask;
  logic [15:0] second_ssn;
  logic [1:0]  second_bank;
  logic        send_first;
  logic        send_second;

  assign head_queued = queue_valid[queue_head];
  assign second_queued = queue_valid[second_index];

  always_comb begin
    if (head_queued) begin
      first_live = !(flush_valid & (queue_ssn[queue_head] > flush_ssn));
      first_addr = queue_addr[queue_head];
      first_mask = queue_mask[queue_head];
      first_ssn = queue_ssn[queue_head];
      first_bank = queue_bank[queue_head];
    end else begin
      first_live = port_live[0];
      first_addr = store_port_addr[0][39:3];
      first_mask = store_port_mask[0];
      first_ssn = store_port_ssn[0];
      first_bank = store_port_bank[0];
    end
    if (second_queued) begin
      second_live = !(flush_valid & (queue_ssn[second_index] > flush_ssn));
      second_addr = queue_addr[second_index];
      second_mask = queue_mask[second_index];
      second_ssn = queue_ssn[second_index];
      second_bank = queue_bank[second_index];
    end else if (head_queued) begin
      second_live = port_live[0];
      second_addr = store_port_addr[0][39:3];
      second_mask = store_port_mask[0];
      second_ssn = store_port_ssn[0];
      second_bank = store_port_bank[0];
    end else begin
      second_live = port_live[1];
      second_addr = store_port_addr[1][39:3];
      second_mask = store_port_mask[1];
      second_ssn = store_port_ssn[1];
      second_bank = store_port_bank[1];
    end
  end

  assign send_first = first_live & bank_store_room[first_bank];
  assign send_second = send_first & second_live & (second_bank != first_bank) & bank_store_room[second_bank];

  // Port addresses that are not sent at once enter the queue
  logic [1:0]      port_sent;
  logic [1:0]      port_enter;
  logic [1:0][2:0] enter_index;
  logic [2:0]      queue_sent;

  assign port_sent[0] = (send_first & !head_queued) | (send_second & head_queued & !second_queued);
  assign port_sent[1] = send_second & !head_queued;
  assign port_enter = port_live & ~port_sent;
  assign enter_index[0] = queue_tail;
  assign enter_index[1] = queue_tail + 3'(port_enter[0]);
  assign queue_sent = 3'(send_first & head_queued) + 3'(send_second & second_queued);

  always_comb begin
    queue_valid_next = queue_valid;
    for (int i = 0; i < 8; i++) begin
      if (flush_valid & (queue_ssn[i] > flush_ssn)) begin
        queue_valid_next[i] = 1'b0;
      end
    end
    if (send_first & head_queued) begin
      queue_valid_next[queue_head] = 1'b0;
    end
    if (send_second & second_queued) begin
      queue_valid_next[second_index] = 1'b0;
    end
    for (int q = 0; q < 2; q++) begin
      if (port_enter[q]) begin
        queue_valid_next[enter_index[q]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_head <= queue_head + queue_sent;
    end
  end

  // Queue entries, one gate each. Two entering addresses never share an entry.
  for (genvar i = 0; i < 8; i++) begin : queue_entry
    logic       entry_clk;
    logic [1:0] enter_here;
    logic       from_second;

    assign enter_here[0] = port_enter[0] & (enter_index[0] == 3'(i));
    assign enter_here[1] = port_enter[1] & (enter_index[1] == 3'(i));
    assign from_second = enter_here[1];

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (|enter_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_addr[i] <= store_port_addr[from_second][39:3];
      queue_mask[i] <= store_port_mask[from_second];
      queue_ssn[i] <= store_port_ssn[from_second];
      queue_bank[i] <= store_port_bank[from_second];
    end
  end

  // Room for two more after this edge: the queue and the port registers hold
  // at most six, not counting addresses taken now that the flush of this
  // cycle drops. That flush compare feeds only this flop, and it is the one
  // path from the address pins that does not end in a port register.
  logic [3:0]      queued_next;
  logic [2:0]      room_option;
  logic [1:0]      taken_kept;
  logic [1:0]      taken_count;

  always_comb begin
    queued_next = 4'd0;
    for (int i = 0; i < 8; i++) begin
      queued_next = queued_next + 4'(queue_valid_next[i]);
    end
    for (int k = 0; k < 3; k++) begin
      room_option[k] = queued_next <= 4'(6 - k);
    end
    for (int q = 0; q < 2; q++) begin
      taken_kept[q] = store_valid[q] & store_accept & !(flush_valid & (store_ssn[q] > flush_ssn));
    end
  end

  assign taken_count = 2'(taken_kept[0]) + 2'(taken_kept[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sta_room <= 1'b1;
    end else begin
      sta_room <= room_option[taken_count];
    end
  end

  // Bank store registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_store_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        bank_store_valid[k] <= (send_first & (first_bank == 2'(k))) | (send_second & (second_bank == 2'(k)));
      end
    end
  end

  // These enables come through the send choice, which waits for the bank
  // room inputs, so they are the latest gate enables of the unit.
  for (genvar k = 0; k < 4; k++) begin : bank_store
    logic store_clk;
    logic first_here;
    logic second_here;

    assign first_here = send_first & (first_bank == 2'(k));
    assign second_here = send_second & (second_bank == 2'(k));

    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (first_here | second_here),
      .scan_en   (scan_en),
      .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (first_here) begin
        bank_store_addr[k] <= first_addr;
        bank_store_mask[k] <= first_mask;
        bank_store_ssn[k] <= first_ssn;
      end else begin
        bank_store_addr[k] <= second_addr;
        bank_store_mask[k] <= second_mask;
        bank_store_ssn[k] <= second_ssn;
      end
    end
  end

  // Stores in bank stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= {send_second, send_first};
    end
  end

  logic [1:0] written_clk;

  lsq_clock_gate u_written_gate0 (
    .clk       (clk),
    .enable    (send_first),
    .scan_en   (scan_en),
    .gated_clk (written_clk[0])
  );

  lsq_clock_gate u_written_gate1 (
    .clk       (clk),
    .enable    (send_second),
    .scan_en   (scan_en),
    .gated_clk (written_clk[1])
  );

  always_ff @(posedge written_clk[0]) begin
    written_ssn[0] <= first_ssn;
    written_bank[0] <= first_bank;
  end

  always_ff @(posedge written_clk[1]) begin
    written_ssn[1] <= second_ssn;
    written_bank[1] <= second_bank;
  end

  // Address pointer. A flush can only lower it to the flush SSN, since every
  // store up to the pointer already has its address in a bank.
  logic [15:0] pointer_advanced;

  always_comb begin
    if (written_valid[1]) begin
      pointer_advanced = written_ssn[1];
    end else if (written_valid[0]) begin
      pointer_advanced = written_ssn[0];
    end else begin
      pointer_advanced = address_pointer;
    end
    if (restart) begin
      address_pointer_next = '0;
    end else if (flush_valid && (pointer_advanced > flush_ssn)) begin
      address_pointer_next = flush_ssn;
    end else begin
      address_pointer_next = pointer_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_pointer <= '0;
    end else begin
      address_pointer <= address_pointer_next;
    end
  end

endmodule
