// Reference model of Lavatera-LSQ at its ports, with the data cache model
`timescale 1ns/1ps

package lsq_ref_pkg;

  // Result kinds
  localparam int KIND_NONE  = 0;
  localparam int KIND_FWD   = 1;
  localparam int KIND_WAIT  = 2;
  localparam int KIND_RETRY = 3;

  // Sizes from the interface specification
  localparam int SDQ_SLOTS      = 64;
  localparam int CHECK_ENTRIES  = 16;
  localparam int REPLAY_ENTRIES = 16;
  localparam int ADDR_QUEUE     = 8;
  localparam int DRAIN_BUFFER   = 4;
  localparam int LOAD_LATENCY   = 7;
  localparam int CHECK_LATENCY  = 4;
  localparam int CLEAR_CYCLES   = 128;

  // A bank has room for certain while it holds at most this many entries,
  // because ENTRIES is at least 16 and room needs three free entries.
  localparam int BANK_SAFE = 13;

  // Events are kept in rings indexed by cycle
  localparam int RING = 64;

  typedef struct {
    logic [1:0]  disp_st_count;
    logic        ld_valid [3];
    logic [6:0]  ld_tag   [3];
    logic [39:0] ld_addr  [3];
    logic [1:0]  ld_size  [3];
    logic [15:0] ld_ssn   [3];
    logic        sta_valid [2];
    logic [39:0] sta_addr  [2];
    logic [1:0]  sta_size  [2];
    logic [15:0] sta_ssn   [2];
    logic        std_valid;
    logic [15:0] std_ssn;
    logic [63:0] std_data;
    logic [7:0]  std_mask;
    logic        drn_ready;
    logic [1:0]  cmt_st_count;
    logic        cmt_idle;
    logic        flush_valid;
    logic [15:0] flush_ssn;
    logic        chk_valid [3];
    logic [36:0] chk_addr  [3];
    logic [15:0] chk_ssn   [3];
    logic [15:0] chk_svw   [3];
    logic [6:0]  chk_tag   [3];
  } lsq_in_t;

  typedef struct {
    logic [15:0] disp_ssn;
    logic        disp_ready;
    logic        disp_hold;
    logic        lsq_ready;
    logic        sta_ready;
    logic        ld_valid [3];
    logic [6:0]  ld_tag   [3];
    logic [1:0]  ld_kind  [3];
    logic [63:0] ld_data  [3];
    logic [15:0] ld_svw   [3];
    logic        rpl_valid;
    logic [6:0]  rpl_tag;
    logic [63:0] rpl_data;
    logic        drn_valid;
    logic [36:0] drn_addr;
    logic [63:0] drn_data;
    logic [7:0]  drn_mask;
    logic [15:0] cmt_ssn;
    logic        chk_valid [3];
    logic [6:0]  chk_tag   [3];
    logic        chk_rex   [3];
    logic [4:0]  chk_credit;
  } lsq_out_t;

  // Hashes
  function automatic int bank_of(bit [39:0] addr);
    return int'(addr[4:3] ^ addr[6:5]);
  endfunction

  function automatic int index_of(bit [39:0] addr);
    return int'(addr[15:7] ^ addr[24:16]);
  endfunction

  function automatic int bucket_of(bit [39:0] addr);
    return bank_of(addr) * 512 + index_of(addr);
  endfunction

  function automatic int row_of(bit [39:0] addr);
    return bank_of(addr) * 128 + index_of(addr) / 4;
  endfunction

  function automatic int bank_of_dw(bit [36:0] dw);
    return bank_of({dw, 3'b000});
  endfunction

  function automatic bit [7:0] mask_of(bit [39:0] addr, bit [1:0] size);
    int bytes = 1 << size;
    bit [15:0] wide = ((16'h1 << bytes) - 16'h1) << addr[2:0];
    return wide[7:0];
  endfunction

  function automatic bit [63:0] byte_mask64(bit [7:0] mask);
    bit [63:0] wide = 0;
    for (int i = 0; i < 8; i++) begin
      wide[8*i +: 8] = {8{mask[i]}};
    end
    return wide;
  endfunction

  // Bytes of a load taken from a lane-aligned doubleword
  function automatic bit [63:0] load_bytes(bit [63:0] dw, bit [39:0] addr, bit [1:0] size);
    bit [63:0] shifted = dw >> (8 * addr[2:0]);
    bit [63:0] keep = (size == 2'd3) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'h1 << (8 << size)) - 64'h1);
    return shifted & keep;
  endfunction

  function automatic bit [63:0] merge_bytes(bit [63:0] old, bit [63:0] data, bit [7:0] mask);
    bit [63:0] wide = byte_mask64(mask);
    return (old & ~wide) | (data & wide);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_NONE:  return "NONE";
      KIND_FWD:   return "FWD";
      KIND_WAIT:  return "WAIT";
      KIND_RETRY: return "RETRY";
      default:    return "?";
    endcase
  endfunction

  // Small generator of our own, so that every simulator draws the same numbers
  class lsq_rand;
    bit [63:0] state = 0;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value = next();
      if (limit <= 1) return 0;
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Data cache model
  class lsq_dcache;
    bit [63:0] mem [bit [36:0]];

    function bit [63:0] read(bit [36:0] dw);
      bit [63:0] seed;
      if (mem.exists(dw)) return mem[dw];
      seed = {27'h0, dw} * 64'h9E37_79B9_7F4A_7C15;
      return seed ^ (seed >> 29) ^ 64'h5A5A_0000_C3C3_0000;
    endfunction

    function void write(bit [36:0] dw, bit [63:0] data, bit [7:0] mask);
      mem[dw] = merge_bytes(read(dw), data, mask);
    endfunction
  endclass

  class ref_store;
    int          epoch = 0;
    bit [15:0]   ssn = 0;
    int          disp_cycle = 0;
    bit          squashed = 0;
    int          drop_edge = -1;
    bit          ambiguous = 0;

    bit          has_addr = 0;
    bit [39:0]   addr = 0;
    bit [1:0]    size = 0;
    bit [7:0]    mask = 0;
    bit [36:0]   dw = 0;
    int          bank = 0;
    int          row = 0;
    int          bucket = 0;
    int          addr_cycle = -1;
    int          wr = -1;
    bit          wr_known = 1;

    bit          has_data = 0;
    bit [63:0]   data = 0;
    bit [7:0]    dmask = 0;
    int          data_cycle = -1;

    int          retire_cycle = -1;
    int          launch = -1;
    int          rel = -1;
    int          xfer = -1;
  endclass

  class ref_load;
    int          pipe = 0;
    int          r = 0;
    bit [6:0]    tag = 0;
    bit [39:0]   addr = 0;
    bit [1:0]    size = 0;
    bit [7:0]    mask = 0;
    bit [15:0]   ssn = 0;
    bit [15:0]   stamp = 0;
    bit [63:0]   snap = 0;
    bit          bank_retry = 0;
    bit          cancelled = 0;
    int          kind = -1;
    bit [15:0]   svw = 0;
    bit [63:0]   value = 0;
    bit          value_known = 0;
    int          result_cycle = -1;
    ref_store    cand;
    int          rpl_cycle = -1;
    bit          in_replay = 0;
  endclass

  class ref_check;
    bit [6:0]    tag = 0;
    bit [36:0]   dw = 0;
    bit [15:0]   ssn = 0;
    bit [15:0]   svw = 0;
    int          bank = 0;
    int          bucket = 0;
    int          taken = 0;
    int          sent = -1;
    int          answered = -1;
    bit          dropped = 0;
    bit          rex = 0;
    ref_load     load;
  endclass

  typedef struct {
    int        kind;
    bit [15:0] svw;
    ref_store  cand;
  } ref_outcome_t;

  class lsq_ref_model;

    // Reporting
    int          cycle = 0;
    int          errors = 0;
    int          print_limit = 40;

    lsq_dcache   cache;

    // Epoch state, renewed by a reset or a wrap
    int          epoch = 0;
    bit [15:0]   last_alloc = 0;
    bit [15:0]   cmt_ssn = 0;
    bit [15:0]   ret_ssn = 0;
    bit [15:0]   ptr_ssn = 0;
    bit [15:0]   last_launch = 0;
    bit [15:0]   last_sta_ssn = 0;
    ref_store    st [65536];

    // Exact timing holds while every bank is known to have room
    bit          exact = 1;

    // Store-address queue and bank state
    ref_store    saq [$];
    ref_store    inflight [$];
    int          occupancy [4];
    ref_store    hist [2048][$];
    ref_store    bank_write [4][RING];
    int          bank_write_cycle [4][RING];
    ref_store    filter_ev [2048][$];

    // Drain sequencer and buffer
    ref_store    dbuf [$];
    int          launched_cycle [RING];

    // Loads
    ref_load     pend [3][RING];
    ref_load     replay [$];
    ref_load     tag_load [128];

    // Checks
    ref_check    chkq [$];
    int          credit_out = 0;

    // Golden values wait for the drain of the load's youngest older store
    ref_load     golden_wait [$];

    // Flush
    int          flush_cycle = -100;
    bit [15:0]   flush_ssn_q = 0;

    // Wrap
    int          wrap_point = 65535;
    int          wrap_unsure_until = -1;
    int          clear_start = -1;
    bit          clearing = 0;

    // Reset
    bit          in_reset = 0;
    int          reset_fall = -1;
    int          reset_rise = -1;
    bit          waiting_ready = 0;

    // Previous-cycle inputs used by registered outputs
    bit          flush_prev = 0;

    // Counters seen at the ports
    bit          count_enable = 0;
    int unsigned cnt_loads = 0;
    int unsigned cnt_fwd = 0;
    int unsigned cnt_wait = 0;
    int unsigned cnt_retry = 0;
    int unsigned cnt_drain = 0;
    int unsigned cnt_rex = 0;
    int unsigned cnt_flush = 0;

    // Statistics for the run summary
    int unsigned stat_kind [4];
    int unsigned stat_rpl = 0;
    int unsigned stat_rex = 0;
    int unsigned stat_checks = 0;
    int unsigned stat_drains = 0;
    int unsigned stat_golden = 0;
    int unsigned stat_bypass = 0;
    int unsigned stat_collision = 0;
    int unsigned stat_replay_full = 0;
    int unsigned stat_bank_retry = 0;
    int unsigned stat_cancelled = 0;
    int unsigned stat_loose_cycles = 0;

    function new();
      cache = new();
      foreach (occupancy[b]) occupancy[b] = 0;
      foreach (stat_kind[k]) stat_kind[k] = 0;
      for (int k = 0; k < RING; k++) begin
        launched_cycle[k] = -1;
        for (int b = 0; b < 4; b++) bank_write_cycle[b][k] = -1;
      end
      new_epoch();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= print_limit) $display("%t cycle %0d ERROR: %s", $time, cycle, msg);
    endfunction

    function void new_epoch();
      epoch++;
      last_alloc = 0;
      cmt_ssn = 0;
      ret_ssn = 0;
      ptr_ssn = 0;
      last_launch = 0;
      last_sta_ssn = 0;
      for (int b = 0; b < 2048; b++) begin
        hist[b].delete();
        filter_ev[b].delete();
      end
    endfunction

    // ------------------------------------------------------------------
    // Reset and configuration
    // ------------------------------------------------------------------

    function void core_reset_fall(int c);
      in_reset = 1;
      reset_fall = c;
      waiting_ready = 1;
      saq.delete();
      inflight.delete();
      dbuf.delete();
      replay.delete();
      chkq.delete();
      golden_wait.delete();
      foreach (occupancy[b]) occupancy[b] = 0;
      for (int p = 0; p < 3; p++)
        for (int i = 0; i < RING; i++)
          pend[p][i] = null;
      for (int i = 0; i < 128; i++) tag_load[i] = null;
      for (int i = 0; i < RING; i++) launched_cycle[i] = -1;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < RING; i++)
          bank_write_cycle[b][i] = -1;
      flush_cycle = -100;
      clearing = 0;
      clear_start = -1;
      wrap_point = 65535;
      count_enable = 0;
      exact = 1;
      credit_out = 0;
      new_epoch();
    endfunction

    function void core_reset_rise(int c);
      in_reset = 0;
      reset_rise = c;
    endfunction

    function void set_wrap(int value, int unsure_until);
      wrap_point = (value < 8) ? 8 : value;
      wrap_unsure_until = unsure_until;
    endfunction

    function void clear_counters();
      cnt_loads = 0;
      cnt_fwd = 0;
      cnt_wait = 0;
      cnt_retry = 0;
      cnt_drain = 0;
      cnt_rex = 0;
      cnt_flush = 0;
    endfunction

    // Exact timing resumes once nothing is left in flight
    function void resync(int c);
      if (exact) return;
      foreach (st[s]) begin
        if (st[s] != null && st[s].epoch == epoch && !st[s].wr_known) begin
          st[s].wr = c - 100;
          st[s].wr_known = 1;
        end
      end
      saq.delete();
      inflight.delete();
      dbuf.delete();
      foreach (occupancy[b]) occupancy[b] = 0;
      ptr_ssn = last_alloc;
      exact = 1;
      $display("%t cycle %0d: reference model back to exact timing", $time, c);
    endfunction

    function bit is_quiet();
      if (chkq.size() != 0) return 0;
      if (replay.size() != 0) return 0;
      if (dbuf.size() != 0) return 0;
      if (cmt_ssn != last_alloc) return 0;
      for (int p = 0; p < 3; p++)
        for (int i = 0; i < RING; i++)
          if (pend[p][i] != null && !pend[p][i].cancelled && pend[p][i].result_cycle < 0) return 0;
      return 1;
    endfunction

    function void lose_exact(int c, string why);
      if (!exact) return;
      exact = 0;
      foreach (inflight[i]) begin
        inflight[i].wr_known = 0;
        hist[inflight[i].bucket].push_back(inflight[i]);
      end
      inflight.delete();
      foreach (saq[i]) begin
        saq[i].wr_known = 0;
        hist[saq[i].bucket].push_back(saq[i]);
      end
      saq.delete();
      $display("%t cycle %0d: reference model leaves exact timing (%s)", $time, c, why);
    endfunction

    // ------------------------------------------------------------------
    // Output checks of one cycle
    // ------------------------------------------------------------------

    function bit [15:0] disp_ssn_expected();
      return last_alloc + 16'd1;
    endfunction

    function bit hold_expected();
      if (clearing) return 1;
      return int'(disp_ssn_expected()) >= wrap_point;
    endfunction

    function int credit_expected(int c);
      int busy = 0;
      foreach (chkq[i]) begin
        if (chkq[i].dropped) continue;
        if (chkq[i].taken >= c) continue;
        if (chkq[i].answered >= 0 && chkq[i].answered <= c) continue;
        busy++;
      end
      return CHECK_ENTRIES - busy;
    endfunction

    function void check_known(int c, lsq_out_t o);
      bit bad = 0;
      bad |= $isunknown(o.lsq_ready) || $isunknown(o.disp_ready) || $isunknown(o.disp_hold);
      bad |= $isunknown(o.sta_ready) || $isunknown(o.chk_credit) || $isunknown(o.rpl_valid);
      bad |= $isunknown(o.drn_valid) || $isunknown(o.cmt_ssn) || $isunknown(o.disp_ssn);
      for (int i = 0; i < 3; i++) begin
        bad |= $isunknown(o.ld_valid[i]) || $isunknown(o.chk_valid[i]);
        if (o.ld_valid[i] === 1'b1) bad |= $isunknown(o.ld_kind[i]) || $isunknown(o.ld_tag[i]) || $isunknown(o.ld_svw[i]);
        if (o.chk_valid[i] === 1'b1) bad |= $isunknown(o.chk_tag[i]) || $isunknown(o.chk_rex[i]);
      end
      if (o.rpl_valid === 1'b1) bad |= $isunknown(o.rpl_tag);
      if (o.drn_valid === 1'b1) bad |= $isunknown(o.drn_addr) || $isunknown(o.drn_mask);
      if (bad) fail("a control output is unknown after reset");
    endfunction

    function void observe(int c, lsq_out_t o, bit rst_n_now);
      cycle = c;

      // Core reset and the clear after it
      if (in_reset || waiting_ready) begin
        if (o.lsq_ready !== 1'b0 && in_reset)
          fail("lsq_ready is not low during core reset");
        if (o.sta_ready !== 1'b0 || o.disp_ready !== 1'b0 || o.chk_credit !== 5'd0) begin
          if (in_reset || o.lsq_ready !== 1'b1)
            fail($sformatf("ready or credit output not low in reset (lsq_ready %b sta %b disp %b credit %0d)",
                           o.lsq_ready, o.sta_ready, o.disp_ready, o.chk_credit));
        end
        if (c > reset_fall) begin
          for (int p = 0; p < 3; p++)
            if (o.ld_valid[p] !== 1'b0) fail($sformatf("ld%0d_rsp_valid during reset", p));
          for (int r = 0; r < 3; r++)
            if (o.chk_valid[r] !== 1'b0) fail($sformatf("chk_rsp%0d_valid during reset", r));
          if (o.rpl_valid !== 1'b0) fail("rpl_valid during reset");
          if (o.drn_valid !== 1'b0) fail("drn_valid during reset");
          if (o.cmt_ssn !== 16'd0) fail($sformatf("cmt_ssn %0d during reset", o.cmt_ssn));
          if (o.disp_ssn !== 16'd1) fail($sformatf("disp_ssn %0d during reset", o.disp_ssn));
        end
        if (!in_reset && waiting_ready) begin
          if (o.lsq_ready === 1'b1) begin
            if (c - reset_rise < CLEAR_CYCLES)
              fail($sformatf("lsq_ready rose %0d cycles after reset, before the clear could end", c - reset_rise));
            $display("%t cycle %0d: lsq_ready high %0d cycles after the reset edge", $time, c, c - reset_rise);
            waiting_ready = 0;
            credit_out = CHECK_ENTRIES;
          end else if (c - reset_rise > 140) begin
            fail("lsq_ready still low 140 cycles after reset");
            waiting_ready = 0;
          end
        end
        if (waiting_ready || in_reset) return;
      end

      check_known(c, o);

      if (o.lsq_ready !== 1'b1) fail("lsq_ready low outside reset");
      if (o.disp_ssn !== disp_ssn_expected())
        fail($sformatf("disp_ssn %0d, expected %0d", o.disp_ssn, disp_ssn_expected()));
      if (o.cmt_ssn !== cmt_ssn)
        fail($sformatf("cmt_ssn %0d, expected %0d", o.cmt_ssn, cmt_ssn));
      begin
        bit expect_ready = (int'(disp_ssn_expected()) - 1 - int'(cmt_ssn) <= 62) && !flush_prev;
        if (o.disp_ready !== expect_ready)
          fail($sformatf("disp_ready %b, expected %b (disp_ssn %0d cmt_ssn %0d)", o.disp_ready, expect_ready,
                         disp_ssn_expected(), cmt_ssn));
      end
      if (c > wrap_unsure_until && o.disp_hold !== hold_expected())
        fail($sformatf("disp_hold %b, expected %b (disp_ssn %0d wrap %0d clearing %b)", o.disp_hold,
                       hold_expected(), disp_ssn_expected(), wrap_point, clearing));
      if (exact) begin
        bit expect_sta = saq.size() <= ADDR_QUEUE - 2;
        if (o.sta_ready !== expect_sta)
          fail($sformatf("sta_ready %b, expected %b (queue holds %0d)", o.sta_ready, expect_sta, saq.size()));
      end else begin
        stat_loose_cycles++;
      end

      observe_checks(c, o);
      observe_loads(c, o);
      observe_replay(c, o);
      observe_drain(c, o);

      credit_out = credit_expected(c);
      if (o.chk_credit !== 5'(credit_out))
        fail($sformatf("chk_credit %0d, expected %0d", o.chk_credit, credit_out));
    endfunction

    // ------------------------------------------------------------------
    // Load results
    // ------------------------------------------------------------------

    function int replay_count(int t, int pipe_limit);
      int count = 0;
      foreach (replay[i]) begin
        ref_load w = replay[i];
        if (w.cancelled) continue;
        if (w.result_cycle < t) begin
          if (w.rpl_cycle < 0 || w.rpl_cycle >= t - 1) count++;
        end else if (w.result_cycle == t && w.pipe < pipe_limit) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit holds_entry(ref_store s, int c);
      if (s.drop_edge >= 0 && s.drop_edge < c) return 0;
      if (s.rel >= 0 && s.rel < c) return 0;
      return 1;
    endfunction

    function void add_outcome(ref ref_outcome_t list [$], input int kind, input bit [15:0] svw, input ref_store cand);
      ref_outcome_t item;
      item.kind = kind;
      item.svw = svw;
      item.cand = cand;
      list.push_back(item);
    endfunction

    // Compare-forward of one candidate store
    function void compare_forward(ref_load ld, ref_store s, ref ref_outcome_t list [$]);
      bit [7:0] overlap;
      int r = ld.r;
      if (s == null || !holds_entry(s, r + 3)) begin
        add_outcome(list, KIND_NONE, ld.stamp, null);
        return;
      end
      if (s.ssn[10:0] == 11'd0) add_outcome(list, KIND_NONE, ld.stamp, null);
      if (s.dw != ld.addr[39:3] || s.ssn > ld.ssn) begin
        add_outcome(list, KIND_NONE, ld.stamp, null);
        return;
      end
      overlap = s.mask & ld.mask;
      if (overlap == 0) begin
        add_outcome(list, KIND_NONE, ld.stamp, null);
        return;
      end
      if (overlap != ld.mask) begin
        add_outcome(list, KIND_RETRY, ld.stamp, null);
        return;
      end
      if (s.xfer >= 0 && s.xfer <= r + 4) begin
        add_outcome(list, KIND_NONE, ld.stamp, null);
        return;
      end
      if (s.has_data && s.data_cycle <= r + 2) begin
        add_outcome(list, KIND_FWD, s.ssn, s);
        return;
      end
      if (replay_count(r + LOAD_LATENCY, ld.pipe) >= REPLAY_ENTRIES) begin
        stat_replay_full++;
        add_outcome(list, KIND_RETRY, ld.stamp, null);
      end else begin
        add_outcome(list, KIND_WAIT, s.ssn, s);
      end
    endfunction

    // Every result the specification allows, with exact store timing
    function void outcomes_exact(ref_load ld, ref ref_outcome_t list [$]);
      int r = ld.r;
      int slot = (r + 2) % RING;
      ref_store coll = null;
      int bank = bank_of(ld.addr);
      int row = row_of(ld.addr);
      int bucket = bucket_of(ld.addr);

      if (bank_write_cycle[bank][slot] == r + 2) coll = bank_write[bank][slot];
      if (coll != null && coll.row == row) begin
        if (coll.bucket == bucket && coll.ssn <= ld.ssn) begin
          stat_bypass++;
          compare_forward(ld, coll, list);
        end else begin
          stat_collision++;
          add_outcome(list, KIND_RETRY, ld.stamp, null);
        end
        return;
      end

      for (int i = hist[bucket].size() - 1; i >= 0; i--) begin
        ref_store s = hist[bucket][i];
        if (s.wr > r + 1) continue;
        compare_forward(ld, s, list);
        if (!s.ambiguous) return;
      end
      add_outcome(list, KIND_NONE, ld.stamp, null);
    endfunction

    // Bounds on a result without store timing
    function bit loose_allowed(ref_load ld, int kind, bit [15:0] svw, output ref_store cand);
      ref_store s;
      cand = null;
      if (kind == KIND_NONE || kind == KIND_RETRY) return svw == ld.stamp;
      s = st[svw];
      if (s == null || s.epoch != epoch || !s.has_addr) return 0;
      if (s.addr_cycle > ld.r) return 0;
      if (s.dw != ld.addr[39:3] || s.ssn > ld.ssn) return 0;
      if ((s.mask & ld.mask) != ld.mask) return 0;
      if (!holds_entry(s, ld.r + 3)) return 0;
      if (s.xfer >= 0 && s.xfer <= ld.r + 4) return 0;
      if (kind == KIND_FWD && !(s.has_data && s.data_cycle <= ld.r + 2)) return 0;
      if (kind == KIND_WAIT && s.has_data && s.data_cycle <= ld.r + 2) return 0;
      if (kind == KIND_WAIT && replay_count(ld.r + LOAD_LATENCY, ld.pipe) >= REPLAY_ENTRIES) return 0;
      cand = s;
      return 1;
    endfunction

    function string describe_load(ref_load ld);
      return $sformatf("load tag %0d pipe %0d req %0d addr %h size %0d ssn %0d stamp %0d", ld.tag, ld.pipe,
                       ld.r, ld.addr, ld.size, ld.ssn, ld.stamp);
    endfunction

    function string describe_outcomes(ref ref_outcome_t list [$]);
      string text = "";
      foreach (list[i]) text = {text, $sformatf(" %s/%0d", kind_name(list[i].kind), list[i].svw)};
      return text;
    endfunction

    function void observe_loads(int c, lsq_out_t o);
      for (int p = 0; p < 3; p++) begin
        ref_load ld = pend[p][c % RING];
        if (ld != null && (ld.r + LOAD_LATENCY != c || ld.cancelled)) ld = null;
        if (ld == null) begin
          if (o.ld_valid[p] !== 1'b0) fail($sformatf("ld%0d_rsp_valid with no request seven cycles before", p));
          continue;
        end
        pend[p][c % RING] = null;
        if (o.ld_valid[p] !== 1'b1) begin
          fail($sformatf("no result for %s", describe_load(ld)));
          continue;
        end
        if (o.ld_tag[p] !== ld.tag) fail($sformatf("ld%0d_rsp_tag %0d for %s", p, o.ld_tag[p], describe_load(ld)));
        check_result(ld, c, int'(o.ld_kind[p]), o.ld_svw[p], o.ld_data[p]);
      end
    endfunction

    function void check_result(ref_load ld, int c, int kind, bit [15:0] svw, bit [63:0] data);
      ref_store cand = null;
      ref_outcome_t list [$];
      bit ok = 0;

      ld.result_cycle = c;
      ld.kind = kind;
      ld.svw = svw;
      stat_kind[kind]++;
      if (count_enable) begin
        if (kind != KIND_RETRY) cnt_loads++;
        if (kind == KIND_FWD) cnt_fwd++;
        if (kind == KIND_WAIT) cnt_wait++;
        if (kind == KIND_RETRY) cnt_retry++;
      end

      if (ld.bank_retry) begin
        stat_bank_retry++;
        add_outcome(list, KIND_RETRY, ld.stamp, null);
      end else if (exact) begin
        outcomes_exact(ld, list);
      end

      if (ld.bank_retry || exact) begin
        foreach (list[i]) begin
          if (list[i].kind == kind && list[i].svw == svw) begin
            ok = 1;
            cand = list[i].cand;
          end
        end
        if (!ok) fail($sformatf("%s: result %s svw %0d, allowed:%s", describe_load(ld), kind_name(kind), svw,
                                describe_outcomes(list)));
      end else begin
        ok = loose_allowed(ld, kind, svw, cand);
        if (!ok) fail($sformatf("%s: result %s svw %0d breaks the forwarding rule", describe_load(ld),
                                kind_name(kind), svw));
      end

      if (kind == KIND_FWD && cand != null) begin
        bit [63:0] expect_data = load_bytes(cand.data, ld.addr, ld.size);
        if (data !== expect_data)
          fail($sformatf("%s: FWD data %h, store %0d gives %h", describe_load(ld), data, cand.ssn, expect_data));
        ld.value = expect_data;
        ld.value_known = 1;
      end else if (kind != KIND_FWD && data !== 64'h0) begin
        fail($sformatf("%s: %s result with data %h", describe_load(ld), kind_name(kind), data));
      end

      if (kind == KIND_NONE) begin
        ld.value = load_bytes(ld.snap, ld.addr, ld.size);
        ld.value_known = 1;
      end
      if (kind == KIND_WAIT) begin
        ld.cand = cand;
        ld.in_replay = 1;
        replay.push_back(ld);
      end
    endfunction

    // ------------------------------------------------------------------
    // Replay
    // ------------------------------------------------------------------

    function int replay_earliest(ref_load w);
      int from_data;
      if (w.cand == null || !w.cand.has_data) return -1;
      from_data = w.cand.data_cycle + 3;
      return (w.result_cycle + 1 > from_data) ? w.result_cycle + 1 : from_data;
    endfunction

    function void observe_replay(int c, lsq_out_t o);
      bit due = 0;
      foreach (replay[i]) begin
        int e = replay_earliest(replay[i]);
        if (replay[i].rpl_cycle < 0 && !replay[i].cancelled && e >= 0 && e <= c) due = 1;
      end
      if (o.rpl_valid === 1'b1) begin
        ref_load w = null;
        foreach (replay[i]) begin
          if (replay[i].tag == o.rpl_tag && replay[i].rpl_cycle < 0 && !replay[i].cancelled) begin
            w = replay[i];
          end
        end
        if (w == null) begin
          fail($sformatf("rpl with tag %0d that no waiting load has", o.rpl_tag));
        end else begin
          int e = replay_earliest(w);
          bit [63:0] expect_data;
          if (e < 0 || c < e)
            fail($sformatf("rpl of %s in cycle %0d before its data could be there", describe_load(w), c));
          expect_data = (w.cand != null) ? load_bytes(w.cand.data, w.addr, w.size) : 64'h0;
          if (o.rpl_data !== expect_data)
            fail($sformatf("rpl data %h for %s, store %0d gives %h", o.rpl_data, describe_load(w), w.svw,
                           expect_data));
          w.rpl_cycle = c;
          w.value = expect_data;
          w.value_known = 1;
          stat_rpl++;
        end
      end else if (o.rpl_valid === 1'b0 && due) begin
        fail("rpl_valid low while a waiting load has its data");
      end
      // Shown entries stay one more cycle, because the replay count still sees them
      while (replay.size() > 0 && (replay[0].cancelled || (replay[0].rpl_cycle >= 0 && replay[0].rpl_cycle < c - 2)))
        void'(replay.pop_front());
    endfunction

    // ------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------

    function void observe_drain(int c, lsq_out_t o);
      ref_store s = st[cmt_ssn + 16'd1];
      if (exact) begin
        bit expect_valid = dbuf.size() > 0 && dbuf[0].launch + 3 <= c;
        if (o.drn_valid !== expect_valid) begin
          fail($sformatf("drn_valid %b, expected %b (next store %0d)", o.drn_valid, expect_valid, cmt_ssn + 16'd1));
          return;
        end
      end
      if (o.drn_valid !== 1'b1) return;
      if (s == null || s.epoch != epoch || s.squashed) begin
        fail($sformatf("drn_valid with no store %0d to drain", cmt_ssn + 16'd1));
        return;
      end
      if (s.retire_cycle < 0 || s.retire_cycle > c - 4)
        fail($sformatf("store %0d on drn_* in cycle %0d, retired in cycle %0d", s.ssn, c, s.retire_cycle));
      if (!s.has_data || s.data_cycle > c - 6)
        fail($sformatf("store %0d on drn_* before its data could be there", s.ssn));
      if (!s.has_addr || s.addr_cycle > c - 4)
        fail($sformatf("store %0d on drn_* before its address reached its bank", s.ssn));
      if (o.drn_addr !== s.dw || o.drn_mask !== s.dmask || o.drn_data !== s.data)
        fail($sformatf("drain of store %0d: addr %h mask %h data %h, expected %h %h %h", s.ssn, o.drn_addr,
                       o.drn_mask, o.drn_data, s.dw, s.dmask, s.data));
    endfunction

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    // Exact answer from the bank read in cycle u-3
    function bit rex_exact(ref_check ck, int u);
      int bank_read = u - 3;
      bit [15:0] filter = 0;
      for (int s = int'(ck.svw) + 1; s <= int'(ck.ssn); s++) begin
        ref_store x = st[s];
        if (x == null || x.epoch != epoch || !x.has_addr) continue;
        if (x.dw != ck.dw) continue;
        if (x.wr_known && x.wr <= bank_read - 1 && holds_entry(x, bank_read)) return 1;
      end
      for (int i = 0; i < filter_ev[ck.bucket].size(); i++) begin
        ref_store x = filter_ev[ck.bucket][i];
        if (x.rel <= bank_read && x.ssn > filter) filter = x.ssn;
      end
      return filter > ck.svw;
    endfunction

    // Bounds that hold without the drain pipeline
    function void rex_bounds(ref_check ck, int u, output bit must_one, output bit may_one);
      must_one = 0;
      may_one = 0;
      for (int s = int'(ck.svw) + 1; s <= int'(ck.ssn); s++) begin
        ref_store x = st[s];
        if (x == null || x.epoch != epoch || !x.has_addr || x.squashed) continue;
        if (x.dw == ck.dw) must_one = 1;
        if (x.bucket == ck.bucket) begin
          may_one = 1;
          if (x.xfer >= 0 && x.xfer <= u - 2) must_one = 1;
        end
      end
      if (must_one) may_one = 1;
    endfunction

    function void observe_checks(int c, lsq_out_t o);
      ref_check due [$];
      int lane = 0;
      foreach (chkq[i]) begin
        if (chkq[i].dropped || chkq[i].answered >= 0) continue;
        if (exact && chkq[i].sent >= 0 && chkq[i].sent + CHECK_LATENCY == c) due.push_back(chkq[i]);
      end
      for (int r = 0; r < 3; r++) begin
        if (o.chk_valid[r] === 1'b1) begin
          ref_check ck = null;
          if (r != lane) fail($sformatf("chk_rsp%0d_valid without the lower lanes", r));
          lane++;
          foreach (chkq[i]) begin
            if (ck == null && !chkq[i].dropped && chkq[i].answered < 0) ck = chkq[i];
          end
          if (ck == null) begin
            fail($sformatf("chk_rsp%0d with no check outstanding", r));
            continue;
          end
          if (exact && (due.size() == 0 || due[0] != ck)) begin
            fail($sformatf("check answer on lane %0d in cycle %0d not expected (oldest check tag %0d taken %0d sent %0d)",
                           r, c, ck.tag, ck.taken, ck.sent));
          end
          if (due.size() > 0 && due[0] == ck) void'(due.pop_front());
          if (c < ck.taken + 5) fail($sformatf("check tag %0d answered %0d cycles after it was taken", ck.tag, c - ck.taken));
          if (o.chk_tag[r] !== ck.tag)
            fail($sformatf("chk_rsp%0d_tag %0d, oldest check has tag %0d", r, o.chk_tag[r], ck.tag));
          answer_check(ck, c, o.chk_rex[r]);
        end
      end
      if (due.size() > 0)
        fail($sformatf("check tag %0d (taken %0d, sent %0d) not answered in cycle %0d", due[0].tag, due[0].taken,
                       due[0].sent, c));
      while (chkq.size() > 0 && (chkq[0].dropped || chkq[0].answered >= 0)) void'(chkq.pop_front());
    endfunction

    function void answer_check(ref_check ck, int u, bit rex);
      ref_load ld = ck.load;
      ck.answered = u;
      ck.rex = rex;
      stat_checks++;
      if (rex) stat_rex++;
      if (count_enable && rex) cnt_rex++;
      if (exact && ck.sent >= 0) begin
        bit expect_rex = rex_exact(ck, u);
        if (rex !== expect_rex)
          fail($sformatf("check tag %0d (dw %h ssn %0d svw %0d) rex %b, expected %b", ck.tag, ck.dw, ck.ssn,
                         ck.svw, rex, expect_rex));
      end else begin
        bit must_one;
        bit may_one;
        rex_bounds(ck, u, must_one, may_one);
        if (must_one && !rex)
          fail($sformatf("check tag %0d (dw %h ssn %0d svw %0d) rex 0 with a store in its window", ck.tag,
                         ck.dw, ck.ssn, ck.svw));
        if (!may_one && rex)
          fail($sformatf("check tag %0d (dw %h ssn %0d svw %0d) rex 1 with nothing in its window", ck.tag,
                         ck.dw, ck.ssn, ck.svw));
      end
      if (ld == null) return;
      if (!rex) begin
        if (ld.ssn == cmt_ssn) begin
          golden_check(ld);
        end else if (ld.ssn > cmt_ssn) begin
          golden_wait.push_back(ld);
        end else begin
          fail($sformatf("check of %s answered after store %0d drained", describe_load(ld), cmt_ssn));
        end
      end
    endfunction

    // A load answered rex 0 must hold the value that program order gives it
    function void golden_check(ref_load ld);
      bit [63:0] golden = load_bytes(cache.read(ld.addr[39:3]), ld.addr, ld.size);
      stat_golden++;
      if (!ld.value_known) begin
        fail($sformatf("%s checked without a value", describe_load(ld)));
      end else if (ld.value !== golden) begin
        fail($sformatf("%s took %h, program order gives %h, and its check said rex 0 (result %s svw %0d)",
                       describe_load(ld), ld.value, golden, kind_name(ld.kind), ld.svw));
      end
    endfunction

    // ------------------------------------------------------------------
    // Transfers of one cycle
    // ------------------------------------------------------------------

    function void accept(int c, lsq_in_t i, lsq_out_t o, bit rst_n_now);
      int bank_count [4];
      bit lsq_ready = (o.lsq_ready === 1'b1) && !in_reset && rst_n_now;
      bit [15:0] alloc = last_alloc;

      if (!rst_n_now || in_reset) return;

      // Dispatch
      if (i.disp_st_count != 0) begin
        if (i.disp_st_count == 2'd3) fail("disp_st_count 3");
        if (!(o.disp_ready === 1'b1 && o.disp_hold === 1'b0 && lsq_ready)) begin
          fail("stores dispatched while dispatch is not allowed");
        end else begin
          for (int n = 0; n < int'(i.disp_st_count); n++) begin
            ref_store s = new();
            alloc++;
            if (st[alloc] != null && st[alloc].epoch == epoch && !st[alloc].squashed)
              fail($sformatf("SSN %0d allocated twice", alloc));
            s.epoch = epoch;
            s.ssn = alloc;
            s.disp_cycle = c;
            st[alloc] = s;
          end
        end
      end

      // Loads, with the bank choice of stage 1
      foreach (bank_count[b]) bank_count[b] = 0;
      for (int p = 0; p < 3; p++) begin
        if (i.ld_valid[p] !== 1'b1 || !lsq_ready) continue;
        begin
          ref_load ld = new();
          int bank = bank_of(i.ld_addr[p]);
          ld.pipe = p;
          ld.r = c;
          ld.tag = i.ld_tag[p];
          ld.addr = i.ld_addr[p];
          ld.size = i.ld_size[p];
          ld.mask = mask_of(i.ld_addr[p], i.ld_size[p]);
          ld.ssn = i.ld_ssn[p];
          ld.stamp = cmt_ssn;
          ld.snap = cache.read(i.ld_addr[p][39:3]);
          ld.bank_retry = bank_count[bank] >= 2;
          bank_count[bank]++;
          if ((i.ld_addr[p] & ((40'h1 << i.ld_size[p]) - 40'h1)) != 0)
            fail($sformatf("unaligned load at %h size %0d", i.ld_addr[p], i.ld_size[p]));
          if (ld.ssn > alloc) fail($sformatf("load carries ssn %0d, above the last allocated %0d", ld.ssn, last_alloc));
          // A flush presented in the previous cycle cancels at this edge, so its loads may be sent again now
          if (tag_load[ld.tag] != null && flush_cycle != c - 1) begin
            ref_load old = tag_load[ld.tag];
            if (old.result_cycle < 0 && !old.cancelled)
              fail($sformatf("tag %0d reused while its load waits for a result", ld.tag));
            if (old.in_replay && old.rpl_cycle < 0 && !old.cancelled)
              fail($sformatf("tag %0d reused while its load waits for a replay", ld.tag));
          end
          tag_load[ld.tag] = ld;
          pend[p][(c + LOAD_LATENCY) % RING] = ld;
        end
      end

      // Store addresses, in SSN order across both pipes
      if (i.sta_valid[1] === 1'b1 && i.sta_valid[0] !== 1'b1) fail("sta1 valid without sta0");
      for (int q = 0; q < 2; q++) begin
        ref_store s;
        if (i.sta_valid[q] !== 1'b1 || o.sta_ready !== 1'b1) continue;
        s = st[i.sta_ssn[q]];
        if (s == null || s.epoch != epoch || s.disp_cycle >= c) begin
          fail($sformatf("store address for SSN %0d that was not dispatched before", i.sta_ssn[q]));
          continue;
        end
        if (s.has_addr) fail($sformatf("second store address for SSN %0d", s.ssn));
        if (s.ssn != last_sta_ssn + 16'd1 && !s.squashed)
          fail($sformatf("store address %0d out of SSN order (last %0d)", s.ssn, last_sta_ssn));
        if (s.squashed && c > flush_cycle + 1) fail($sformatf("address of squashed store %0d presented", s.ssn));
        last_sta_ssn = s.ssn;
        s.has_addr = 1;
        s.addr = i.sta_addr[q];
        s.size = i.sta_size[q];
        s.mask = mask_of(i.sta_addr[q], i.sta_size[q]);
        s.dw = i.sta_addr[q][39:3];
        s.bank = bank_of(i.sta_addr[q]);
        s.row = row_of(i.sta_addr[q]);
        s.bucket = bucket_of(i.sta_addr[q]);
        s.addr_cycle = c;
        s.wr_known = exact;
        if (s.has_data && s.dmask != s.mask) fail($sformatf("store %0d data mask %h, address gives %h", s.ssn, s.dmask, s.mask));
      end

      // Store data
      if (i.std_valid === 1'b1 && lsq_ready) begin
        ref_store s = st[i.std_ssn];
        if (s == null || s.epoch != epoch || s.disp_cycle >= c) begin
          fail($sformatf("store data for SSN %0d that was not dispatched before", i.std_ssn));
        end else begin
          if (s.has_data) fail($sformatf("second store data for SSN %0d", s.ssn));
          if (s.squashed && c > flush_cycle + 1) fail($sformatf("data of squashed store %0d presented", s.ssn));
          s.has_data = 1;
          s.data = i.std_data;
          s.dmask = i.std_mask;
          s.data_cycle = c;
          if (s.has_addr && s.dmask != s.mask) fail($sformatf("store %0d data mask %h, address gives %h", s.ssn, s.dmask, s.mask));
        end
      end

      // Checks, at most chk_credit of them, lanes from 0 upward
      begin
        int count = 0;
        for (int r = 0; r < 3; r++) begin
          if (i.chk_valid[r] !== 1'b1 || !lsq_ready) continue;
          if (r != count) fail($sformatf("chk%0d_valid without the lower lanes", r));
          count++;
          begin
            ref_check ck = new();
            ck.tag = i.chk_tag[r];
            ck.dw = i.chk_addr[r];
            ck.ssn = i.chk_ssn[r];
            ck.svw = i.chk_svw[r];
            ck.bank = bank_of_dw(ck.dw);
            ck.bucket = bucket_of({ck.dw, 3'b000});
            ck.taken = c;
            ck.load = tag_load[ck.tag];
            if (ck.load == null || ck.load.addr[39:3] != ck.dw || ck.load.ssn != ck.ssn || ck.load.svw != ck.svw ||
                !ck.load.value_known)
              fail($sformatf("check tag %0d does not match a finished load", ck.tag));
            chkq.push_back(ck);
          end
        end
        if (count > credit_out) fail($sformatf("%0d checks presented with chk_credit %0d", count, credit_out));
      end

      // Retire
      if (i.cmt_st_count != 0) begin
        bit [15:0] from = ret_ssn;
        if (i.cmt_st_count == 2'd3) fail("cmt_st_count 3");
        if (ret_ssn + 16'(i.cmt_st_count) > last_alloc) fail("more stores retired than allocated");
        for (int n = 1; n <= int'(i.cmt_st_count); n++) begin
          ref_store s = st[from + 16'(n)];
          if (s != null) s.retire_cycle = c;
        end
      end

      // Flush
      if (i.flush_valid === 1'b1) begin
        if (i.flush_ssn < ret_ssn + 16'(i.cmt_st_count))
          fail($sformatf("flush_ssn %0d below the retired store %0d", i.flush_ssn, ret_ssn));
        if (i.flush_ssn > last_alloc)
          fail($sformatf("flush_ssn %0d above the last allocated %0d", i.flush_ssn, last_alloc));
        if (count_enable) cnt_flush++;
      end

      // Drain transfer, seen by the cache from the next cycle
      if (o.drn_valid === 1'b1 && i.drn_ready === 1'b1) begin
        ref_store s = st[cmt_ssn + 16'd1];
        if (s != null && s.epoch == epoch) begin
          s.xfer = c;
          cache.write(s.dw, s.data, s.dmask);
        end
        stat_drains++;
        if (count_enable) cnt_drain++;
      end
    endfunction

    // ------------------------------------------------------------------
    // Model state at the edge that ends cycle c
    // ------------------------------------------------------------------

    function void advance(int c, lsq_in_t i, lsq_out_t o, bit rst_n_now);
      bit start_clear;
      bit drained = 0;

      if (!rst_n_now || in_reset) begin
        flush_prev = 0;
        return;
      end
      if (waiting_ready) return;

      // Wrap condition on this cycle's outputs and cmt_idle
      start_clear = !clearing && c > wrap_unsure_until && hold_expected() && cmt_ssn == last_alloc &&
                    i.cmt_idle === 1'b1;

      if (exact) decide_sends(c);
      if (exact) decide_launch(c);
      if (exact) decide_checks(c);

      apply_writes(c);

      // Drain releases and filter writes at this edge
      foreach (dbuf[k]) begin
        if (dbuf[k].rel == c) begin
          ref_store s = dbuf[k];
          occupancy[s.bank]--;
          filter_ev[s.bucket].push_back(s);
        end
      end

      // Drain transfer
      if (o.drn_valid === 1'b1 && i.drn_ready === 1'b1) begin
        ref_store s = st[cmt_ssn + 16'd1];
        if (dbuf.size() > 0 && dbuf[0] == s) begin
          void'(dbuf.pop_front());
        end else if (s != null && s.rel < 0) begin
          // A drain launched while timing was not tracked has left its bank by now
          s.rel = c - 1;
          filter_ev[s.bucket].push_back(s);
        end
        if (last_launch < cmt_ssn + 16'd1) last_launch = cmt_ssn + 16'd1;
        cmt_ssn = cmt_ssn + 16'd1;
        drained = 1;
      end

      // Retire count, new store addresses, allocation
      ret_ssn = ret_ssn + 16'(i.cmt_st_count);
      for (int q = 0; q < 2; q++) begin
        if (i.sta_valid[q] === 1'b1 && o.sta_ready === 1'b1) begin
          ref_store s = st[i.sta_ssn[q]];
          if (s != null && s.epoch == epoch && s.addr_cycle == c) begin
            if (exact) begin
              saq.push_back(s);
            end else begin
              hist[s.bucket].push_back(s);
            end
          end
        end
      end
      if (i.disp_st_count != 0 && o.disp_ready === 1'b1 && o.disp_hold === 1'b0 && o.lsq_ready === 1'b1)
        last_alloc = last_alloc + 16'(i.disp_st_count);

      // Golden values of loads waiting for this drain
      if (drained) begin
        for (int k = 0; k < golden_wait.size(); k++) begin
          if (golden_wait[k].ssn == cmt_ssn) begin
            golden_check(golden_wait[k]);
            golden_wait.delete(k);
            k--;
          end
        end
      end

      // A flush presented in the previous cycle acts at this edge
      if (flush_cycle == c - 1) apply_flush(c, flush_ssn_q);
      flush_prev = 0;
      if (i.flush_valid === 1'b1) begin
        flush_cycle = c;
        flush_ssn_q = i.flush_ssn;
        flush_prev = 1;
      end

      // Wrap clear and restart
      if (start_clear) begin
        clearing = 1;
        clear_start = c;
        $display("%t cycle %0d: wrap clear starts after SSN %0d", $time, c, last_alloc);
      end
      if (clearing && c == clear_start + CLEAR_CYCLES + 1) begin
        clearing = 0;
        new_epoch();
        $display("%t cycle %0d: SSNs restart", $time, c + 1);
      end
    endfunction

    // Store-address queue in cycle c, head first and then the next one to another bank
    function void decide_sends(int c);
      int count = 0;
      if (saq.size() == 0) return;
      if (occupancy[saq[0].bank] > BANK_SAFE) begin
        lose_exact(c, $sformatf("bank %0d holds %0d entries", saq[0].bank, occupancy[saq[0].bank]));
        return;
      end
      count = 1;
      if (saq.size() > 1 && saq[1].bank != saq[0].bank) begin
        if (occupancy[saq[1].bank] > BANK_SAFE) begin
          lose_exact(c, $sformatf("bank %0d holds %0d entries", saq[1].bank, occupancy[saq[1].bank]));
          return;
        end
        count = 2;
      end
      repeat (count) begin
        ref_store s = saq.pop_front();
        s.wr = c + 1;
        inflight.push_back(s);
      end
    endfunction

    // Drain launch in cycle c
    function void decide_launch(int c);
      bit [15:0] d = last_launch + 16'd1;
      ref_store s = st[d];
      int held = 0;
      int recent = 0;
      foreach (dbuf[k]) if (dbuf[k].launch <= c - 3) held++;
      if (launched_cycle[(c + RING - 1) % RING] == c - 1) recent++;
      if (launched_cycle[(c + RING - 2) % RING] == c - 2) recent++;
      if (s == null || s.epoch != epoch || s.squashed) return;
      if (d > ret_ssn) return;
      if (!s.has_data || s.data_cycle > c - 3) return;
      if (!s.has_addr || !s.wr_known || s.wr < 0 || s.wr > c - 1) return;
      if (held + recent >= DRAIN_BUFFER) return;
      s.launch = c;
      s.rel = c + 2;
      last_launch = d;
      launched_cycle[c % RING] = c;
      dbuf.push_back(s);
    endfunction

    // Check sends in cycle c, in order and up to three ready checks to different banks
    function void decide_checks(int c);
      bit [3:0] used = 0;
      int count = 0;
      foreach (chkq[k]) begin
        ref_check ck = chkq[k];
        if (ck.dropped || ck.answered >= 0 || ck.sent >= 0) continue;
        if (ck.taken > c - 1) break;
        if (!(ck.ssn == 0 || ck.ssn <= ptr_ssn)) break;
        if (used[ck.bank]) break;
        used[ck.bank] = 1;
        ck.sent = c;
        count++;
        if (count == 3) break;
      end
    endfunction

    // Store addresses sent in the previous cycle are written at this edge
    function void apply_writes(int c);
      for (int k = 0; k < inflight.size(); k++) begin
        ref_store s = inflight[k];
        if (s.wr != c) continue;
        inflight.delete(k);
        k--;
        if (s.squashed) continue;
        occupancy[s.bank]++;
        hist[s.bucket].push_back(s);
        bank_write[s.bank][c % RING] = s;
        bank_write_cycle[s.bank][c % RING] = c;
        if (s.ssn > ptr_ssn) ptr_ssn = s.ssn;
      end
    endfunction

    function void apply_flush(int c, bit [15:0] fssn);
      $display("%t cycle %0d: flush to SSN %0d takes effect", $time, c, fssn);
      last_alloc = fssn;
      if (ptr_ssn > fssn) ptr_ssn = fssn;
      if (last_sta_ssn > fssn) last_sta_ssn = fssn;

      // Loads without a result by this cycle are cancelled
      for (int p = 0; p < 3; p++) begin
        for (int k = 0; k < RING; k++) begin
          ref_load ld = pend[p][k];
          if (ld != null && ld.r <= c - 1 && ld.r + LOAD_LATENCY > c && !ld.cancelled) begin
            ld.cancelled = 1;
            stat_cancelled++;
          end
        end
      end
      foreach (replay[k]) begin
        if (replay[k].rpl_cycle < 0 || replay[k].rpl_cycle > c) replay[k].cancelled = 1;
      end

      // Stores above flush_ssn are dropped wherever they are
      for (int k = 0; k < saq.size(); k++) begin
        if (saq[k].ssn > fssn) begin
          saq.delete(k);
          k--;
        end
      end
      for (int s = int'(fssn) + 1; s < 65536; s++) begin
        ref_store x = st[s];
        if (x == null || x.epoch != epoch) break;
        if (x.squashed) continue;
        x.squashed = 1;
        x.drop_edge = c;
        if (x.has_addr && x.wr_known && x.wr >= 0) begin
          if (x.wr < c) begin
            occupancy[x.bank]--;
          end else if (x.wr == c) begin
            occupancy[x.bank]--;
            x.ambiguous = 1;
          end else begin
            x.wr = -1;
          end
        end else if (x.has_addr && !x.wr_known) begin
          x.ambiguous = 1;
        end
      end
      for (int k = 0; k < inflight.size(); k++) begin
        if (inflight[k].squashed) begin
          inflight.delete(k);
          k--;
        end
      end

      // Unanswered checks presented up to the flush cycle are dropped
      foreach (chkq[k]) begin
        if (chkq[k].taken <= c - 1 && (chkq[k].answered < 0 || chkq[k].answered > c)) chkq[k].dropped = 1;
      end

      // Loads younger than every surviving store are squashed
      for (int k = 0; k < golden_wait.size(); k++) begin
        if (golden_wait[k].ssn > fssn) begin
          golden_wait.delete(k);
          k--;
        end
      end
    endfunction

  endclass

endpackage
