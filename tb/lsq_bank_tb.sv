// Self-checking testbench of one lsq_bank, driven at its own ports
`timescale 1ns/1ps

module lsq_bank_tb;

  import lsq_bank_ref_pkg::*;

  real         period_ns = 1.176;
  logic        clk = 1'b0;
  int          cycle = 0;
  int          errors = 0;
  int          max_errors = 20;
  string       test_name = "directed";
  int          seed = 1;

  bank_inputs_t drive;
  bank_model    model;

  // Outputs
  logic [3:0]  scan_out;
  logic [5:0]  lk0_slot, lk1_slot;
  logic        lk0_slot_valid, lk1_slot_valid;
  logic        lk0_rsp_valid, lk1_rsp_valid;
  logic [1:0]  lk0_rsp_kind, lk1_rsp_kind;
  logic [15:0] lk0_rsp_ssn, lk1_rsp_ssn;
  logic        st_room;
  logic        dr_rsp_valid;
  logic [36:0] dr_rsp_addr;
  logic [7:0]  dr_rsp_mask;
  logic        ck_rsp_valid;
  logic        ck_rsp_rex;

  lsq_bank dut (
    .clk            (clk),
    .rst_n          (drive.rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out),
    .clr_valid      (drive.clr_valid),
    .clr_row        (drive.clr_row),
    .flush_valid    (drive.flush_valid),
    .flush_ssn      (drive.flush_ssn),
    .lk0_valid      (drive.lk_valid[0]),
    .lk0_addr       (drive.lk_addr[0]),
    .lk0_mask       (drive.lk_mask[0]),
    .lk0_ssn        (drive.lk_ssn[0]),
    .lk0_slot       (lk0_slot),
    .lk0_slot_valid (lk0_slot_valid),
    .lk0_rsp_valid  (lk0_rsp_valid),
    .lk0_rsp_kind   (lk0_rsp_kind),
    .lk0_rsp_ssn    (lk0_rsp_ssn),
    .lk1_valid      (drive.lk_valid[1]),
    .lk1_addr       (drive.lk_addr[1]),
    .lk1_mask       (drive.lk_mask[1]),
    .lk1_ssn        (drive.lk_ssn[1]),
    .lk1_slot       (lk1_slot),
    .lk1_slot_valid (lk1_slot_valid),
    .lk1_rsp_valid  (lk1_rsp_valid),
    .lk1_rsp_kind   (lk1_rsp_kind),
    .lk1_rsp_ssn    (lk1_rsp_ssn),
    .st_valid       (drive.st_valid),
    .st_addr        (drive.st_addr),
    .st_mask        (drive.st_mask),
    .st_ssn         (drive.st_ssn),
    .st_room        (st_room),
    .dr_valid       (drive.dr_valid),
    .dr_ssn         (drive.dr_ssn),
    .dr_rsp_valid   (dr_rsp_valid),
    .dr_rsp_addr    (dr_rsp_addr),
    .dr_rsp_mask    (dr_rsp_mask),
    .ck_valid       (drive.ck_valid),
    .ck_addr        (drive.ck_addr),
    .ck_ssn         (drive.ck_ssn),
    .ck_svw         (drive.ck_svw),
    .ck_rsp_valid   (ck_rsp_valid),
    .ck_rsp_rex     (ck_rsp_rex)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end


  // ------------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_value(string name, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", name, actual, expected));
  endfunction

  function automatic string describe(lookup_outcome_t o, bit slot_part);
    if (slot_part) return o.slot_valid ? $sformatf("slot %0d", o.slot) : "no candidate";
    return $sformatf("kind %0d ssn %s", o.kind, o.ssn_known ? $sformatf("%0d", o.ssn) : "any");
  endfunction

  function automatic void check_lane(int lane, logic slot_valid, logic [5:0] slot, logic rsp_valid,
                                     logic [1:0] kind, logic [15:0] ssn);
    bank_expect_t e = model.expect_now;
    string name = $sformatf("lk%0d", lane);
    bit matched;

    if (e.in_reset) begin
      expect_value({name, "_slot_valid"}, slot_valid, 0);
      expect_value({name, "_slot"}, slot, 0);
      expect_value({name, "_rsp_valid"}, rsp_valid, 0);
      expect_value({name, "_rsp_kind"}, kind, 0);
      expect_value({name, "_rsp_ssn"}, ssn, 0);
      return;
    end

    if (e.slot_care[lane]) begin
      matched = 1'b0;
      for (int k = 0; k < e.slot_count[lane]; k++) begin
        lookup_outcome_t o = e.slot_option[lane][k];
        if (slot_valid === o.slot_valid && (!o.slot_valid || slot === o.slot)) matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("%s_slot_valid %0b slot %0d, expected %s%s", name, slot_valid, slot,
                       describe(e.slot_option[lane][0], 1'b1),
                       e.slot_count[lane] > 1 ? {" or ", describe(e.slot_option[lane][1], 1'b1)} : ""));
    end

    expect_value({name, "_rsp_valid"}, rsp_valid, e.rsp_valid[lane]);
    if (e.rsp_valid[lane] && rsp_valid === 1'b1) begin
      matched = 1'b0;
      for (int k = 0; k < e.rsp_count[lane]; k++) begin
        lookup_outcome_t o = e.rsp_option[lane][k];
        if (kind === o.kind && (!o.ssn_known || ssn === o.ssn)) matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("%s_rsp kind %0d ssn %0d, expected %s%s", name, kind, ssn,
                       describe(e.rsp_option[lane][0], 1'b0),
                       e.rsp_count[lane] > 1 ? {" or ", describe(e.rsp_option[lane][1], 1'b0)} : ""));
    end
  endfunction

  function automatic void check_outputs();
    bank_expect_t e = model.expect_now;

    check_lane(0, lk0_slot_valid, lk0_slot, lk0_rsp_valid, lk0_rsp_kind, lk0_rsp_ssn);
    check_lane(1, lk1_slot_valid, lk1_slot, lk1_rsp_valid, lk1_rsp_kind, lk1_rsp_ssn);
    expect_value("st_room", st_room, e.st_room);

    expect_value("dr_rsp_valid", dr_rsp_valid, e.dr_rsp_valid);
    if (e.dr_rsp_valid || e.in_reset) begin
      expect_value("dr_rsp_addr", dr_rsp_addr, e.dr_rsp_addr);
      expect_value("dr_rsp_mask", dr_rsp_mask, e.dr_rsp_mask);
    end

    expect_value("ck_rsp_valid", ck_rsp_valid, e.ck_rsp_valid);
    if (e.ck_rsp_valid || e.in_reset) expect_value("ck_rsp_rex", ck_rsp_rex, e.ck_rsp_rex);
  endfunction


  // ------------------------------------------------------------------
  // Driving
  // ------------------------------------------------------------------

  function automatic void idle_requests();
    drive.clr_valid = 1'b0;
    drive.flush_valid = 1'b0;
    drive.st_valid = 1'b0;
    drive.dr_valid = 1'b0;
    drive.ck_valid = 1'b0;
    drive.lk_valid[0] = 1'b0;
    drive.lk_valid[1] = 1'b0;
  endfunction

  // Inputs change 20% into the cycle, after the outputs of the edge have settled
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      model.clock(drive);
      #(period_ns * 0.2);
      cycle++;
      check_outputs();
      check_wanted();
      idle_requests();
    end
  endtask

  task automatic clear_all_rows();
    for (int row = 0; row < 128; row++) begin
      drive.clr_valid = 1'b1;
      drive.clr_row = 7'(row);
      step();
    end
    step(2);
  endtask

  // Only the first reset edge can see requests, since the top's own registers reset with it
  task automatic reset_bank(int low_cycles);
    drive.rst_n = 1'b0;
    step();
    idle_requests();
    step(low_cycles - 1);
    drive.rst_n = 1'b1;
    step();
  endtask


  // ------------------------------------------------------------------
  // Addresses and masks
  // ------------------------------------------------------------------

  // A doubleword with the given index; tag and low bits pick other doublewords of that index
  function automatic logic [36:0] make_addr(logic [8:0] index, logic [8:0] tag, logic [3:0] low,
                                            logic [14:0] high = 15'h0A5);
    return {high, tag, index ^ tag, low};
  endfunction

  function automatic logic [7:0] make_mask(int size, int offset);
    int bytes = 1 << size;
    return 8'(((1 << bytes) - 1) << (offset & ~(bytes - 1) & 7));
  endfunction

  function automatic logic [7:0] random_mask();
    return make_mask($urandom_range(3), $urandom_range(7));
  endfunction

  function automatic void set_store(logic [36:0] addr, logic [7:0] mask, logic [15:0] ssn);
    drive.st_valid = 1'b1;
    drive.st_addr = addr;
    drive.st_mask = mask;
    drive.st_ssn = ssn;
  endfunction

  function automatic void set_lookup(int lane, logic [36:0] addr, logic [7:0] mask, logic [15:0] ssn);
    drive.lk_valid[lane] = 1'b1;
    drive.lk_addr[lane] = addr;
    drive.lk_mask[lane] = mask;
    drive.lk_ssn[lane] = ssn;
  endfunction

  function automatic void set_drain(logic [15:0] ssn);
    drive.dr_valid = 1'b1;
    drive.dr_ssn = ssn;
  endfunction

  function automatic void set_check(logic [36:0] addr, logic [15:0] ssn, logic [15:0] svw);
    drive.ck_valid = 1'b1;
    drive.ck_addr = addr;
    drive.ck_ssn = ssn;
    drive.ck_svw = svw;
  endfunction

  function automatic void set_flush(logic [15:0] ssn);
    drive.flush_valid = 1'b1;
    drive.flush_ssn = ssn;
  endfunction

  // Expectations of the directed test, on top of the model's
  typedef struct {
    int         due;
    int         lane;
    logic [1:0] value;
    string      what;
  } wanted_t;

  wanted_t wanted[$];

  function automatic void want_kind(int lane, logic [1:0] kind, string what);
    wanted.push_back('{due: cycle + 3, lane: lane, value: kind, what: what});
  endfunction

  function automatic void want_rex(logic rex, string what);
    wanted.push_back('{due: cycle + 2, lane: 2, value: 2'(rex), what: what});
  endfunction

  function automatic void check_wanted();
    for (int k = wanted.size() - 1; k >= 0; k--) begin
      wanted_t w = wanted[k];
      logic valid;
      logic [1:0] value;
      if (w.due != cycle) continue;
      case (w.lane)
        0: begin valid = lk0_rsp_valid; value = lk0_rsp_kind; end
        1: begin valid = lk1_rsp_valid; value = lk1_rsp_kind; end
        default: begin valid = ck_rsp_valid; value = 2'(ck_rsp_rex); end
      endcase
      if (valid !== 1'b1 || value !== w.value)
        fail($sformatf("%s: %s valid %0b value %0d, expected %0d", w.what,
                       w.lane == 2 ? "check" : $sformatf("lane %0d", w.lane), valid, value, w.value));
      wanted.delete(k);
    end
  endfunction


  // ------------------------------------------------------------------
  // Directed test
  // ------------------------------------------------------------------

  task automatic directed_lookups();
    logic [36:0] a = make_addr(9'd152, 9'h034, 4'h3);
    logic [36:0] other = make_addr(9'd152, 9'h035, 4'h3);
    logic [36:0] neighbour = make_addr(9'd153, 9'h034, 4'h3);

    set_store(a, 8'hFF, 16'd12);
    step();
    set_lookup(0, a, 8'hF0, 16'd12);
    want_kind(0, KIND_FWDCAND, "covering older store");
    set_lookup(1, a, 8'h0F, 16'd11);
    want_kind(1, KIND_NONE, "store younger than the load");
    step();
    set_lookup(0, other, 8'hFF, 16'd20);
    want_kind(0, KIND_NONE, "other doubleword of the index");
    set_lookup(1, neighbour, 8'hFF, 16'd20);
    want_kind(1, KIND_NONE, "empty index");
    step();

    // Store 13 holds only the upper half
    set_store(a, 8'hF0, 16'd13);
    step();
    set_lookup(0, a, 8'hFF, 16'd13);
    want_kind(0, KIND_RETRY, "partial overlap");
    set_lookup(1, a, 8'h0F, 16'd13);
    want_kind(1, KIND_NONE, "no common byte");
    step();

    // Same-row writes at the edge of the table read
    set_store(a, 8'h0F, 16'd14);
    set_lookup(0, a, 8'h03, 16'd14);
    want_kind(0, KIND_FWDCAND, "bypass of the store written at the read edge");
    set_lookup(1, a, 8'h03, 16'd13);
    want_kind(1, KIND_RETRY, "younger store written at the read edge");
    step();
    set_store(neighbour, 8'hFF, 16'd15);
    set_lookup(0, a, 8'h03, 16'd15);
    want_kind(0, KIND_RETRY, "other index of the row written at the read edge");
    set_lookup(1, neighbour, 8'hFF, 16'd15);
    want_kind(1, KIND_FWDCAND, "bypass on lane 1");
    step();
    set_store(other, 8'hFF, 16'd16);
    set_lookup(0, other, 8'h80, 16'd16);
    want_kind(0, KIND_FWDCAND, "bypass on both lanes");
    set_lookup(1, other, 8'h80, 16'd16);
    want_kind(1, KIND_FWDCAND, "bypass on both lanes");
    step();
    set_lookup(0, a, 8'h01, 16'd16);
    want_kind(0, KIND_NONE, "pointer moved to another doubleword");
    step(4);

    // Drain everything, oldest first, then look again
    for (int ssn = 12; ssn <= 16; ssn++) begin
      set_drain(16'(ssn));
      step();
    end
    step();
    set_lookup(0, other, 8'hFF, 16'd16);
    want_kind(0, KIND_NONE, "drained candidate");
    set_lookup(1, neighbour, 8'hFF, 16'd16);
    want_kind(1, KIND_NONE, "drained candidate");
    step(5);
  endtask

  task automatic directed_room();
    // Fill all 32 entries one a cycle, with lookups chasing the last store
    for (int k = 0; k < ENTRIES; k++) begin
      set_store(make_addr(9'(40 + 4 * k), 9'(k), 4'h0), 8'hFF, 16'(100 + k));
      if (k > 0) begin
        set_lookup(k % 2, make_addr(9'(40 + 4 * (k - 1)), 9'(k - 1), 4'h0), 8'hFF, 16'(100 + k));
        want_kind(k % 2, KIND_FWDCAND, "store of the previous cycle");
      end
      step();
    end
    step(3);
    if (st_room !== 1'b0) fail("st_room high with a full bank");

    for (int k = 0; k < ENTRIES; k++) begin
      set_drain(16'(100 + k));
      step();
    end
    step(3);
    if (st_room !== 1'b1) fail("st_room low with an empty bank");
  endtask

  task automatic directed_checks();
    logic [36:0] a = make_addr(9'd200, 9'h011, 4'h5);
    logic [36:0] same_index = make_addr(9'd200, 9'h012, 4'h5);
    logic [36:0] same_row = make_addr(9'd201, 9'h011, 4'h5);
    logic [36:0] far = make_addr(9'd300, 9'h011, 4'h5);

    set_store(a, 8'h0F, 16'd150);
    step();
    set_store(same_row, 8'hFF, 16'd151);
    step();

    // Window edges on the entry
    set_check(a, 16'd150, 16'd149);
    want_rex(1'b1, "entry at the top of the window");
    step();
    set_check(a, 16'd150, 16'd150);
    want_rex(1'b0, "entry at svw");
    step();
    set_check(a, 16'd149, 16'd140);
    want_rex(1'b0, "entry above ssn");
    step();
    set_check(a, 16'd155, 16'd149);
    want_rex(1'b1, "entry inside the window");
    step();
    set_check(same_index, 16'd155, 16'd100);
    want_rex(1'b0, "other doubleword of the index before any drain");
    step();

    // Drain 150 and meet checks of its index and row on the filter write edge
    set_drain(16'd150);
    step();
    set_check(same_index, 16'd155, 16'd149);
    want_rex(1'b1, "drain in D2 with the check's index");
    step();
    set_check(same_index, 16'd155, 16'd150);
    want_rex(1'b0, "filter equal to svw");
    step();
    set_check(same_index, 16'd155, 16'd149);
    want_rex(1'b1, "filter above svw");
    step();

    set_drain(16'd151);
    step();
    set_check(a, 16'd160, 16'hFFFF);
    want_rex(1'b0, "drain writes another index of the row at the read edge, the check's index keeps its filter value");
    step();
    set_check(far, 16'd160, 16'hFFFF);
    want_rex(1'b0, "nothing above svw 0xFFFF");
    step();
    set_check(same_row, 16'd160, 16'd150);
    want_rex(1'b1, "filter of the drained store");
    step();
    set_check(same_row, 16'd160, 16'd151);
    want_rex(1'b0, "filter at svw");
    step();
    set_check(same_index, 16'd149, 16'd0);
    want_rex(1'b1, "filter above an old window");
    step(4);
  endtask

  task automatic directed_flush();
    logic [36:0] a = make_addr(9'd77, 9'h101, 4'h9);
    logic [36:0] b = make_addr(9'd78, 9'h101, 4'h9);

    for (int k = 0; k < 6; k++) begin
      set_store(k % 2 ? b : a, 8'hFF, 16'(300 + k));
      step();
    end

    // Lookups and checks in flight, and a store on the flush edge
    set_lookup(0, a, 8'hFF, 16'd310);
    set_lookup(1, b, 8'hFF, 16'd310);
    set_check(a, 16'd310, 16'd0);
    step();
    set_lookup(0, b, 8'hFF, 16'd310);
    set_check(b, 16'd310, 16'd0);
    step();
    set_lookup(1, a, 8'hFF, 16'd310);
    set_store(a, 8'hFF, 16'd306);
    set_flush(16'd302);
    step();
    set_lookup(0, a, 8'hFF, 16'd310);
    want_kind(0, KIND_NONE, "pointer to a flushed store");
    set_lookup(1, b, 8'hFF, 16'd310);
    want_kind(1, KIND_NONE, "pointer to a flushed store");
    set_check(b, 16'd310, 16'd301);
    want_rex(1'b0, "flushed store in the window");
    step(5);

    // A store on the flush edge at or below flush_ssn is kept
    set_store(b, 8'hFF, 16'd303);
    set_flush(16'd303);
    step();
    set_lookup(0, b, 8'hFF, 16'd310);
    want_kind(0, KIND_FWDCAND, "store kept by its own flush");
    step(4);

    for (int ssn = 300; ssn <= 303; ssn++) begin
      set_drain(16'(ssn));
      step();
    end
    step(3);
  endtask

  function automatic logic [36:0] row_addr(int row, int lane, logic [8:0] tag);
    return make_addr(9'({7'(row), 2'(lane)}), tag, 4'h1);
  endfunction

  task automatic directed_clear();
    // Every row gets a pointer, then a drained filter entry
    for (int batch = 0; batch < 4; batch++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        set_store(row_addr(batch * ENTRIES + k, k, 9'(k)), 8'hFF, 16'(400 + batch * ENTRIES + k));
        step();
      end
      for (int k = 0; k < ENTRIES; k++) begin
        set_lookup(k % 2, row_addr(batch * ENTRIES + k, k, 9'(k)), 8'hFF, 16'd1000);
        want_kind(k % 2, KIND_FWDCAND, "pointer of the row");
        set_drain(16'(400 + batch * ENTRIES + k));
        step();
      end
      step(2);
      for (int k = 0; k < ENTRIES; k++) begin
        set_check(row_addr(batch * ENTRIES + k, k, 9'(k)), 16'd1000, 16'd0);
        want_rex(1'b1, "filter of the row");
        step();
      end
    end
    step(3);

    // New stores in every fourth row, then the clear
    for (int k = 0; k < ENTRIES; k++) begin
      set_store(row_addr(4 * k, 1, 9'h1F0), 8'hFF, 16'd600 + 16'(k));
      step();
    end
    clear_all_rows();
    for (int row = 0; row < 128; row++) begin
      set_check(row_addr(row, row % 4, 9'(row % ENTRIES)), 16'd1000, 16'd0);
      want_rex(1'b0, "cleared filter");
      if (row < ENTRIES) begin
        set_lookup(row % 2, row_addr(4 * row, 1, 9'h1F0), 8'hFF, 16'd1000);
        want_kind(row % 2, KIND_NONE, "cleared pointer");
      end
      step();
    end
    for (int k = 0; k < ENTRIES; k++) begin
      set_drain(16'd600 + 16'(k));
      step();
    end
    step(3);
  endtask

  task automatic directed_reset();
    logic [36:0] a = make_addr(9'd5, 9'h0AA, 4'h7);
    logic [36:0] b = make_addr(9'd6, 9'h0AA, 4'h7);

    set_store(a, 8'hFF, 16'd700);
    step();
    set_store(b, 8'hFF, 16'd701);
    step();
    for (int k = 0; k < 3; k++) begin
      set_lookup(0, a, 8'hFF, 16'd701);
      set_lookup(1, b, 8'h0F, 16'd701);
      set_check(a, 16'd701, 16'd0);
      step();
    end
    set_drain(16'd700);
    set_lookup(0, a, 8'hFF, 16'd701);
    set_lookup(1, b, 8'hF0, 16'd701);
    set_check(b, 16'd701, 16'd0);
    reset_bank(4);
    clear_all_rows();
    set_lookup(0, b, 8'hFF, 16'd701);
    want_kind(0, KIND_NONE, "entries after reset");
    step(4);
  endtask

  // Every entry and every filter lane sees a 1 and a 0 in each SSN bit over the four passes,
  // and each compare is tried one below, at and one above the window edges
  task automatic test_patterns();
    logic [15:0] bases [2] = '{16'h2C5B, 16'h9A63};

    for (int pass = 0; pass < 4; pass++) begin
      logic [36:0] addr [ENTRIES];
      logic [7:0]  mask [ENTRIES];
      logic [15:0] ssn [ENTRIES];

      for (int k = 0; k < ENTRIES; k++) begin
        logic [8:0] index = {7'(pass * ENTRIES + k), 2'(k)};
        logic [14:0] high = pass[0] ? 15'h2AAA ^ 15'(k) : 15'h5555 ^ 15'(k << 3);
        ssn[k] = bases[pass / 2] ^ 16'(k * 16'h0841);
        if (pass[0]) ssn[k] = ~ssn[k];
        mask[k] = 8'h01 << (k % 8);
        if (pass[0]) mask[k] = ~mask[k];
        addr[k] = make_addr(index, 9'(k * 7 + pass * 3), 4'(k + pass), high);
      end

      // Store k takes entry k
      for (int k = 0; k < ENTRIES; k++) begin
        set_store(addr[k], mask[k], ssn[k]);
        step();
      end

      for (int k = 0; k < ENTRIES; k++) begin
        set_lookup(k % 2, addr[k], mask[k], ssn[k]);
        want_kind(k % 2, KIND_FWDCAND, "entry pattern, load at the store's SSN");
        set_lookup(1 - k % 2, addr[k], mask[k], ssn[k] - 16'd1);
        want_kind(1 - k % 2, KIND_NONE, "entry pattern, load older than the store");
        step();
      end

      for (int k = 0; k < ENTRIES; k++) begin
        set_check(addr[k], ssn[k], ssn[k] - 16'd1);
        want_rex(1'b1, "entry pattern at the top of the window");
        step();
        set_check(addr[k], ssn[k], ssn[k]);
        want_rex(1'b0, "entry pattern at svw");
        step();
        set_check(addr[k], ssn[k] - 16'd1, 16'd0);
        want_rex(1'b0, "entry pattern above ssn");
        step();
        set_check(addr[k], ssn[k], 16'd0);
        want_rex(1'b1, "entry pattern inside the window");
        step();
      end

      for (int k = 0; k < ENTRIES; k++) begin
        set_drain(ssn[k]);
        step();
      end
      step(3);

      // The entries are free now, so only the filter answers
      for (int k = 0; k < ENTRIES; k++) begin
        set_check(addr[k], 16'hFFFF, ssn[k] - 16'd1);
        want_rex(1'b1, "filter pattern above svw");
        step();
        set_check(addr[k], 16'hFFFF, ssn[k]);
        want_rex(1'b0, "filter pattern at svw");
        step();
      end
      step(3);
    end

    if (model.count_drains != 4 * ENTRIES || model.count_entry_hit < 8 * ENTRIES ||
        model.count_filter_hit < 4 * ENTRIES || model.count_kind[KIND_FWDCAND] < 4 * ENTRIES)
      fail("pattern test did not reach every case");
  endtask

  task automatic test_directed();
    directed_lookups();
    directed_room();
    directed_checks();
    directed_flush();
    directed_clear();
    directed_reset();

    // The model's counts show that every case was reached
    if (model.count_kind[KIND_FWDCAND] == 0 || model.count_kind[KIND_NONE] == 0 ||
        model.count_kind[KIND_RETRY] == 0 || model.count_bypass < 3 || model.count_collision_retry < 2 ||
        model.count_check_collision == 0 || model.count_entry_hit == 0 || model.count_filter_hit == 0 ||
        model.count_cancelled < 5 || model.count_flushed_entries < 3 || model.count_room_low < 3)
      fail("directed test did not reach every case");
  endtask


  // ------------------------------------------------------------------
  // Random test
  // ------------------------------------------------------------------

  logic [36:0] pool [];

  // Few rows, two doublewords per index, so requests meet often
  function automatic void make_pool();
    logic [8:0] rows [4] = '{9'd8, 9'd9, 9'd300, 9'd301};
    pool = new[32];
    foreach (pool[i]) begin
      logic [8:0] index = {rows[i % 4][6:0], 2'(i / 4)};
      pool[i] = make_addr(index, 9'(i / 16), 4'(i / 16));
    end
  endfunction

  function automatic logic [36:0] random_addr();
    if ($urandom_range(15) == 0) return make_addr(9'($urandom), 9'($urandom), 4'($urandom), 15'($urandom));
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // Seeds above 1 start their SSNs in other blocks of 2048, so the upper SSN bits are exercised too
  task automatic test_random(int length);
    logic [15:0] first_ssn = 16'(((seed - 1) * 5 % 32) * 2048 + 1);
    logic [15:0] next_ssn = first_ssn;
    logic [15:0] drained = first_ssn - 16'd1;
    int reset_at = length / 2 + $urandom_range(length / 4);

    make_pool();
    for (int n = 0; n < length; n++) begin
      int live = model.live_count();
      logic [15:0] draining = 0;

      // Restart the SSNs well before 2048 of them are used, as a wrap does
      if (next_ssn > first_ssn + 16'd1900) begin
        while (model.live_count() > 0) begin
          set_drain(model.records[model.live_ids[0]].ssn);
          if (model.is_draining(drive.dr_ssn)) drive.dr_valid = 1'b0;
          step();
        end
        step(2);
        clear_all_rows();
        next_ssn = first_ssn;
        drained = first_ssn - 16'd1;
        continue;
      end

      if (n == reset_at) begin
        set_lookup(0, random_addr(), random_mask(), next_ssn);
        set_lookup(1, random_addr(), random_mask(), next_ssn);
        reset_bank(2 + $urandom_range(3));
        clear_all_rows();
        next_ssn = first_ssn;
        drained = first_ssn - 16'd1;
        continue;
      end

      if (live < ENTRIES && $urandom_range(99) < 55) begin
        set_store(random_addr(), random_mask(), next_ssn);
        next_ssn++;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if ($urandom_range(99) < 60) begin
          int back = $urandom_range(6);
          logic [15:0] ssn = (next_ssn > first_ssn + 16'(back)) ? next_ssn - 16'(back) : first_ssn;
          set_lookup(lane, random_addr(), random_mask(), ssn);
        end
      end

      if (live > 0 && $urandom_range(99) < (live > 24 ? 80 : 40)) begin
        int oldest = 0;
        for (int k = 1; k < model.live_ids.size(); k++)
          if (model.records[model.live_ids[k]].ssn < model.records[model.live_ids[oldest]].ssn) oldest = k;
        set_drain(model.records[model.live_ids[oldest]].ssn);
        if (model.is_draining(drive.dr_ssn)) begin
          drive.dr_valid = 1'b0;
        end else begin
          draining = drive.dr_ssn;
          drained = drive.dr_ssn;
        end
      end

      if ($urandom_range(99) < 50) begin
        logic [15:0] ssn = next_ssn - 16'($urandom_range(4));
        logic [15:0] svw;
        case ($urandom_range(5))
          0: svw = 16'hFFFF;
          1: svw = 0;
          default: svw = ssn - 16'($urandom_range(8));
        endcase
        set_check(random_addr(), ssn, svw);
      end

      if ($urandom_range(199) == 0 && next_ssn > drained + 2) begin
        logic [15:0] keep = drained + 16'($urandom_range(int'(next_ssn - drained - 1)));
        set_flush(keep);
        next_ssn = keep + 1;
      end

      step();
    end
    step(6);
  endtask


  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    model = new();
    $display("lsq_bank_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    drive = '{default: '0};
    drive.rst_n = 1'b0;
    step(6);
    drive.rst_n = 1'b1;
    step();
    clear_all_rows();

    case (test_name)
      "directed": test_directed();
      "patterns": test_patterns();
      "random":   test_random(6000);
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("summary: cycles %0d NONE %0d FWDCAND %0d RETRY %0d bypass %0d row retry %0d slots %0d",
             cycle, model.count_kind[KIND_NONE], model.count_kind[KIND_FWDCAND], model.count_kind[KIND_RETRY],
             model.count_bypass, model.count_collision_retry, model.count_slot_valid);
    $display("summary: drains %0d checks %0d rex %0d entry %0d filter %0d collision %0d cancelled %0d flushed %0d room low %0d either %0d",
             model.count_drains, model.count_checks, model.count_rex, model.count_entry_hit, model.count_filter_hit,
             model.count_check_collision, model.count_cancelled, model.count_flushed_entries,
             model.count_room_low, model.count_ambiguous);
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL");
    $error("%0d errors", errors);
    $finish;
  endfunction

  // Watchdog on simulated time
  initial begin
    #(200_000.0);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

endmodule
