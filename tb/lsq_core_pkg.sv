// Core model of the Lavatera-LSQ testbench (access, execute and commit units, data cache port)
`timescale 1ns/1ps

package lsq_core_pkg;

  import lsq_ref_pkg::*;

  // Load states
  localparam int L_NEW    = 0;
  localparam int L_FLIGHT = 1;
  localparam int L_WAIT   = 2;
  localparam int L_DONE   = 3;
  localparam int L_CHECK  = 4;
  localparam int L_REEXEC = 5;
  localparam int L_COMMIT = 6;

  // Stimulus generators
  localparam int GEN_IDLE     = 0;
  localparam int GEN_RANDOM   = 1;
  localparam int GEN_WORKLOAD = 2;
  localparam int GEN_BURST    = 3;

  // Drain ready policy
  localparam int DRN_RANDOM = 0;
  localparam int DRN_LOW    = 1;
  localparam int DRN_HIGH   = 2;

  class lsq_op;
    bit          is_store = 0;
    string       name;
    bit [15:0]   ssn = 0;
    bit [39:0]   addr = 0;
    bit [1:0]    size = 0;
    bit [7:0]    mask = 0;
    bit [63:0]   data = 0;
    int          bank = 0;
    int          disp_at = -1;
    int          disp_cycle = -1;
    bit          squashed = 0;

    // Store
    int          addr_at = -1;
    bit          addr_exact = 0;
    int          addr_cycle = -1;
    int          data_at = -1;
    bit          data_exact = 0;
    int          data_cycle = -1;
    bit          hold_retire = 0;
    int          retire_at = -1;
    int          retire_cycle = -1;
    bit          leak_data = 0;

    // Load
    int          state = 0;
    int          tag = -1;
    int          req_at = -1;
    int          req_pipe = -1;
    bit          req_exact = 0;
    int          req_cycle = -1;
    int          pipe = -1;
    int          attempts = 0;
    int          kind = -1;
    int          first_kind = -1;
    bit [15:0]   svw = 0;
    int          done_cycle = -1;
    bit          hold_check = 0;
    int          check_at = -1;
    int          chk_cycle = -1;
    int          rex = -1;
    int          commit_cycle = -1;

    // Directed expectations on the first attempt
    int          exp_kind = -1;
    int          exp_svw = -1;
    int          exp_rex = -1;
  endclass

  class lsq_core_model;

    lsq_rand     rng;
    int          now = 0;
    int          errors = 0;
    int          print_limit = 40;

    // Generator settings
    int          gen_mode = GEN_IDLE;
    int          store_pct = 30;
    int          max_ops = 3;
    int          load_delay_max = 3;
    int          addr_delay_max = 6;
    int          data_delay_max = 10;
    int          check_delay_max = 2;
    int          retire_pct = 70;
    int          flush_per_10k = 0;
    int          pool_pct = 75;
    int          max_loads = 96;
    int          max_window = 150;
    int          load_send_max = 3;
    int          check_send_max = 3;
    int          drn_mode = DRN_HIGH;
    int          drn_ready_pct = 80;
    int          burst_pairs = 0;
    int          burst_bank = 0;

    // Program window, loads up to their commit and stores up to their retire
    lsq_op       win [$];
    lsq_op       dq [$];
    lsq_op       st_of [65536];
    lsq_op       data_pending [$];
    bit [15:0]   last_ssn = 0;
    bit [15:0]   addr_next = 1;
    bit [15:0]   drained_upto = 0;
    int          live_bank [4];

    // Tags and outstanding checks
    lsq_op       tag_owner [128];
    int          tag_free_at [128];
    int          tag_next = 0;
    lsq_op       chk_out [$];

    // Flush
    int          flush_cycle = -100;
    int          flush_at = -1;
    int          flush_pos = -1;
    bit          flush_leak = 0;
    bit          dispatch_in_flush = 0;

    // Wrap
    bit          idle_hold = 0;
    int          wraps = 0;
    int          held_offers = 0;

    // Address pool for random traffic
    bit [39:0]   pool [$];
    lsq_op       recent_store [4][$];
    int          wl_bank = 0;
    int          wl_store_bank = 0;
    int          wl_store_index [4];

    // Counts
    int unsigned cnt_std = 0;
    int unsigned cnt_flushes = 0;
    int unsigned cnt_rex = 0;
    int          last_progress = 0;
    int          hold_drn_low_until = -1;

    function new(int seed);
      rng = new(seed);
      for (int t = 0; t < 128; t++) tag_free_at[t] = 0;
      foreach (live_bank[b]) live_bank[b] = 0;
      foreach (wl_store_index[b]) wl_store_index[b] = 0;
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= print_limit) $display("%t cycle %0d ERROR: %s", $time, now, msg);
    endfunction

    // ------------------------------------------------------------------
    // Operations
    // ------------------------------------------------------------------

    function lsq_op new_store(bit [39:0] addr, bit [1:0] size, bit [63:0] data, string name = "");
      lsq_op op = new();
      op.is_store = 1;
      op.name = name;
      op.addr = addr & ~((40'h1 << size) - 40'h1);
      op.size = size;
      op.mask = mask_of(op.addr, size);
      op.data = data;
      op.bank = bank_of(op.addr);
      return op;
    endfunction

    function lsq_op new_load(bit [39:0] addr, bit [1:0] size, string name = "");
      lsq_op op = new();
      op.is_store = 0;
      op.name = name;
      op.addr = addr & ~((40'h1 << size) - 40'h1);
      op.size = size;
      op.mask = mask_of(op.addr, size);
      op.bank = bank_of(op.addr);
      op.state = L_NEW;
      return op;
    endfunction

    function void push(lsq_op op);
      dq.push_back(op);
    endfunction

    function int loads_in_window();
      int n = 0;
      foreach (win[i]) if (!win[i].is_store) n++;
      return n;
    endfunction

    function bit idle();
      return win.size() == 0 && dq.size() == 0;
    endfunction

    function int alloc_tag();
      for (int k = 0; k < 128; k++) begin
        int t = (tag_next + k) % 128;
        if (tag_owner[t] == null && tag_free_at[t] <= now) begin
          tag_next = (t + 1) % 128;
          return t;
        end
      end
      return -1;
    endfunction

    function void free_tag(lsq_op op, int delay);
      if (op.tag >= 0 && tag_owner[op.tag] == op) begin
        tag_owner[op.tag] = null;
        tag_free_at[op.tag] = now + delay;
      end
    endfunction

    // Address moved into a given bank
    function bit [39:0] address_in_bank(int bank, bit [39:0] base);
      bit [39:0] a = base;
      a[4:3] = 2'(bank) ^ a[6:5];
      return a;
    endfunction

    function bit [39:0] fresh_address();
      bit [39:0] a;
      a[39:32] = 8'h0;
      a[31:0] = rng.next();
      return a;
    endfunction

    // Pool of doublewords with table twins and row mates
    function void make_pool(int bases);
      pool.delete();
      for (int k = 0; k < bases; k++) begin
        bit [39:0] a = fresh_address();
        a[2:0] = 0;
        pool.push_back(a);
        if (rng.chance(50)) begin
          bit [39:0] twin = a;
          bit [8:0] flip = 9'(rng.range(1, 511));
          twin[15:7] = twin[15:7] ^ flip;
          twin[24:16] = twin[24:16] ^ flip;
          pool.push_back(twin);
        end
        if (rng.chance(40)) begin
          bit [39:0] row_mate = a;
          row_mate[8:7] = row_mate[8:7] ^ 2'(rng.range(1, 3));
          pool.push_back(row_mate);
        end
      end
    endfunction

    function bit [39:0] pick_address(bit [1:0] size);
      bit [39:0] a;
      if (pool.size() > 0 && rng.chance(pool_pct)) a = pool[rng.below(pool.size())];
      else a = fresh_address();
      a[2:0] = 3'(rng.below(8));
      return a & ~((40'h1 << size) - 40'h1);
    endfunction

    // A recent store of the bank whose address has been written and which has not retired
    function lsq_op settled_store(int bank, int c);
      for (int k = recent_store[bank].size() - 1; k >= 0; k--) begin
        lsq_op s = recent_store[bank][k];
        if (s.squashed || s.retire_cycle >= 0) continue;
        if (s.addr_cycle >= 0 && s.addr_cycle <= c - 3 && s.data_cycle >= 0) return s;
      end
      return null;
    endfunction

    function bit [1:0] pick_size();
      int r = rng.below(10);
      if (r < 4) return 2'd3;
      if (r < 6) return 2'd2;
      if (r < 8) return 2'd1;
      return 2'd0;
    endfunction

    function bit [63:0] pick_data();
      return rng.next();
    endfunction

    // ------------------------------------------------------------------
    // Reset and wrap
    // ------------------------------------------------------------------

    function void reset();
      foreach (win[i]) win[i].squashed = 1;
      win.delete();
      data_pending.delete();
      chk_out.delete();
      for (int s = 0; s < 65536; s++) st_of[s] = null;
      for (int t = 0; t < 128; t++) begin
        tag_owner[t] = null;
        tag_free_at[t] = 0;
      end
      foreach (live_bank[b]) live_bank[b] = 0;
      last_ssn = 0;
      addr_next = 1;
      drained_upto = 0;
      flush_cycle = -100;
      flush_at = -1;
      idle_hold = 0;
      foreach (recent_store[b]) recent_store[b].delete();
    endfunction

    function void restart_epoch();
      for (int s = 0; s < 65536; s++) st_of[s] = null;
      foreach (live_bank[b]) live_bank[b] = 0;
      last_ssn = 0;
      addr_next = 1;
      drained_upto = 0;
      wraps++;
      foreach (recent_store[b]) recent_store[b].delete();
    endfunction

    // ------------------------------------------------------------------
    // Outputs of one cycle
    // ------------------------------------------------------------------

    function void observe(int c, lsq_out_t o);
      now = c;
      if (o.lsq_ready !== 1'b1) return;

      // Drains free the per-bank budget
      while (drained_upto < o.cmt_ssn) begin
        lsq_op s;
        drained_upto++;
        s = st_of[drained_upto];
        if (s != null && !s.squashed) live_bank[s.bank]--;
        last_progress = c;
      end

      // Load results
      for (int p = 0; p < 3; p++) begin
        lsq_op op;
        if (o.ld_valid[p] !== 1'b1) continue;
        op = tag_owner[o.ld_tag[p]];
        if (op == null || op.squashed || op.state != L_FLIGHT || op.pipe != p || op.req_cycle + LOAD_LATENCY != c)
          continue;
        op.kind = int'(o.ld_kind[p]);
        if (op.attempts == 1) begin
          op.first_kind = op.kind;
          if (op.exp_kind >= 0 && op.kind != op.exp_kind)
            fail($sformatf("case %s: result %s, expected %s", op.name, kind_name(op.kind), kind_name(op.exp_kind)));
          if (op.exp_svw >= 0 && int'(o.ld_svw[p]) != op.exp_svw)
            fail($sformatf("case %s: svw %0d, expected %0d", op.name, o.ld_svw[p], op.exp_svw));
        end
        case (op.kind)
          KIND_NONE, KIND_FWD: begin
            op.state = L_DONE;
            op.svw = o.ld_svw[p];
            op.done_cycle = c;
            if (op.check_at < c) op.check_at = c + 1 + rng.range(0, check_delay_max);
          end
          KIND_WAIT: begin
            op.state = L_WAIT;
            op.svw = o.ld_svw[p];
          end
          default: begin
            op.state = L_NEW;
            op.req_exact = 0;
            op.req_at = c + 1 + rng.range(0, 2);
          end
        endcase
      end

      // Replay
      if (o.rpl_valid === 1'b1) begin
        lsq_op op = tag_owner[o.rpl_tag];
        if (op != null && !op.squashed && op.state == L_WAIT) begin
          op.state = L_DONE;
          op.done_cycle = c;
          if (op.check_at < c) op.check_at = c + 1 + rng.range(0, check_delay_max);
        end
      end

      // Check answers, oldest on lane 0
      for (int r = 0; r < 3; r++) begin
        lsq_op op;
        if (o.chk_valid[r] !== 1'b1) continue;
        if (chk_out.size() == 0) continue;
        op = chk_out.pop_front();
        if (op.tag != int'(o.chk_tag[r]) || op.state != L_CHECK) continue;
        op.rex = o.chk_rex[r];
        if (op.exp_rex >= 0 && op.rex != op.exp_rex)
          fail($sformatf("case %s: rex %0d, expected %0d", op.name, op.rex, op.exp_rex));
        if (op.rex) begin
          op.state = L_REEXEC;
          cnt_rex++;
        end else begin
          op.state = L_COMMIT;
          op.commit_cycle = c;
        end
      end

      // Surviving loads and unanswered checks go again after a flush
      if (c == flush_cycle + 1) begin
        foreach (win[i]) begin
          lsq_op op = win[i];
          if (op.is_store) continue;
          if (op.state == L_FLIGHT && op.req_cycle <= flush_cycle && op.req_cycle + LOAD_LATENCY > c) begin
            op.state = L_NEW;
            op.req_exact = 0;
            op.req_at = c;
          end else if (op.state == L_WAIT) begin
            op.state = L_NEW;
            op.req_exact = 0;
            op.req_at = c;
          end else if (op.state == L_CHECK && op.chk_cycle <= flush_cycle) begin
            op.state = L_DONE;
            op.check_at = c;
          end
        end
        for (int k = 0; k < chk_out.size(); k++) begin
          if (chk_out[k].chk_cycle <= flush_cycle) begin
            chk_out.delete(k);
            k--;
          end
        end
      end

      // Re-execution once every older store is in the data cache
      foreach (win[i]) begin
        if (!win[i].is_store && win[i].state == L_REEXEC && o.cmt_ssn >= win[i].ssn) begin
          win[i].state = L_COMMIT;
          win[i].commit_cycle = c;
        end
      end

      // Restart after the wrap clear, which starts only with the hold high, every store
      // committed and cmt_idle presented (win empty). A flush under the hold can also empty the
      // window and lower the hold, and SSNs then go on after flush_ssn.
      if (o.disp_hold === 1'b1 && win.size() == 0 && o.cmt_ssn == o.disp_ssn - 16'd1) idle_hold = 1;
      if (idle_hold && o.disp_hold === 1'b0) begin
        idle_hold = 0;
        restart_epoch();
      end
    endfunction

    // ------------------------------------------------------------------
    // Inputs of one cycle
    // ------------------------------------------------------------------

    function void decide(int c, lsq_out_t o, ref lsq_in_t in);
      bit ready = o.lsq_ready === 1'b1;
      now = c;
      clear_inputs(in);
      in.cmt_idle = win.size() == 0;
      in.drn_ready = drain_ready(c);
      if (!ready) return;

      decide_flush(c, in);
      decide_dispatch(c, o, in);
      decide_loads(c, in);
      decide_addresses(c, o, in);
      decide_data(c, in);
      decide_checks(c, o, in);
      decide_retire(c, in);

      if (win.size() > 0 && c - last_progress > 3000) begin
        fail("no load committed and no store retired or drained for 3000 cycles");
        last_progress = c;
      end
    endfunction

    function void clear_inputs(ref lsq_in_t in);
      in.disp_st_count = 0;
      for (int p = 0; p < 3; p++) begin
        in.ld_valid[p] = 0;
        in.ld_tag[p] = 0;
        in.ld_addr[p] = 0;
        in.ld_size[p] = 0;
        in.ld_ssn[p] = 0;
        in.chk_valid[p] = 0;
        in.chk_addr[p] = 0;
        in.chk_ssn[p] = 0;
        in.chk_svw[p] = 0;
        in.chk_tag[p] = 0;
      end
      for (int q = 0; q < 2; q++) begin
        in.sta_valid[q] = 0;
        in.sta_addr[q] = 0;
        in.sta_size[q] = 0;
        in.sta_ssn[q] = 0;
      end
      in.std_valid = 0;
      in.std_ssn = 0;
      in.std_data = 0;
      in.std_mask = 0;
      in.cmt_st_count = 0;
      in.cmt_idle = 0;
      in.flush_valid = 0;
      in.flush_ssn = 0;
      in.drn_ready = 0;
    endfunction

    function bit drain_ready(int c);
      if (c <= hold_drn_low_until) return 0;
      case (drn_mode)
        DRN_LOW:  return 0;
        DRN_HIGH: return 1;
        default:  return rng.chance(drn_ready_pct);
      endcase
    endfunction

    // Flush at a window position, squashing everything from there on
    function void decide_flush(int c, ref lsq_in_t in);
      int pos = -1;
      bit [15:0] fssn;
      if (flush_at == c) begin
        pos = (flush_pos < 0 || flush_pos > win.size()) ? win.size() : flush_pos;
        flush_at = -1;
      end else if (flush_per_10k > 0 && win.size() > 0 && c > flush_cycle + 8 && rng.below(10000) < flush_per_10k) begin
        pos = rng.range(0, win.size());
      end
      if (pos < 0) return;

      if (pos == 0) fssn = (win.size() == 0) ? last_ssn : (win[0].is_store ? win[0].ssn - 16'd1 : win[0].ssn);
      else fssn = win[pos - 1].ssn;

      for (int k = pos; k < win.size(); k++) begin
        lsq_op op = win[k];
        op.squashed = 1;
        if (op.is_store) begin
          live_bank[op.bank]--;
        end else begin
          free_tag(op, 12);
        end
      end
      while (win.size() > pos) void'(win.pop_back());
      for (int k = 0; k < data_pending.size(); k++) begin
        if (data_pending[k].squashed && !(flush_leak && data_pending[k].leak_data)) begin
          data_pending.delete(k);
          k--;
        end
      end
      last_ssn = fssn;
      if (addr_next > fssn + 16'd1) addr_next = fssn + 16'd1;
      flush_cycle = c;
      cnt_flushes++;
      in.flush_valid = 1;
      in.flush_ssn = fssn;
    endfunction

    function void dispatch_op(lsq_op op, int c);
      op.disp_cycle = c;
      if (op.is_store) begin
        last_ssn = last_ssn + 16'd1;
        op.ssn = last_ssn;
        st_of[op.ssn] = op;
        live_bank[op.bank]++;
        data_pending.push_back(op);
        recent_store[op.bank].push_back(op);
        if (recent_store[op.bank].size() > 8) void'(recent_store[op.bank].pop_front());
      end else begin
        op.ssn = last_ssn;
        op.tag = alloc_tag();
        tag_owner[op.tag] = op;
        op.state = L_NEW;
        if (op.req_at < 0) op.req_at = c;
      end
      win.push_back(op);
    endfunction

    function void decide_dispatch(int c, lsq_out_t o, ref lsq_in_t in);
      bit can_store = o.disp_ready === 1'b1 && o.disp_hold === 1'b0 && c != flush_cycle;
      bit can_load = o.disp_hold === 1'b0 && c != flush_cycle;
      int stores = 0;
      int loads = loads_in_window();

      if (o.disp_hold === 1'b1 && (dq.size() > 0 || gen_mode != GEN_IDLE)) held_offers++;

      // Stores dispatched in the flush cycle are dropped by the flush
      if (c == flush_cycle && dispatch_in_flush && o.disp_ready === 1'b1 && o.disp_hold === 1'b0) begin
        while (dq.size() > 0 && dq[0].is_store && dq[0].disp_at <= c && stores < 2) begin
          lsq_op op = dq.pop_front();
          op.disp_cycle = c;
          op.ssn = last_ssn + 16'(stores) + 16'd1;
          op.squashed = 1;
          stores++;
        end
        in.disp_st_count = 2'(stores);
        return;
      end

      // Directed operations in order
      while (dq.size() > 0) begin
        lsq_op op = dq[0];
        if (op.disp_at > c) break;
        if (op.is_store) begin
          if (!can_store || stores == 2) break;
          stores++;
        end else begin
          if (!can_load || loads >= max_loads || win.size() >= max_window || alloc_tag() < 0) break;
          loads++;
        end
        void'(dq.pop_front());
        dispatch_op(op, c);
      end
      if (dq.size() > 0) begin
        in.disp_st_count = 2'(stores);
        return;
      end

      case (gen_mode)
        GEN_RANDOM: begin
          int ops = rng.range(0, max_ops);
          for (int k = 0; k < ops; k++) begin
            if (win.size() >= max_window) break;
            if (rng.chance(store_pct)) begin
              lsq_op op;
              bit [1:0] size = pick_size();
              bit [39:0] a = pick_address(size);
              if (!can_store || stores == 2) continue;
              for (int tries = 0; tries < 4 && live_bank[bank_of(a)] >= BANK_SAFE; tries++) a = pick_address(size);
              if (live_bank[bank_of(a)] >= BANK_SAFE) continue;
              op = new_store(a, size, pick_data());
              op.addr_at = c + 1 + rng.range(0, addr_delay_max);
              op.data_at = c + 1 + rng.range(0, data_delay_max);
              stores++;
              dispatch_op(op, c);
            end else begin
              lsq_op op;
              bit [1:0] size = pick_size();
              if (!can_load || loads >= max_loads || alloc_tag() < 0) continue;
              op = new_load(pick_address(size), size);
              op.req_at = c + rng.range(0, load_delay_max);
              loads++;
              dispatch_op(op, c);
            end
          end
        end
        GEN_WORKLOAD: begin
          if (can_store && can_load && loads + 3 <= max_loads && win.size() + 4 <= max_window &&
              live_bank[wl_store_bank] < BANK_SAFE) begin
            for (int k = 0; k < 3; k++) begin
              lsq_op op;
              bit [1:0] size = pick_size();
              bit [39:0] a;
              if (alloc_tag() < 0) break;
              // A quarter of the loads read a store whose address is in its bank and which is not
              // draining yet. The others keep index[8] at 0, away from every store, so that no
              // drain writes their filter entry and no store address meets their table row.
              if (rng.chance(25) && settled_store(wl_bank, c) != null) begin
                a = settled_store(wl_bank, c).addr;
                a[2:0] = 3'(rng.below(8));
              end else begin
                a = fresh_address();
                a[39:32] = 8'h11;
                a[15] = a[24];
              end
              a = address_in_bank(wl_bank, a);
              op = new_load(a, size);
              op.req_at = c;
              wl_bank = (wl_bank + 1) % 4;
              loads++;
              dispatch_op(op, c);
            end
            // Stores walk through the rows of their bank with index[8] at 1, so that no two
            // live stores share a filter entry and a table row comes back only every 64 stores.
            begin
              bit [39:0] a = fresh_address();
              lsq_op op;
              int n = wl_store_index[wl_store_bank]++;
              a[39:32] = 8'h22;
              a[24:16] = 9'h0;
              a[15:7] = {1'b1, 8'((n * 4 + n / 64) % 256)};
              a[2:0] = 0;
              a = address_in_bank(wl_store_bank, a);
              op = new_store(a, 2'd3, pick_data());
              op.addr_at = c + 1;
              op.data_at = c + 1;
              wl_store_bank = (wl_store_bank + 1) % 4;
              stores++;
              dispatch_op(op, c);
            end
          end
        end
        GEN_BURST: begin
          while (burst_pairs > 0 && can_store && stores < 2) begin
            bit [39:0] a = fresh_address();
            lsq_op op;
            a[39:32] = 8'h33;
            a[2:0] = 0;
            a = address_in_bank(burst_bank, a);
            op = new_store(a, 2'd3, pick_data());
            op.addr_at = c + 1;
            op.data_at = c + 1;
            burst_bank = (burst_bank + 1) % 4;
            stores++;
            if (stores == 2) burst_pairs--;
            dispatch_op(op, c);
          end
        end
        default: ;
      endcase
      in.disp_st_count = 2'(stores);
    endfunction

    function void send_load(lsq_op op, int p, int c, ref lsq_in_t in);
      in.ld_valid[p] = 1;
      in.ld_tag[p] = 7'(op.tag);
      in.ld_addr[p] = op.addr;
      in.ld_size[p] = op.size;
      in.ld_ssn[p] = op.ssn;
      op.state = L_FLIGHT;
      op.req_cycle = c;
      op.pipe = p;
      op.attempts++;
    endfunction

    function void decide_loads(int c, ref lsq_in_t in);
      bit [2:0] used = 0;
      bit [3:0] banks = 0;
      int count = 0;
      int limit = (gen_mode == GEN_RANDOM) ? rng.range(0, load_send_max) : load_send_max;

      // Directed requests at their exact cycle and pipe
      foreach (win[i]) begin
        lsq_op op = win[i];
        if (op.is_store || op.state != L_NEW || !op.req_exact) continue;
        if (op.req_at == c) begin
          if (used[op.req_pipe]) fail($sformatf("case %s: pipe %0d taken twice", op.name, op.req_pipe));
          used[op.req_pipe] = 1;
          banks[op.bank] = 1;
          count++;
          send_load(op, op.req_pipe, c, in);
        end else if (op.req_at < c) begin
          fail($sformatf("case %s: load request missed its cycle %0d", op.name, op.req_at));
          op.req_exact = 0;
        end
      end

      foreach (win[i]) begin
        lsq_op op = win[i];
        int p;
        if (count >= limit || used == 3'b111) break;
        if (op.is_store || op.state != L_NEW || op.req_exact || op.req_at > c) continue;
        if (gen_mode == GEN_WORKLOAD && banks[op.bank]) continue;
        if (gen_mode == GEN_RANDOM) begin
          p = rng.below(3);
          while (used[p]) p = (p + 1) % 3;
        end else begin
          p = 0;
          while (used[p]) p++;
        end
        used[p] = 1;
        banks[op.bank] = 1;
        count++;
        send_load(op, p, c, in);
      end
    endfunction

    function void decide_addresses(int c, lsq_out_t o, ref lsq_in_t in);
      int count = 0;
      lsq_op first = st_of[addr_next];

      // The workload sends addresses in pairs
      if (first != null) begin
        lsq_op second = st_of[addr_next + 16'd1];
        bit pair_ready = second != null;
        if (pair_ready) pair_ready = !second.squashed && second.disp_cycle >= 0 && second.disp_cycle < c && second.addr_at <= c;
        if (gen_mode == GEN_WORKLOAD && !pair_ready && first.disp_cycle >= c - 2) return;
      end

      while (count < 2 && o.sta_ready === 1'b1) begin
        lsq_op op = st_of[addr_next];
        if (op == null || op.squashed || op.disp_cycle < 0 || op.disp_cycle >= c) break;
        if (op.addr_at > c) break;
        if (op.addr_at < c && op.addr_exact) fail($sformatf("case %s: store address missed its cycle %0d", op.name, op.addr_at));
        in.sta_valid[count] = 1;
        in.sta_addr[count] = op.addr;
        in.sta_size[count] = op.size;
        in.sta_ssn[count] = op.ssn;
        op.addr_cycle = c;
        addr_next++;
        count++;
      end
      foreach (win[i]) begin
        if (win[i].is_store && win[i].addr_exact && win[i].addr_at == c && win[i].addr_cycle != c)
          fail($sformatf("case %s: store address not presented in cycle %0d", win[i].name, c));
      end
    endfunction

    function void decide_data(int c, ref lsq_in_t in);
      int pick = -1;
      int eligible [$];

      // Squashed stores kept for cycles f and f+1 leave once those are over
      for (int k = 0; k < data_pending.size(); k++) begin
        if (data_pending[k].squashed && c > flush_cycle + 1) begin
          data_pending.delete(k);
          k--;
        end
      end

      foreach (data_pending[k]) begin
        lsq_op op = data_pending[k];
        if (op.disp_cycle < 0 || op.disp_cycle >= c || op.data_at > c) continue;
        if (op.squashed && !(flush_leak && op.leak_data && c <= flush_cycle + 1)) continue;
        if (op.data_exact && op.data_at == c) begin
          if (pick >= 0 && data_pending[pick].data_exact) fail($sformatf("case %s: two store data in one cycle", op.name));
          pick = k;
        end
        eligible.push_back(k);
      end
      if (pick < 0 && eligible.size() > 0) begin
        if (gen_mode == GEN_RANDOM) begin
          pick = eligible[rng.below(eligible.size())];
        end else begin
          foreach (eligible[k]) if (!data_pending[eligible[k]].data_exact) begin
            pick = eligible[k];
            break;
          end
        end
      end
      foreach (data_pending[k]) begin
        if (data_pending[k].data_exact && data_pending[k].data_at < c)
          fail($sformatf("case %s: store data missed its cycle %0d", data_pending[k].name, data_pending[k].data_at));
      end
      if (pick < 0) return;
      begin
        lsq_op op = data_pending[pick];
        in.std_valid = 1;
        in.std_ssn = op.ssn;
        in.std_data = op.data;
        in.std_mask = op.mask;
        op.data_cycle = c;
        data_pending.delete(pick);
        cnt_std++;
      end
    endfunction

    function void decide_checks(int c, lsq_out_t o, ref lsq_in_t in);
      int credit = int'(o.chk_credit);
      int limit = (gen_mode == GEN_RANDOM) ? rng.range(0, check_send_max) : check_send_max;
      int count = 0;
      if (credit < limit) limit = credit;
      foreach (win[i]) begin
        lsq_op op = win[i];
        if (count >= limit) break;
        if (op.is_store || op.squashed) continue;
        if (op.state == L_NEW || op.state == L_FLIGHT || op.state == L_WAIT) break;
        if (op.state != L_DONE) continue;
        if (op.hold_check || op.check_at > c) break;
        in.chk_valid[count] = 1;
        in.chk_addr[count] = op.addr[39:3];
        in.chk_ssn[count] = op.ssn;
        in.chk_svw[count] = op.svw;
        in.chk_tag[count] = 7'(op.tag);
        op.state = L_CHECK;
        op.chk_cycle = c;
        chk_out.push_back(op);
        count++;
      end
    endfunction

    function void decide_retire(int c, ref lsq_in_t in);
      int count = 0;
      while (win.size() > 0) begin
        lsq_op op = win[0];
        if (!op.is_store) begin
          if (op.state != L_COMMIT) break;
          free_tag(op, 0);
          void'(win.pop_front());
          last_progress = c;
          continue;
        end
        if (count == 2) break;
        if (op.addr_cycle < 0 || op.addr_cycle >= c || op.data_cycle < 0 || op.data_cycle >= c) break;
        if (op.hold_retire || op.retire_at > c) break;
        if (gen_mode == GEN_RANDOM && !rng.chance(retire_pct)) break;
        op.retire_cycle = c;
        void'(win.pop_front());
        count++;
        last_progress = c;
      end
      in.cmt_st_count = 2'(count);
    endfunction

  endclass

endpackage
