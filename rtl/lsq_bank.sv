// Store-address bank. It holds the stores whose doubleword hashes here, two copies of the
// last-store table (one per lookup lane) and the filter of last committed SSNs. A lookup reads
// its table copy in stage 2, checks the entry the pointer names in stage 3 and compares address,
// bytes and age in stage 4. A drain finds its entry by SSN, writes the filter and frees the entry,
// and a check reads the filter and searches the entries for an older store at its doubleword.
// Entry fields and pipeline stages sit behind clock gates that open only when they load.
module lsq_bank #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Scan chains are stitched after placement, so the RTL leaves the inputs open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        clr_valid,
  input  logic [6:0]  clr_row,

  input  logic        flush_valid,
  input  logic [15:0] flush_ssn,

  input  logic        lk0_valid,
  input  logic [36:0] lk0_addr,
  input  logic [7:0]  lk0_mask,
  input  logic [15:0] lk0_ssn,
  output logic [5:0]  lk0_slot,
  output logic        lk0_slot_valid,
  output logic        lk0_rsp_valid,
  output logic [1:0]  lk0_rsp_kind,
  output logic [15:0] lk0_rsp_ssn,

  input  logic        lk1_valid,
  input  logic [36:0] lk1_addr,
  input  logic [7:0]  lk1_mask,
  input  logic [15:0] lk1_ssn,
  output logic [5:0]  lk1_slot,
  output logic        lk1_slot_valid,
  output logic        lk1_rsp_valid,
  output logic [1:0]  lk1_rsp_kind,
  output logic [15:0] lk1_rsp_ssn,

  input  logic        st_valid,
  input  logic [36:0] st_addr,
  input  logic [7:0]  st_mask,
  input  logic [15:0] st_ssn,
  output logic        st_room,

  input  logic        dr_valid,
  input  logic [15:0] dr_ssn,
  output logic        dr_rsp_valid,
  output logic [36:0] dr_rsp_addr,
  output logic [7:0]  dr_rsp_mask,

  input  logic        ck_valid,
  input  logic [36:0] ck_addr,
  input  logic [15:0] ck_ssn,
  input  logic [15:0] ck_svw,
  output logic        ck_rsp_valid,
  output logic        ck_rsp_rex
);

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FWDCAND = 2'd1;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // Index from byte address bits [15:7] and [24:16]
  function automatic logic [8:0] table_index(input logic [21:4] addr);
    table_index = addr[12:4] ^ addr[21:13];
  endfunction

  function automatic logic [63:0] lane_mask(input logic [1:0] lane);
    lane_mask = 64'hFFFF << {lane, 4'b0000};
  endfunction

  // Column regions of the floorplan
  // The bank is laid out bit by bit, so the flops of one entry or stage spread
  // over the whole bank. Each gate has one copy per region, and every bit takes
  // its clock from the copy of the region where placement puts its column, so
  // no gated branch crosses the bank. Regions: 0 south-west, 1 north-west,
  // 2 by the table gap, 3 east.
  localparam int REGIONS = 4;

  function automatic int addr_region(input int bit_index);
    if (bit_index == 0) begin
      addr_region = 2;
    end else if ((bit_index >= 1 && bit_index <= 8) || (bit_index >= 25 && bit_index <= 32)) begin
      addr_region = 0;
    end else begin
      addr_region = 1;
    end
  endfunction

  function automatic int mask_region(input int bit_index);
    if (bit_index == 0 || bit_index == 6 || bit_index == 7) begin
      mask_region = 0;
    end else if (bit_index == 3) begin
      mask_region = 2;
    end else begin
      mask_region = 1;
    end
  endfunction

  // The SSN compares are per entry, so an entry's SSN bits stand together.
  localparam int SSN_REGION = 3;

  assign scan_out = 4'b0000;

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [36:0]        entry_addr [ENTRIES];
  logic [7:0]         entry_mask [ENTRIES];
  logic [15:0]        entry_ssn [ENTRIES];

  // Store write
  logic [4:0]  free_entry;
  logic        store_squashed;
  logic        store_write;
  logic [8:0]  store_index;
  logic [15:0] store_pointer;

  always_comb begin
    free_entry = 5'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_entry = 5'(i);
      end
    end
  end

  assign store_squashed = flush_valid && (st_ssn > flush_ssn);
  assign store_write = st_valid && !store_squashed;
  assign store_index = table_index(st_addr[21:4]);
  assign store_pointer = {free_entry, st_ssn[10:0]};

  // Drain D1: find the entry by SSN
  logic [ENTRIES-1:0] drain_hit;
  logic [36:0]        drain_addr;
  logic [7:0]         drain_mask;

  always_comb begin
    drain_addr = '0;
    drain_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      drain_hit[i] = entry_valid[i] && (entry_ssn[i] == dr_ssn);
      drain_addr = drain_addr | ({37{drain_hit[i]}} & entry_addr[i]);
      drain_mask = drain_mask | ({8{drain_hit[i]}} & entry_mask[i]);
    end
  end

  // The D2 registers are the bank's drain answer, so the top takes the store at
  // the same edge as the filter write and the release.
  logic               d2_valid;
  logic [ENTRIES-1:0] d2_entry;
  logic [36:0]        d2_addr;
  logic [7:0]         d2_mask;
  logic [15:0]        d2_ssn;

  logic [3:0] d2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= dr_valid;
    end
  end

  // The gate opens in reset too, because the answer outputs reset to zero. Its
  // copies clock the answer by the entry columns of the south-west region (0)
  // and of the others (3), the hits by the valid bits (1) and the SSN by the
  // filter (2).
  for (genvar k = 0; k < 4; k++) begin : g_d2_gate
    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (dr_valid || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (d2_clk[k])
    );
  end

  for (genvar b = 0; b < 37; b++) begin : g_d2_addr
    localparam int GATE = addr_region(b) == 0 ? 0 : 3;
    logic stored;

    always_ff @(posedge d2_clk[GATE]) begin
      stored <= rst_n ? drain_addr[b] : 1'b0;
    end

    assign d2_addr[b] = stored;
  end

  for (genvar b = 0; b < 8; b++) begin : g_d2_mask
    localparam int GATE = mask_region(b) == 0 ? 0 : 3;
    logic stored;

    always_ff @(posedge d2_clk[GATE]) begin
      stored <= rst_n ? drain_mask[b] : 1'b0;
    end

    assign d2_mask[b] = stored;
  end

  always_ff @(posedge d2_clk[1]) begin
    d2_entry <= drain_hit;
  end

  always_ff @(posedge d2_clk[2]) begin
    d2_ssn <= dr_ssn;
  end

  assign dr_rsp_valid = d2_valid;
  assign dr_rsp_addr = d2_addr;
  assign dr_rsp_mask = d2_mask;

  // Drain D2: filter index
  logic [8:0] drain_index;

  assign drain_index = table_index(d2_addr[21:4]);

  // Entry state
  logic [ENTRIES-1:0] entry_valid_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (store_write && free_entry == 5'(i)) begin
        entry_valid_next[i] = 1'b1;
      end else if ((d2_valid && d2_entry[i]) || (flush_valid && entry_ssn[i] > flush_ssn)) begin
        entry_valid_next[i] = 1'b0;
      end else begin
        entry_valid_next[i] = entry_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // Entry fields, one gate per entry and region. The gate leaves out the flush
  // compare to keep its enable short, so a squashed store still loads the free
  // entry. Its valid bit stays low, and the fields of an invalid entry are never read.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                entry_load;
    logic [REGIONS-1:0]  entry_clk;

    assign entry_load = st_valid && free_entry == 5'(i);

    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[r])
      );
    end

    for (genvar b = 0; b < 37; b++) begin : g_addr
      localparam int REGION = addr_region(b);
      logic stored;

      always_ff @(posedge entry_clk[REGION]) begin
        stored <= st_addr[b];
      end

      assign entry_addr[i][b] = stored;
    end

    for (genvar b = 0; b < 8; b++) begin : g_mask
      localparam int REGION = mask_region(b);
      logic stored;

      always_ff @(posedge entry_clk[REGION]) begin
        stored <= st_mask[b];
      end

      assign entry_mask[i][b] = stored;
    end

    for (genvar b = 0; b < 16; b++) begin : g_ssn
      logic stored;

      always_ff @(posedge entry_clk[SSN_REGION]) begin
        stored <= st_ssn[b];
      end

      assign entry_ssn[i][b] = stored;
    end
  end

  // Room, counted after this edge
  logic [COUNT_WIDTH-1:0] free_count;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + COUNT_WIDTH'(!entry_valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_room <= 1'b0;
    end else begin
      st_room <= free_count >= COUNT_WIDTH'(3);
    end
  end

  // Table writes, shared by both copies
  logic        table_write_enable;
  logic [6:0]  table_write_row;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;

  assign table_write_enable = clr_valid || store_write;
  assign table_write_row = clr_valid ? clr_row : store_index[8:2];
  assign table_write_data = clr_valid ? 64'd0 : {4{store_pointer}};
  assign table_write_mask = clr_valid ? {64{1'b1}} : lane_mask(store_index[1:0]);

  // Lookup lanes
  logic [1:0]  lookup_valid;
  logic [36:0] lookup_addr [2];
  logic [7:0]  lookup_mask [2];
  logic [15:0] lookup_ssn [2];
  logic [5:0]  slot_out [2];
  logic        slot_valid_out [2];
  logic        rsp_valid_out [2];
  logic [1:0]  rsp_kind_out [2];
  logic [15:0] rsp_ssn_out [2];

  assign lookup_valid = {lk1_valid, lk0_valid};
  assign lookup_addr[0] = lk0_addr;
  assign lookup_addr[1] = lk1_addr;
  assign lookup_mask[0] = lk0_mask;
  assign lookup_mask[1] = lk1_mask;
  assign lookup_ssn[0] = lk0_ssn;
  assign lookup_ssn[1] = lk1_ssn;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lookup

    // Stage 2: table read and same-row store write
    logic [8:0]  index;
    logic        live;
    logic        store_same_row;
    logic        bypass;
    logic        retry;
    logic [63:0] table_data;

    assign index = table_index(lookup_addr[lane][21:4]);
    // A flushed lookup neither reads the table nor loads stage 3
    assign live = lookup_valid[lane] && !flush_valid;
    assign store_same_row = st_valid && (store_index[8:2] == index[8:2]);
    assign bypass = store_same_row && (store_index[1:0] == index[1:0]) && (st_ssn <= lookup_ssn[lane]);
    // A collision that cannot be bypassed leaves the row unknown, so the lookup
    // answers RETRY and its pointer is never trusted.
    assign retry = (store_same_row && !bypass) || (clr_valid && (clr_row == index[8:2]));

    lsq_sram_128x64 u_table (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (live),
      .read_row     (index[8:2]),
      .read_data    (table_data),
      .write_enable (table_write_enable),
      .write_row    (table_write_row),
      .write_data   (table_write_data),
      .write_mask   (table_write_mask)
    );

    logic        s3_valid;
    logic [1:0]  s3_lane;
    logic        s3_bypass;
    logic [15:0] s3_bypass_pointer;
    logic        s3_retry;
    logic [36:0] s3_addr;
    logic [7:0]  s3_mask;
    logic [15:0] s3_ssn;
    logic        s3_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s3_valid <= 1'b0;
      end else begin
        s3_valid <= live;
      end
    end

    lsq_clock_gate u_s3_gate (
      .clk       (clk),
      .enable    (live),
      .scan_en   (scan_en),
      .gated_clk (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
      s3_lane <= index[1:0];
      s3_bypass <= bypass;
      s3_bypass_pointer <= store_pointer;
      s3_retry <= retry;
      s3_addr <= lookup_addr[lane];
      s3_mask <= lookup_mask[lane];
      s3_ssn <= lookup_ssn[lane];
    end

    // Stage 3: pointer check and candidate read
    logic [15:0]        table_pointer;
    logic [15:0]        pointer;
    logic [ENTRIES-1:0] pointer_hit;
    logic               trusted;
    logic [36:0]        candidate_addr;
    logic [7:0]         candidate_mask;
    logic [15:0]        candidate_ssn;

    assign table_pointer = table_data[{s3_lane, 4'b0000} +: 16];
    assign pointer = s3_bypass ? s3_bypass_pointer : table_pointer;

    always_comb begin
      candidate_addr = '0;
      candidate_mask = '0;
      candidate_ssn = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        pointer_hit[i] = !s3_retry && entry_valid[i] && (pointer[15:11] == 5'(i)) && (entry_ssn[i][10:0] == pointer[10:0]);
        candidate_addr = candidate_addr | ({37{pointer_hit[i]}} & entry_addr[i]);
        candidate_mask = candidate_mask | ({8{pointer_hit[i]}} & entry_mask[i]);
        candidate_ssn = candidate_ssn | ({16{pointer_hit[i]}} & entry_ssn[i]);
      end
    end

    assign trusted = |pointer_hit;

    logic        s4_valid;
    logic        s4_retry;
    logic [36:0] s4_candidate_addr;
    logic [7:0]  s4_candidate_mask;
    logic [15:0] s4_candidate_ssn;
    logic [36:0] s4_addr;
    logic [7:0]  s4_mask;
    logic [15:0] s4_ssn;
    logic [2:0]  s4_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s4_valid <= 1'b0;
        slot_valid_out[lane] <= 1'b0;
      end else begin
        s4_valid <= s3_valid && !flush_valid;
        slot_valid_out[lane] <= s3_valid && !flush_valid && trusted;
      end
    end

    // Copies of the gate: the address and mask compare sits by the entry
    // columns of the south-west region (0) and of the others (2), the SSN
    // compare toward the filter (1).
    for (genvar k = 0; k < 3; k++) begin : g_s4_gate
      lsq_clock_gate u_gate (
        .clk       (clk),
        .enable    (s3_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (s4_clk[k])
      );
    end

    always_ff @(posedge s4_clk[1]) begin
      if (!rst_n) begin
        slot_out[lane] <= '0;
      end else begin
        slot_out[lane] <= candidate_ssn[5:0];
      end
    end

    always_ff @(posedge s4_clk[2]) begin
      s4_retry <= s3_retry;
    end

    for (genvar b = 0; b < 37; b++) begin : g_s4_addr
      localparam int GATE = addr_region(b) == 0 ? 0 : 2;
      logic candidate_stored;
      logic stored;

      always_ff @(posedge s4_clk[GATE]) begin
        candidate_stored <= candidate_addr[b];
        stored <= s3_addr[b];
      end

      assign s4_candidate_addr[b] = candidate_stored;
      assign s4_addr[b] = stored;
    end

    for (genvar b = 0; b < 8; b++) begin : g_s4_mask
      localparam int GATE = mask_region(b) == 0 ? 0 : 2;
      logic candidate_stored;
      logic stored;

      always_ff @(posedge s4_clk[GATE]) begin
        candidate_stored <= candidate_mask[b];
        stored <= s3_mask[b];
      end

      assign s4_candidate_mask[b] = candidate_stored;
      assign s4_mask[b] = stored;
    end

    always_ff @(posedge s4_clk[1]) begin
      s4_candidate_ssn <= candidate_ssn;
      s4_ssn <= s3_ssn;
    end

    // Stage 4: compare-forward
    logic       match;
    logic [7:0] common_bytes;
    logic       covered;
    logic       overlap;
    logic [1:0] kind;

    // An untrusted pointer leaves the candidate all zero, and its empty byte mask
    // never overlaps the load, so the result is NONE.
    assign match = (s4_candidate_addr == s4_addr) && (s4_candidate_ssn <= s4_ssn);
    assign common_bytes = s4_candidate_mask & s4_mask;
    assign covered = common_bytes == s4_mask;
    assign overlap = |common_bytes;

    always_comb begin
      if (s4_retry) begin
        kind = KIND_RETRY;
      end else if (match && covered) begin
        kind = KIND_FWDCAND;
      end else if (match && overlap) begin
        kind = KIND_RETRY;
      end else begin
        kind = KIND_NONE;
      end
    end

    logic rsp_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid_out[lane] <= 1'b0;
      end else begin
        rsp_valid_out[lane] <= s4_valid && !flush_valid;
      end
    end

    lsq_clock_gate u_rsp_gate (
      .clk       (clk),
      .enable    (s4_valid || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (rsp_clk)
    );

    always_ff @(posedge rsp_clk) begin
      if (!rst_n) begin
        rsp_kind_out[lane] <= KIND_NONE;
        rsp_ssn_out[lane] <= '0;
      end else begin
        rsp_kind_out[lane] <= kind;
        rsp_ssn_out[lane] <= s4_candidate_ssn;
      end
    end

  end

  assign lk0_slot = slot_out[0];
  assign lk0_slot_valid = slot_valid_out[0];
  assign lk0_rsp_valid = rsp_valid_out[0];
  assign lk0_rsp_kind = rsp_kind_out[0];
  assign lk0_rsp_ssn = rsp_ssn_out[0];
  assign lk1_slot = slot_out[1];
  assign lk1_slot_valid = slot_valid_out[1];
  assign lk1_rsp_valid = rsp_valid_out[1];
  assign lk1_rsp_kind = rsp_kind_out[1];
  assign lk1_rsp_ssn = rsp_ssn_out[1];

  // Check C1: filter read and entry search
  logic [8:0]  check_index;
  logic [6:0]  check_row;
  logic [1:0]  check_lane;
  logic        check_live;
  logic        check_entry_hit;
  logic        check_forced;
  logic        check_bypass;
  logic [15:0] check_bypass_ssn;
  logic [63:0] filter_data;

  assign check_index = table_index(ck_addr[21:4]);
  assign check_row = check_index[8:2];
  assign check_lane = check_index[1:0];
  // A flushed check neither reads the filter nor loads C2
  assign check_live = ck_valid && !flush_valid;

  // The top sends no check while it clears, so a clear of the check's row
  // only covers an undefined case.
  assign check_forced = clr_valid && (clr_row == check_row);

  always_comb begin
    check_entry_hit = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && (entry_addr[i] == ck_addr) && (entry_ssn[i] > ck_svw) && (entry_ssn[i] <= ck_ssn)) begin
        check_entry_hit = 1'b1;
      end
    end
  end

  // Filter write buffer
  // A write to the row that a check reads at the same edge makes the whole
  // read unknown. Such a write waits in a one-row buffer instead, and drains
  // to the same row merge into it. The buffer is written at the first edge
  // at which no check reads its row, and a check takes its lane from the
  // drain or the buffer when either holds it.
  logic        pending_valid;
  logic [6:0]  pending_row;
  logic [3:0]  pending_lanes;
  logic [15:0] pending_ssn [4];

  logic [6:0]  drain_row;
  logic [1:0]  drain_lane;
  logic        drain_joins;
  logic        drain_apart;
  logic        buffer_valid;
  logic [6:0]  buffer_row;
  logic [3:0]  buffer_lanes;
  logic [15:0] buffer_ssn [4];
  logic        buffer_blocked;

  assign drain_row = drain_index[8:2];
  assign drain_lane = drain_index[1:0];
  assign drain_joins = d2_valid && (!pending_valid || (drain_row == pending_row));
  assign drain_apart = d2_valid && pending_valid && (drain_row != pending_row);
  assign buffer_valid = pending_valid || d2_valid;
  assign buffer_row = pending_valid ? pending_row : drain_row;
  assign buffer_blocked = buffer_valid && check_live && (buffer_row == check_row);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (drain_joins && (drain_lane == 2'(k))) begin
        buffer_lanes[k] = 1'b1;
        buffer_ssn[k] = d2_ssn;
      end else begin
        buffer_lanes[k] = pending_valid && pending_lanes[k];
        buffer_ssn[k] = pending_ssn[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clr_valid) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= buffer_blocked || drain_apart;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_blocked) begin
      pending_row <= buffer_row;
      pending_lanes <= buffer_lanes;
      pending_ssn <= buffer_ssn;
    end else if (drain_apart) begin
      pending_row <= drain_row;
      for (int k = 0; k < 4; k++) begin
        pending_lanes[k] <= drain_lane == 2'(k);
        pending_ssn[k] <= d2_ssn;
      end
    end
  end

  assign check_bypass = (d2_valid && (drain_index == check_index))
                        || (pending_valid && (pending_row == check_row) && pending_lanes[check_lane]);
  assign check_bypass_ssn = (d2_valid && (drain_index == check_index)) ? d2_ssn : pending_ssn[check_lane];

  // Filter writes
  // With the buffer held, a drain to another row is written at once, and
  // without one the port takes a write of no lanes to a row next to the
  // check's, so the enable never waits for the check's index.
  logic        filter_write_enable;
  logic [6:0]  filter_write_row;
  logic [63:0] filter_write_data;
  logic [63:0] filter_write_mask;

  assign filter_write_enable = clr_valid || buffer_valid;

  always_comb begin
    if (clr_valid) begin
      filter_write_row = clr_row;
      filter_write_data = 64'd0;
      filter_write_mask = {64{1'b1}};
    end else if (!buffer_blocked) begin
      filter_write_row = buffer_row;
      filter_write_data = {buffer_ssn[3], buffer_ssn[2], buffer_ssn[1], buffer_ssn[0]};
      for (int k = 0; k < 4; k++) begin
        filter_write_mask[16*k +: 16] = {16{buffer_lanes[k]}};
      end
    end else if (drain_apart) begin
      filter_write_row = drain_row;
      filter_write_data = {4{d2_ssn}};
      filter_write_mask = lane_mask(drain_lane);
    end else begin
      filter_write_row = {buffer_row[6:1], !buffer_row[0]};
      filter_write_data = {4{d2_ssn}};
      filter_write_mask = 64'd0;
    end
  end

  lsq_sram_128x64 u_filter (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (check_live),
    .read_row     (check_index[8:2]),
    .read_data    (filter_data),
    .write_enable (filter_write_enable),
    .write_row    (filter_write_row),
    .write_data   (filter_write_data),
    .write_mask   (filter_write_mask)
  );

  logic        c2_valid;
  logic        c2_entry_hit;
  logic        c2_bypass;
  logic        c2_forced;
  logic [15:0] c2_bypass_ssn;
  logic [1:0]  c2_lane;
  logic [15:0] c2_svw;
  logic [1:0]  c2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= check_live;
    end
  end

  // Two copies of the gate: the entry search result stands by the entries, the
  // SSN compare by the filter at the east end.
  for (genvar k = 0; k < 2; k++) begin : g_c2_gate
    lsq_clock_gate u_gate (
      .clk       (clk),
      .enable    (check_live),
      .scan_en   (scan_en),
      .gated_clk (c2_clk[k])
    );
  end

  always_ff @(posedge c2_clk[0]) begin
    c2_entry_hit <= check_entry_hit;
    c2_bypass <= check_bypass;
    c2_forced <= check_forced;
  end

  always_ff @(posedge c2_clk[1]) begin
    c2_bypass_ssn <= check_bypass_ssn;
    c2_lane <= check_lane;
    c2_svw <= ck_svw;
  end

  // Check C2: answer
  logic [15:0] filter_ssn;
  logic        rex;

  assign filter_ssn = c2_bypass ? c2_bypass_ssn : filter_data[{c2_lane, 4'b0000} +: 16];

  assign rex = c2_entry_hit || (filter_ssn > c2_svw) || c2_forced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ck_rsp_valid <= 1'b0;
      ck_rsp_rex <= 1'b0;
    end else begin
      ck_rsp_valid <= c2_valid && !flush_valid;
      if (c2_valid) begin
        ck_rsp_rex <= rex;
      end
    end
  end

  // Obligations of the top. The checks wait until the reset has acted once,
  // because a simulation may start with the reset input high on random state.
  // Only the assertions read reset_seen, so its start value never reaches
  // the netlist.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!st_valid || !(&entry_valid));
      assert (!dr_valid || (|drain_hit));
      assert (!clr_valid || !(st_valid || d2_valid));
    end
  end

endmodule
