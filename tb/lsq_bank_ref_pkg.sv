// Cycle model of one lsq_bank, as seen at its ports
package lsq_bank_ref_pkg;

  localparam int ENTRIES = 32;
  localparam int TABLE_SIZE = 512;

  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_FWDCAND = 2'd1;
  localparam logic [1:0] KIND_RETRY   = 2'd3;

  typedef struct {
    logic        rst_n;
    logic        clr_valid;
    logic [6:0]  clr_row;
    logic        flush_valid;
    logic [15:0] flush_ssn;
    logic        lk_valid [2];
    logic [36:0] lk_addr [2];
    logic [7:0]  lk_mask [2];
    logic [15:0] lk_ssn [2];
    logic        st_valid;
    logic [36:0] st_addr;
    logic [7:0]  st_mask;
    logic [15:0] st_ssn;
    logic        dr_valid;
    logic [15:0] dr_ssn;
    logic        ck_valid;
    logic [36:0] ck_addr;
    logic [15:0] ck_ssn;
    logic [15:0] ck_svw;
  } bank_inputs_t;

  // One allowed outcome of a lookup, for its slot or for its compare result
  typedef struct {
    bit          slot_valid;
    logic [5:0]  slot;
    logic [1:0]  kind;
    bit          ssn_known;
    logic [15:0] ssn;
  } lookup_outcome_t;

  // Expected outputs of one cycle; a cleared care bit means any value is right
  typedef struct {
    bit              in_reset;
    bit              slot_care [2];
    int              slot_count [2];
    lookup_outcome_t slot_option [2][2];
    bit              rsp_valid [2];
    int              rsp_count [2];
    lookup_outcome_t rsp_option [2][2];
    bit              st_room;
    bit              dr_rsp_valid;
    logic [36:0]     dr_rsp_addr;
    logic [7:0]      dr_rsp_mask;
    bit              ck_rsp_valid;
    bit              ck_rsp_rex;
  } bank_expect_t;

  typedef struct {
    bit          live;
    logic [36:0] addr;
    logic [7:0]  mask;
    logic [15:0] ssn;
  } store_record_t;

  typedef struct {
    bit          valid;
    logic [36:0] addr;
    logic [7:0]  mask;
    logic [15:0] ssn;
    int          pointer;
    bit          retry;
  } lookup_stage_t;

  function automatic logic [8:0] table_index(logic [36:0] addr);
    return addr[12:4] ^ addr[21:13];
  endfunction

  class bank_model;

    store_record_t   records[$];
    int              live_ids[$];
    int              table_pointer [TABLE_SIZE];
    logic [15:0]     filter [TABLE_SIZE];

    lookup_stage_t   stage3 [2];
    bit              stage4_valid [2];
    int              stage4_count [2];
    lookup_outcome_t stage4_option [2][2];

    bit              drain_valid;
    int              drain_record;
    bit              check_valid;
    bit              check_rex;

    bank_expect_t    expect_now;

    // Event counts for the summary and for the directed test's own checks
    int count_kind [4];
    int count_bypass;
    int count_collision_retry;
    int count_slot_valid;
    int count_drains;
    int count_checks;
    int count_rex;
    int count_check_collision;
    int count_filter_hit;
    int count_entry_hit;
    int count_cancelled;
    int count_flushed_entries;
    int count_room_low;
    int count_ambiguous;

    function new();
      foreach (table_pointer[i]) table_pointer[i] = -1;
      foreach (filter[i]) filter[i] = '0;
      reset_state();
      expect_now = reset_expect();
    endfunction

    function void reset_state();
      foreach (live_ids[k]) records[live_ids[k]].live = 1'b0;
      live_ids.delete();
      for (int l = 0; l < 2; l++) begin
        stage3[l].valid = 1'b0;
        stage4_valid[l] = 1'b0;
      end
      drain_valid = 1'b0;
      check_valid = 1'b0;
    endfunction

    function bank_expect_t reset_expect();
      bank_expect_t e;
      lookup_outcome_t zero = '{slot_valid: 1'b0, slot: '0, kind: KIND_NONE, ssn_known: 1'b1, ssn: '0};
      e.in_reset = 1'b1;
      for (int l = 0; l < 2; l++) begin
        e.slot_care[l] = 1'b1;
        e.slot_count[l] = 1;
        e.slot_option[l][0] = zero;
        e.rsp_valid[l] = 1'b0;
        e.rsp_count[l] = 1;
        e.rsp_option[l][0] = zero;
      end
      e.st_room = 1'b0;
      e.dr_rsp_valid = 1'b0;
      e.dr_rsp_addr = '0;
      e.dr_rsp_mask = '0;
      e.ck_rsp_valid = 1'b0;
      e.ck_rsp_rex = 1'b0;
      return e;
    endfunction

    function int live_count();
      return live_ids.size();
    endfunction

    function int find_live(logic [15:0] ssn);
      foreach (live_ids[k]) if (records[live_ids[k]].ssn == ssn) return live_ids[k];
      return -1;
    endfunction

    function void release_record(int id);
      records[id].live = 1'b0;
      foreach (live_ids[k]) begin
        if (live_ids[k] == id) begin
          live_ids.delete(k);
          return;
        end
      end
    endfunction

    function bit is_draining(logic [15:0] ssn);
      return drain_valid && records[drain_record].ssn == ssn;
    endfunction

    function lookup_outcome_t compare(int id, logic [36:0] addr, logic [7:0] mask, logic [15:0] ssn);
      lookup_outcome_t o = '{slot_valid: 1'b0, slot: 'x, kind: KIND_NONE, ssn_known: 1'b0, ssn: 'x};
      logic [7:0] common;
      if (id < 0) return o;
      o.slot_valid = 1'b1;
      o.slot = records[id].ssn[5:0];
      o.ssn_known = 1'b1;
      o.ssn = records[id].ssn;
      common = records[id].mask & mask;
      if (records[id].addr == addr && records[id].ssn <= ssn && common != 8'h00)
        o.kind = (common == mask) ? KIND_FWDCAND : KIND_RETRY;
      return o;
    endfunction

    // Stage 3 of one lane: the pointer test against the entries of this cycle
    function void lookup_stage3(int lane, bit cancel, ref bank_expect_t next);
      lookup_stage_t s = stage3[lane];
      int pointed;
      logic [10:0] pointer_ssn;

      next.slot_care[lane] = s.valid && !cancel && !s.retry;
      stage4_valid[lane] = s.valid && !cancel;
      stage4_count[lane] = 1;
      if (!s.valid) return;
      if (cancel) count_cancelled++;

      if (s.retry) begin
        stage4_option[lane][0] = '{slot_valid: 1'b0, slot: 'x, kind: KIND_RETRY, ssn_known: 1'b0, ssn: 'x};
        if (!cancel) count_collision_retry++;
        return;
      end

      pointed = (s.pointer >= 0 && records[s.pointer].live) ? s.pointer : -1;
      stage4_option[lane][0] = compare(pointed, s.addr, s.mask, s.ssn);

      // A stale pointer still passes the entry test when a live store shares its low SSN bits
      if (pointed < 0) begin
        pointer_ssn = (s.pointer >= 0) ? records[s.pointer].ssn[10:0] : 11'd0;
        foreach (live_ids[k]) begin
          if (records[live_ids[k]].ssn[10:0] == pointer_ssn && stage4_count[lane] < 2) begin
            stage4_option[lane][stage4_count[lane]] = compare(live_ids[k], s.addr, s.mask, s.ssn);
            stage4_count[lane]++;
          end
        end
        if (stage4_count[lane] > 1 && !cancel) count_ambiguous++;
      end

      next.slot_count[lane] = stage4_count[lane];
      next.slot_option[lane] = stage4_option[lane];
      if (!cancel && stage4_option[lane][0].slot_valid) count_slot_valid++;
    endfunction

    // Advance over one rising edge, given the inputs of the cycle that it ends
    function void clock(bank_inputs_t in);
      bank_expect_t next;
      lookup_stage_t new_stage3 [2];
      bit flush;
      int drain_found;
      bit check_next_valid;
      bit check_next_rex;

      if (in.rst_n !== 1'b1) begin
        reset_state();
        expect_now = reset_expect();
        return;
      end

      next = expect_now;
      next.in_reset = 1'b0;
      flush = (in.flush_valid === 1'b1);

      // Lookup stage 4 to the outputs
      for (int l = 0; l < 2; l++) begin
        next.rsp_valid[l] = stage4_valid[l] && !flush;
        next.rsp_count[l] = stage4_count[l];
        next.rsp_option[l] = stage4_option[l];
        if (stage4_valid[l] && flush) count_cancelled++;
        if (next.rsp_valid[l] && stage4_count[l] == 1) count_kind[stage4_option[l][0].kind]++;
      end

      // Lookup stage 3 to stage 4
      for (int l = 0; l < 2; l++) lookup_stage3(l, flush, next);

      // Lookup stage 2: table read, or the store written at the same edge
      for (int l = 0; l < 2; l++) begin
        logic [8:0] index = table_index(in.lk_addr[l]);
        logic [8:0] store_index = table_index(in.st_addr);
        new_stage3[l] = '{valid: in.lk_valid[l] && !flush, addr: in.lk_addr[l], mask: in.lk_mask[l],
                          ssn: in.lk_ssn[l], pointer: -1, retry: 1'b0};
        if (in.lk_valid[l] && flush) count_cancelled++;
        if (in.lk_valid[l]) begin
          if (in.st_valid && store_index[8:2] == index[8:2]) begin
            if (store_index == index && in.st_ssn <= in.lk_ssn[l]) begin
              new_stage3[l].pointer = records.size();
              if (!flush) count_bypass++;
            end else begin
              new_stage3[l].retry = 1'b1;
            end
          end else begin
            new_stage3[l].pointer = table_pointer[index];
          end
        end
      end

      // Drain D1
      next.dr_rsp_valid = 1'b0;
      drain_found = -1;
      if (in.dr_valid) begin
        drain_found = find_live(in.dr_ssn);
        next.dr_rsp_valid = 1'b1;
        next.dr_rsp_addr = (drain_found >= 0) ? records[drain_found].addr : 'x;
        next.dr_rsp_mask = (drain_found >= 0) ? records[drain_found].mask : 'x;
      end

      // Check C2 to the outputs, C1 to C2
      next.ck_rsp_valid = check_valid && !flush;
      next.ck_rsp_rex = check_rex;
      if (check_valid && flush) count_cancelled++;
      check_next_valid = in.ck_valid && !flush;
      check_next_rex = 1'b0;
      if (in.ck_valid) begin
        logic [8:0] index = table_index(in.ck_addr);
        logic [15:0] filter_value = filter[index];
        bit entry_hit = 1'b0;
        bit row_drain = 1'b0;
        foreach (live_ids[k]) begin
          store_record_t r = records[live_ids[k]];
          if (r.addr == in.ck_addr && in.ck_svw < r.ssn && r.ssn <= in.ck_ssn) entry_hit = 1'b1;
        end

        // A drain to another index of the row leaves the check's filter entry alone and is only counted
        if (drain_valid) begin
          logic [8:0] drain_index = table_index(records[drain_record].addr);
          if (drain_index == index) filter_value = records[drain_record].ssn;
          else if (drain_index[8:2] == index[8:2]) row_drain = 1'b1;
        end
        check_next_rex = entry_hit || (filter_value > in.ck_svw);
        if (check_next_valid) begin
          count_checks++;
          if (check_next_rex) count_rex++;
          if (row_drain) count_check_collision++;
          if (entry_hit) count_entry_hit++;
          if (filter_value > in.ck_svw) count_filter_hit++;
        end
      end

      // State at the edge: clear, drain D2, store write, flush
      if (in.clr_valid) begin
        for (int k = 0; k < 4; k++) begin
          table_pointer[{in.clr_row, 2'(k)}] = -1;
          filter[{in.clr_row, 2'(k)}] = '0;
        end
      end
      if (drain_valid) begin
        filter[table_index(records[drain_record].addr)] = records[drain_record].ssn;
        release_record(drain_record);
        count_drains++;
      end
      if (in.st_valid) begin
        bit kept = !(flush && in.st_ssn > in.flush_ssn);
        if (kept) begin
          table_pointer[table_index(in.st_addr)] = records.size();
          live_ids.push_back(records.size());
        end
        records.push_back('{live: kept, addr: in.st_addr, mask: in.st_mask, ssn: in.st_ssn});
      end
      if (flush) begin
        for (int k = live_ids.size() - 1; k >= 0; k--) begin
          if (records[live_ids[k]].ssn > in.flush_ssn) begin
            records[live_ids[k]].live = 1'b0;
            live_ids.delete(k);
            count_flushed_entries++;
          end
        end
      end

      drain_valid = (drain_found >= 0);
      drain_record = drain_found;
      check_valid = check_next_valid;
      check_rex = check_next_rex;
      stage3 = new_stage3;
      next.st_room = (ENTRIES - live_count()) >= 3;
      if (!next.st_room) count_room_low++;
      expect_now = next;
    endfunction

  endclass

endpackage
