-- Lavatera-LSQ pipeline model, one bank and one rule per clock cycle

const
  STORES: 2;
  LOADS: 2;
  SLOTS: 4;
  ENTRIES: 3;
  ROOM_MIN: 3;
  CHECK_QUEUE: 2;
  REPLAY_QUEUE: 1;
  DRAIN_BUFFER: 2;
  SSN_TOP: 7;

  -- age bounds in cycles, and the saturation value above them
  REPLAY_BOUND: 3;
  CHECK_BOUND: 4;
  STORE_BOUND: 8;
  AGE_TOP: 9;

type
  ssn_t: 0..SSN_TOP;
  store_id: 1..STORES;
  load_id: 0..LOADS-1;
  slot_t: 0..SLOTS-1;
  entry_id: 0..ENTRIES-1;
  replay_id: 0..REPLAY_QUEUE-1;
  -- address A0 sits in lane 0 of the table row, A1 in lane 0 or lane 1
  addr_t: 0..1;
  lane_t: 0..1;
  half_t: 0..1;
  mask_t: 1..3;
  stage_t: 0..7;
  age_t: 0..AGE_TOP;
  kind_t: enum { NONE, FWD, WAIT, RETRY, FWDCAND };
  load_state: enum { L_READY, L_PIPE, L_WAIT, L_DONE, L_CHK, L_ANS, L_GONE };
  value_t: array [half_t] of ssn_t;

  store_rec: record
    live: boolean;
    addr: addr_t;
    mask: mask_t;
    addr_sent: boolean;
    data_sent: boolean;
    retired: boolean;
    age: age_t;
  end;

  load_rec: record
    state: load_state;
    ssn: ssn_t;
    addr: addr_t;
    mask: mask_t;
    value: value_t;
    svw: ssn_t;
    rex: boolean;
    age: age_t;
    cache: value_t;
    -- pipeline registers, valid while state = L_PIPE
    stage: stage_t;
    stamp: ssn_t;
    retry: boolean;
    pointer_valid: boolean;
    pointer_entry: entry_id;
    pointer_ssn: ssn_t;
    cand_valid: boolean;
    cand_ssn: ssn_t;
    cand_addr: addr_t;
    cand_mask: mask_t;
    kind: kind_t;
    sdq_data: ssn_t;
    sdq_x: boolean;
    captured: boolean;
    captured_data: ssn_t;
  end;

  slot_rec: record
    owner: ssn_t;
    data_valid: boolean;
    addr_present: boolean;
    data: ssn_t;
    mask: mask_t;
  end;

  entry_rec: record
    valid: boolean;
    ssn: ssn_t;
    addr: addr_t;
    mask: mask_t;
  end;

  pointer_rec: record
    entry: entry_id;
    ssn: ssn_t;
  end;

  store_write_rec: record
    valid: boolean;
    ssn: ssn_t;
    addr: addr_t;
    mask: mask_t;
  end;

  data_write_rec: record
    valid: boolean;
    ssn: ssn_t;
    mask: mask_t;
  end;

  drain_rec: record
    valid: boolean;
    ssn: ssn_t;
    addr: addr_t;
    mask: mask_t;
    data: ssn_t;
  end;

  check_rec: record
    valid: boolean;
    load: load_id;
    issued: boolean;
    answered: boolean;
    rex: boolean;
    age: age_t;
  end;

  bank_check_rec: record
    valid: boolean;
    load: load_id;
    hit: boolean;
    filter: ssn_t;
  end;

  replay_rec: record
    valid: boolean;
    load: load_id;
    ssn: ssn_t;
    ready: boolean;
    data: ssn_t;
  end;

var
  lane1: lane_t;
  st: array [store_id] of store_rec;
  ld: array [load_id] of load_rec;
  flushed: boolean;

  -- top
  ret_ssn: ssn_t;
  cmt_ssn: ssn_t;
  last_ssn: ssn_t;
  slot: array [slot_t] of slot_rec;
  sta_queue: array [0..STORES-1] of ssn_t;
  sta_count: 0..STORES;
  std_reg: data_write_rec;
  sdq_write: data_write_rec;
  sdq_sram: array [slot_t] of ssn_t;
  data_valid_set: data_write_rec;
  drain_launched: ssn_t;
  drain_d1: drain_rec;
  drain_d2: drain_rec;
  drain_buf: array [0..DRAIN_BUFFER-1] of drain_rec;
  check_queue: array [0..CHECK_QUEUE-1] of check_rec;
  chk_credit: 0..CHECK_QUEUE;
  replay: array [replay_id] of replay_rec;
  rpl_out: replay_rec;
  flush_reg_valid: boolean;
  flush_reg_ssn: ssn_t;

  -- bank
  entry: array [entry_id] of entry_rec;
  table: array [lane_t] of pointer_rec;
  filter: array [lane_t] of ssn_t;
  st_in: store_write_rec;
  st_room: boolean;
  address_pointer: ssn_t;
  check_c1: bank_check_rec;
  check_c2: bank_check_rec;

  mem: array [addr_t] of value_t;

-- common functions

function has(m: mask_t; h: half_t): boolean;
begin
  return m = 3 | (m = 1 & h = 0) | (m = 2 & h = 1);
end;

function covers(big: mask_t; small: mask_t): boolean;
begin
  return big = 3 | big = small;
end;

function overlaps(a: mask_t; b: mask_t): boolean;
begin
  return a = 3 | b = 3 | a = b;
end;

function lane(a: addr_t): lane_t;
begin
  if a = 0 then return 0; else return lane1; endif;
end;

function golden(l: load_id; h: half_t): ssn_t;
var v: ssn_t;
begin
  v := mem[ld[l].addr][h];
  for s: store_id do
    if st[s].live & s <= ld[l].ssn & st[s].addr = ld[l].addr & has(st[s].mask, h) then
      v := s;
    endif;
  endfor;
  return v;
end;

function value_right(l: load_id): boolean;
begin
  for h: half_t do
    if has(ld[l].mask, h) & ld[l].value[h] != golden(l, h) then return false; endif;
  endfor;
  return true;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_id do
    if !entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function drain_pending(): 0..4;
var n: 0..4;
begin
  n := 0;
  if drain_d1.valid then n := n + 1; endif;
  if drain_d2.valid then n := n + 1; endif;
  for k: 0..DRAIN_BUFFER-1 do
    if drain_buf[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function checks_queued(): 0..CHECK_QUEUE;
var n: 0..CHECK_QUEUE;
begin
  n := 0;
  for k: 0..CHECK_QUEUE-1 do
    if check_queue[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function load_older_live(s: store_id): boolean;
begin
  return exists l: load_id do ld[l].state != L_GONE & ld[l].ssn < s endexists;
end;

function next_check(): 0..LOADS;
begin
  for l: load_id do
    if ld[l].state = L_DONE then return l; endif;
    if ld[l].state != L_CHK & ld[l].state != L_ANS & ld[l].state != L_GONE then return LOADS; endif;
  endfor;
  return LOADS;
end;

function done(): boolean;
begin
  return (forall l: load_id do ld[l].state = L_GONE endforall)
       & (forall s: store_id do !st[s].live endforall);
end;

function in_drain_buffer(s: store_id): boolean;
begin
  for k: 0..DRAIN_BUFFER-1 do
    if drain_buf[k].valid then
      if drain_buf[k].ssn = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function check_ready(k: 0..CHECK_QUEUE-1): boolean;
var n: ssn_t;
begin
  n := ld[check_queue[k].load].ssn;
  return check_queue[k].issued | n = 0 | address_pointer >= n;
end;

procedure count_age(var age: age_t; owed: boolean);
begin
  if !owed then
    undefine age;
  elsif isundefined(age) then
    age := 0;
  elsif age < AGE_TOP then
    age := age + 1;
  endif;
end;

-- An age counts the cycles in which its item waits on the unit alone: everything
-- the item needs from the core has been taken, and the data cache is not holding
-- it up. Outside those cycles the age is undefined.
procedure count_ages();
begin
  for k: load_id do
    if ld[k].state = L_WAIT then
      count_age(ld[k].age, !st[ld[k].svw].live | st[ld[k].svw].data_sent);
    else
      undefine ld[k].age;
    endif;
  endfor;

  for k: 0..CHECK_QUEUE-1 do
    if check_queue[k].valid then
      count_age(check_queue[k].age, check_ready(k));
    endif;
  endfor;

  -- The drain buffer holds both stores, so drn_ready never holds up a store
  -- before it reaches the buffer.
  for s: store_id do
    if st[s].live then
      count_age(st[s].age, st[s].retired & !in_drain_buffer(s));
    endif;
  endfor;
end;

procedure clear_pipe(l: load_id);
begin
  undefine ld[l].stage;
  undefine ld[l].stamp;
  undefine ld[l].retry;
  undefine ld[l].pointer_valid;
  undefine ld[l].pointer_entry;
  undefine ld[l].pointer_ssn;
  undefine ld[l].cand_valid;
  undefine ld[l].cand_ssn;
  undefine ld[l].cand_addr;
  undefine ld[l].cand_mask;
  undefine ld[l].kind;
  undefine ld[l].sdq_data;
  undefine ld[l].sdq_x;
  undefine ld[l].captured;
  undefine ld[l].captured_data;
  undefine ld[l].cache;
end;

procedure free_slot(i: slot_t);
begin
  undefine slot[i];
  slot[i].owner := 0;
  slot[i].data_valid := false;
  slot[i].addr_present := false;
end;

procedure free_entry(e: entry_id);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

-- One program per start state: S1, L0, S2, L1 in program order, with S1 and L0 at A0

ruleset l1: lane_t; a2: addr_t; m1: mask_t; la1: addr_t do
  startstate "program"
  begin
    lane1 := l1;
    for s: store_id do
      st[s].live := true;
      st[s].addr_sent := false;
      st[s].data_sent := false;
      st[s].retired := false;
    endfor;
    st[1].addr := 0;
    st[1].mask := m1;
    st[2].addr := a2;
    st[2].mask := 3;
    for l: load_id do
      undefine ld[l];
      ld[l].state := L_READY;
    endfor;
    ld[0].ssn := 1;
    ld[0].addr := 0;
    ld[0].mask := 3;
    ld[1].ssn := 2;
    ld[1].addr := la1;
    ld[1].mask := 1;
    flushed := false;

    ret_ssn := 0;
    cmt_ssn := 0;
    last_ssn := STORES;
    for i: slot_t do free_slot(i); endfor;
    for s: store_id do slot[s % SLOTS].owner := s; endfor;
    undefine sta_queue;
    sta_count := 0;
    undefine std_reg; std_reg.valid := false;
    undefine sdq_write; sdq_write.valid := false;
    undefine sdq_sram;
    undefine data_valid_set; data_valid_set.valid := false;
    drain_launched := 0;
    undefine drain_d1; drain_d1.valid := false;
    undefine drain_d2; drain_d2.valid := false;
    for k: 0..DRAIN_BUFFER-1 do undefine drain_buf[k]; drain_buf[k].valid := false; endfor;
    for k: 0..CHECK_QUEUE-1 do undefine check_queue[k]; check_queue[k].valid := false; endfor;
    chk_credit := CHECK_QUEUE;
    for r: replay_id do undefine replay[r]; replay[r].valid := false; endfor;
    undefine rpl_out; rpl_out.valid := false;
    flush_reg_valid := false;
    undefine flush_reg_ssn;

    for e: entry_id do free_entry(e); endfor;
    for k: lane_t do
      undefine table[k].entry;
      table[k].ssn := 0;
      filter[k] := 0;
    endfor;
    undefine st_in; st_in.valid := false;
    st_room := true;
    address_pointer := 0;
    undefine check_c1; check_c1.valid := false;
    undefine check_c2; check_c2.valid := false;
    for a: addr_t do for h: half_t do mem[a][h] := 0; endfor; endfor;
  end;
endruleset;

-- programs outside the chosen set are dropped
assume "program shape"
  (ld[0].state = L_GONE | ld[1].state = L_GONE | ld[0].ssn <= ld[1].ssn)
  & forall s: store_id do st[s].live -> st[s].mask != 2 endforall;

-- One clock cycle. The parameters are what the core presents in this cycle.

ruleset req: 0..LOADS; sta: boolean; std: 0..STORES; ret: boolean; chk: boolean;
        drain: 0..2; fl: 0..STORES do
  rule "cycle"
    (drain = 0 | ((drain = 1 | req < LOADS) & drain_buf[0].valid))
    & (fl = STORES | (!flushed & fl >= ret_ssn & (!ret | fl > ret_ssn) & fl < last_ssn))
    & (std = 0 | (st[std].live & !st[std].data_sent & !(flush_reg_valid & std > flush_reg_ssn)))
    & (req = LOADS | (ld[req].state = L_READY & !(flush_reg_valid & ld[req].ssn > flush_reg_ssn)))
    & (!ret | (ret_ssn < STORES & st[ret_ssn + 1].live & st[ret_ssn + 1].addr_sent
               & st[ret_ssn + 1].data_sent & !(flush_reg_valid & ret_ssn + 1 > flush_reg_ssn)
               & !load_older_live(ret_ssn + 1)))
    & (!sta | (sta_count < STORES & exists s: store_id do st[s].live & !st[s].addr_sent
               & !(flush_reg_valid & s > flush_reg_ssn) endexists))
    & (!chk | (chk_credit > 0 & next_check() < LOADS
               & !(flush_reg_valid & ld[next_check()].ssn > flush_reg_ssn)))
    & !done()
  ==>
  var
    flush_now: boolean; fssn: ssn_t;
    wr: store_write_rec; drain_done: drain_rec; check_out: bank_check_rec;
    sdq_bus: data_write_rec; dv_bus: data_write_rec;
    e: entry_id; found: boolean; hits: 0..ENTRIES; i: slot_t; l: load_id; s: ssn_t;
    old_cmt: ssn_t; rpl_next: replay_rec; free_rpl: 0..REPLAY_QUEUE; kind: kind_t;
    ptr_entry: entry_id; ptr_ssn: ssn_t; hit: boolean;
    old_mem: array [addr_t] of value_t; alloc: entry_id; room_next: boolean;
  begin
    old_cmt := cmt_ssn;
    old_mem := mem;
    room_next := free_entries() >= ROOM_MIN;
    found := false;
    for k: entry_id do
      if !found & !entry[k].valid then alloc := k; found := true; endif;
    endfor;
    flush_now := flush_reg_valid;
    if flush_now then fssn := flush_reg_ssn; endif;

    -- outputs seen by the core in this cycle

    for k: load_id do
      if ld[k].state = L_PIPE then
        if ld[k].stage = 7 then
          switch ld[k].kind
          case NONE:
            ld[k].value := ld[k].cache;
            ld[k].svw := ld[k].stamp;
            ld[k].state := L_DONE;
          case FWD:
            if ld[k].sdq_x then error "forward of unknown data"; endif;
            if ld[k].sdq_data != ld[k].cand_ssn then error "forward of another store's data"; endif;
            for h: half_t do
              if has(ld[k].mask, h) then ld[k].value[h] := ld[k].sdq_data; endif;
            endfor;
            ld[k].svw := ld[k].cand_ssn;
            ld[k].state := L_DONE;
          case WAIT:
            ld[k].svw := ld[k].cand_ssn;
            ld[k].state := L_WAIT;
          case RETRY:
            ld[k].state := L_READY;
          else
            error "unexpected load result";
          endswitch;
          clear_pipe(k);
        endif;
      endif;
    endfor;

    if rpl_out.valid then
      l := rpl_out.load;
      if ld[l].state != L_WAIT then error "replay for a load that is not waiting"; endif;
      for h: half_t do
        if has(ld[l].mask, h) then ld[l].value[h] := rpl_out.data; endif;
      endfor;
      ld[l].state := L_DONE;
      undefine rpl_out;
      rpl_out.valid := false;
    endif;

    if check_queue[0].valid then
      if check_queue[0].answered then
        l := check_queue[0].load;
        if ld[l].state != L_CHK then error "check answer for a load with no check"; endif;
        ld[l].rex := check_queue[0].rex;
        ld[l].state := L_ANS;
        if check_queue[1].valid then
          check_queue[0] := check_queue[1];
        else
          undefine check_queue[0];
          check_queue[0].valid := false;
        endif;
        undefine check_queue[1];
        check_queue[1].valid := false;
      endif;
    endif;

    -- drain transfer commits the store at the end of this cycle

    if drain > 0 then
      s := drain_buf[0].ssn;
      if s != cmt_ssn + 1 then error "store committed out of SSN order"; endif;
      if !st[s].retired then error "drain of a store that is not retired"; endif;
      for h: half_t do
        if has(drain_buf[0].mask, h) then mem[drain_buf[0].addr][h] := drain_buf[0].data; endif;
      endfor;
      if drain_buf[1].valid then
        drain_buf[0] := drain_buf[1];
      else
        undefine drain_buf[0];
        drain_buf[0].valid := false;
      endif;
      undefine drain_buf[1];
      drain_buf[1].valid := false;
      cmt_ssn := s;
      free_slot(s % SLOTS);
      undefine st[s];
      st[s].live := false;
    endif;

    -- core commit and retire

    for k: load_id do
      if ld[k].state = L_ANS & (forall o: load_id do o < k -> ld[o].state = L_GONE endforall) then
        if !ld[k].rex then
          assert value_right(k) "load committed a wrong value with rex 0";
          undefine ld[k];
          ld[k].state := L_GONE;
        elsif old_cmt >= ld[k].ssn then
          for h: half_t do
            if has(ld[k].mask, h) then ld[k].value[h] := mem[ld[k].addr][h]; endif;
          endfor;
          assert value_right(k) "re-executed load read a wrong value";
          undefine ld[k];
          ld[k].state := L_GONE;
        endif;
      endif;
    endfor;

    if ret then
      st[ret_ssn + 1].retired := true;
    endif;

    -- store data path: register, SRAM write, data-valid one cycle later

    dv_bus := data_valid_set;
    sdq_bus := sdq_write;
    data_valid_set := sdq_write;
    sdq_write := std_reg;
    undefine std_reg;
    std_reg.valid := false;
    if std > 0 then
      std_reg.valid := true;
      std_reg.ssn := std;
      std_reg.mask := st[std].mask;
      st[std].data_sent := true;
    endif;

    -- replay output register takes the lowest ready entry

    found := false;
    for r: replay_id do
      if !found & replay[r].valid then
        if replay[r].ready then
          found := true;
          rpl_out := replay[r];
          undefine replay[r];
          replay[r].valid := false;
        endif;
      endif;
    endfor;

    -- load pipeline

    for k: load_id do
      if ld[k].state = L_PIPE then
        if ld[k].stage = 6 then
          if ld[k].kind = WAIT then
            found := false;
            for r: replay_id do
              if !found & !replay[r].valid then
                found := true;
                replay[r].valid := true;
                replay[r].load := k;
                replay[r].ssn := ld[k].cand_ssn;
                replay[r].ready := ld[k].captured;
                if ld[k].captured then replay[r].data := ld[k].captured_data; endif;
              endif;
            endfor;
            if !found then error "replay queue overflow"; endif;
          endif;
          ld[k].stage := 7;
        elsif ld[k].stage = 5 then
          kind := ld[k].kind;
          if ld[k].retry then
            kind := RETRY;
          elsif kind = FWDCAND then
            i := ld[k].cand_ssn % SLOTS;
            if ld[k].cand_ssn <= cmt_ssn then
              kind := NONE;
            elsif slot[i].data_valid then
              kind := FWD;
            else
              free_rpl := 0;
              for r: replay_id do
                if !replay[r].valid then free_rpl := free_rpl + 1; endif;
              endfor;
              for o: load_id do
                if o != k & ld[o].state = L_PIPE then
                  if ld[o].stage = 6 & ld[o].kind = WAIT & free_rpl > 0 then free_rpl := free_rpl - 1; endif;
                endif;
              endfor;
              if free_rpl > 0 then kind := WAIT; else kind := RETRY; endif;
            endif;
          endif;
          ld[k].kind := kind;
          ld[k].stage := 6;
        elsif ld[k].stage = 4 then
          kind := NONE;
          if ld[k].retry then
            kind := RETRY;
          elsif ld[k].cand_valid then
            if ld[k].cand_addr = ld[k].addr & ld[k].cand_ssn <= ld[k].ssn then
              if covers(ld[k].cand_mask, ld[k].mask) then
                kind := FWDCAND;
              elsif overlaps(ld[k].cand_mask, ld[k].mask) then
                kind := RETRY;
              endif;
            endif;
          endif;
          ld[k].kind := kind;
          if ld[k].cand_valid then
            i := ld[k].cand_ssn % SLOTS;
            ld[k].sdq_x := isundefined(sdq_sram[i]) | (sdq_bus.valid & sdq_bus.ssn % SLOTS = i);
            if !ld[k].sdq_x then ld[k].sdq_data := sdq_sram[i]; endif;
          endif;
          ld[k].stage := 5;
        elsif ld[k].stage = 3 then
          ld[k].cand_valid := false;
          if ld[k].pointer_valid then
            e := ld[k].pointer_entry;
            if entry[e].valid then
              if entry[e].ssn = ld[k].pointer_ssn then
                ld[k].cand_valid := true;
                ld[k].cand_ssn := entry[e].ssn;
                ld[k].cand_addr := entry[e].addr;
                ld[k].cand_mask := entry[e].mask;
              endif;
            endif;
          endif;
          undefine ld[k].pointer_valid;
          undefine ld[k].pointer_entry;
          undefine ld[k].pointer_ssn;
          ld[k].stage := 4;
        elsif ld[k].stage = 2 then
          -- A same-row write on this edge makes the SRAM read unknown.
          ptr_ssn := table[lane(ld[k].addr)].ssn;
          if ptr_ssn != 0 then ptr_entry := table[lane(ld[k].addr)].entry; endif;
          if st_in.valid & !(flush_now & st_in.ssn > fssn) then
            if lane(st_in.addr) = lane(ld[k].addr) & st_in.ssn <= ld[k].ssn then
              ptr_ssn := st_in.ssn;
              ptr_entry := alloc;
            else
              ld[k].retry := true;
            endif;
          endif;
          ld[k].pointer_valid := ptr_ssn != 0;
          if ptr_ssn != 0 then
            ld[k].pointer_entry := ptr_entry;
            ld[k].pointer_ssn := ptr_ssn;
          endif;
          ld[k].stage := 3;
        elsif ld[k].stage = 1 then
          ld[k].retry := false;
          ld[k].stage := 2;
        endif;

        -- replay capture watches the data-queue write bus from stage 4 on
        if ld[k].stage >= 5 & ld[k].stage <= 6 & ld[k].kind != RETRY & ld[k].kind != NONE then
          if sdq_bus.valid & !ld[k].captured then
            if sdq_bus.ssn = ld[k].cand_ssn then
              ld[k].captured := true;
              ld[k].captured_data := sdq_bus.ssn;
            endif;
          endif;
        endif;
      endif;
    endfor;

    -- replay queue capture

    for r: replay_id do
      if replay[r].valid & !replay[r].ready & sdq_bus.valid then
        if sdq_bus.ssn = replay[r].ssn then
          replay[r].ready := true;
          replay[r].data := sdq_bus.ssn;
        endif;
      endif;
    endfor;

    -- data-queue SRAM write and data-valid

    if sdq_bus.valid then
      if !(flush_now & sdq_bus.ssn > fssn) then
        i := sdq_bus.ssn % SLOTS;
        if slot[i].owner != sdq_bus.ssn then error "store data for a slot it does not own"; endif;
        sdq_sram[i] := sdq_bus.ssn;
      endif;
    endif;
    if dv_bus.valid then
      if !(flush_now & dv_bus.ssn > fssn) then
        i := dv_bus.ssn % SLOTS;
        if slot[i].owner != dv_bus.ssn then error "data-valid for a slot it does not own"; endif;
        if slot[i].data_valid then error "second store data for one slot"; endif;
        slot[i].data_valid := true;
        slot[i].data := dv_bus.ssn;
        slot[i].mask := dv_bus.mask;
      endif;
    endif;

    -- drain launch, D1 and D2

    drain_done := drain_d2;
    if drain_d2.valid then
      found := false;
      for k: 0..DRAIN_BUFFER-1 do
        if !found & !drain_buf[k].valid then drain_buf[k] := drain_d2; found := true; endif;
      endfor;
      if !found then error "drain buffer overflow"; endif;
    endif;
    drain_d2 := drain_d1;
    if drain_d1.valid then
      hits := 0;
      for k: entry_id do
        if entry[k].valid then
          if entry[k].ssn = drain_d1.ssn then hits := hits + 1; drain_d2.addr := entry[k].addr; endif;
        endif;
      endfor;
      if hits != 1 then error "drain found no single entry"; endif;
    endif;
    undefine drain_d1;
    drain_d1.valid := false;
    s := drain_launched + 1;
    if drain_launched < ret_ssn & s <= STORES then
      i := s % SLOTS;
      if slot[i].owner = s & slot[i].data_valid & slot[i].addr_present
         & drain_pending() < DRAIN_BUFFER then
        drain_d1.valid := true;
        drain_d1.ssn := s;
        drain_d1.mask := slot[i].mask;
        drain_d1.data := sdq_sram[i];
        drain_launched := s;
      endif;
    endif;

    -- check C1 and C2

    check_out := check_c2;
    check_c2 := check_c1;
    if check_c1.valid then
      l := check_c1.load;
      hit := false;
      for k: entry_id do
        if entry[k].valid then
          if entry[k].addr = ld[l].addr & ld[l].svw < entry[k].ssn & entry[k].ssn <= ld[l].ssn then
            hit := true;
          endif;
        endif;
      endfor;
      check_c2.hit := hit;
      check_c2.filter := filter[lane(ld[l].addr)];
      if drain_done.valid then
        if lane(drain_done.addr) = lane(ld[l].addr) then
          check_c2.filter := drain_done.ssn;
        endif;
      endif;
    endif;
    undefine check_c1;
    check_c1.valid := false;
    if check_out.valid then
      for k: 0..CHECK_QUEUE-1 do
        if check_queue[k].valid then
          if check_queue[k].issued & !check_queue[k].answered & check_queue[k].load = check_out.load then
            check_queue[k].answered := true;
            check_queue[k].rex := check_out.hit | check_out.filter > ld[check_out.load].svw;
          endif;
        endif;
      endfor;
    endif;
    found := false;
    for k: 0..CHECK_QUEUE-1 do
      if !found & check_queue[k].valid then
        if !check_queue[k].issued then
          found := true;
          l := check_queue[k].load;
          if ld[l].ssn = 0 | address_pointer >= ld[l].ssn then
            check_queue[k].issued := true;
            check_c1.valid := true;
            check_c1.load := l;
          endif;
        endif;
      endif;
    endfor;

    -- filter write and entry release of D2

    if drain_done.valid then
      filter[lane(drain_done.addr)] := drain_done.ssn;
      hits := 0;
      for k: entry_id do
        if entry[k].valid then
          if entry[k].ssn = drain_done.ssn then free_entry(k); hits := hits + 1; endif;
        endif;
      endfor;
      if hits != 1 then error "drain released no single entry"; endif;
    endif;

    -- store address write and queue

    wr := st_in;
    undefine st_in;
    st_in.valid := false;
    if wr.valid & !(flush_now & wr.ssn > fssn) then
      if isundefined(alloc) then error "store address written into a full bank"; endif;
      e := alloc;
      i := wr.ssn % SLOTS;
      if slot[i].owner != wr.ssn then error "store address for a slot it does not own"; endif;
      if wr.ssn <= address_pointer then error "store address out of SSN order"; endif;
      entry[e].valid := true;
      entry[e].ssn := wr.ssn;
      entry[e].addr := wr.addr;
      entry[e].mask := wr.mask;
      table[lane(wr.addr)].entry := e;
      table[lane(wr.addr)].ssn := wr.ssn;
      slot[i].addr_present := true;
      address_pointer := wr.ssn;
    endif;
    if sta_count > 0 & st_room then
      st_in.valid := true;
      st_in.ssn := sta_queue[0];
      st_in.addr := st[sta_queue[0]].addr;
      st_in.mask := st[sta_queue[0]].mask;
      sta_count := sta_count - 1;
      if sta_count > 0 then sta_queue[0] := sta_queue[1]; endif;
      undefine sta_queue[sta_count];
    endif;
    if sta then
      found := false;
      for s2: store_id do
        if !found & st[s2].live & !st[s2].addr_sent then
          found := true;
          sta_queue[sta_count] := s2;
          sta_count := sta_count + 1;
          st[s2].addr_sent := true;
        endif;
      endfor;
    endif;

    st_room := room_next;

    -- retire register

    if ret then ret_ssn := ret_ssn + 1; endif;

    -- load request with stamp and cache read

    if req < LOADS then
      ld[req].state := L_PIPE;
      ld[req].stage := 1;
      ld[req].stamp := old_cmt;
      ld[req].captured := false;
      for h: half_t do
        if has(ld[req].mask, h) then
          if drain = 2 then
            ld[req].cache[h] := mem[ld[req].addr][h];
          else
            ld[req].cache[h] := old_mem[ld[req].addr][h];
          endif;
        endif;
      endfor;
    endif;

    -- check request

    if chk then
      l := next_check();
      ld[l].state := L_CHK;
      found := false;
      for k: 0..CHECK_QUEUE-1 do
        if !found & !check_queue[k].valid then
          found := true;
          check_queue[k].valid := true;
          check_queue[k].load := l;
          check_queue[k].issued := false;
          check_queue[k].answered := false;
        endif;
      endfor;
      if !found then error "check beyond the credit"; endif;
    endif;
    chk_credit := CHECK_QUEUE - checks_queued();

    -- flush register and f+1 edge

    if flush_now then
      for r: replay_id do undefine replay[r]; replay[r].valid := false; endfor;
      if rpl_out.valid then undefine rpl_out; rpl_out.valid := false; endif;
      for k: 0..CHECK_QUEUE-1 do
        if check_queue[k].valid then
          if !(chk & check_queue[k].load = l & !check_queue[k].issued) then
            ld[check_queue[k].load].state := L_DONE;
            undefine check_queue[k];
            check_queue[k].valid := false;
          endif;
        endif;
      endfor;
      if check_c1.valid then undefine check_c1; check_c1.valid := false; endif;
      if check_c2.valid then undefine check_c2; check_c2.valid := false; endif;
      for k: load_id do
        if ld[k].state = L_PIPE & !(req = k) then
          ld[k].state := L_READY;
          clear_pipe(k);
        elsif ld[k].state = L_WAIT then
          ld[k].state := L_READY;
          undefine ld[k].svw;
        endif;
        if ld[k].state != L_GONE & ld[k].ssn > fssn then
          undefine ld[k];
          ld[k].state := L_GONE;
        endif;
      endfor;
      for s2: store_id do
        if s2 > fssn & st[s2].live then
          if st[s2].retired then error "flush of a retired store"; endif;
          undefine st[s2];
          st[s2].live := false;
        endif;
      endfor;
      for k: slot_t do
        if slot[k].owner > fssn then free_slot(k); endif;
      endfor;
      for k: entry_id do
        if entry[k].valid then
          if entry[k].ssn > fssn then free_entry(k); endif;
        endif;
      endfor;
      -- The queue head that moves into the bank input on this edge is dropped too.
      if st_in.valid then
        if st_in.ssn > fssn then undefine st_in; st_in.valid := false; endif;
      endif;
      while sta_count > 0 & sta_queue[sta_count - 1] > fssn do
        undefine sta_queue[sta_count - 1];
        sta_count := sta_count - 1;
      endwhile;
      if std_reg.valid then
        if std_reg.ssn > fssn then undefine std_reg; std_reg.valid := false; endif;
      endif;
      if sdq_write.valid then
        if sdq_write.ssn > fssn then undefine sdq_write; sdq_write.valid := false; endif;
      endif;
      if data_valid_set.valid then
        if data_valid_set.ssn > fssn then undefine data_valid_set; data_valid_set.valid := false; endif;
      endif;
      if address_pointer > fssn then address_pointer := fssn; endif;
      last_ssn := fssn;
      chk_credit := CHECK_QUEUE - checks_queued();
    endif;

    flush_reg_valid := fl < STORES;
    if fl < STORES then
      flush_reg_ssn := fl;
      flushed := true;
    else
      undefine flush_reg_ssn;
    endif;

    count_ages();
  endrule;
endruleset;

rule "idle"
  done()
==>
begin
end;

-- properties

invariant "slot owned by one live store"
  forall i: slot_t do
    slot[i].owner != 0 -> (slot[i].owner <= STORES & slot[i].owner % SLOTS = i)
  endforall;

invariant "entry owned by one live store"
  forall e: entry_id do
    entry[e].valid ->
      (entry[e].ssn <= STORES & slot[entry[e].ssn % SLOTS].owner = entry[e].ssn
       & forall k: entry_id do (k != e & entry[k].valid) -> entry[k].ssn != entry[e].ssn endforall)
  endforall;

invariant "no younger store drains before an older load commits"
  forall l: load_id do
    ld[l].state != L_GONE -> drain_launched <= ld[l].ssn
  endforall;

invariant "drain only retired stores"
  cmt_ssn <= drain_launched & drain_launched <= ret_ssn;

-- progress

invariant "waiting load replayed in time"
  forall l: load_id do
    isundefined(ld[l].age) | ld[l].age <= REPLAY_BOUND
  endforall;

invariant "ready check answered in time"
  forall k: 0..CHECK_QUEUE-1 do
    !check_queue[k].valid | isundefined(check_queue[k].age) | check_queue[k].age <= CHECK_BOUND
  endforall;

invariant "retired store reaches the drain buffer in time"
  forall s: store_id do
    !st[s].live | isundefined(st[s].age) | st[s].age <= STORE_BOUND
  endforall;
