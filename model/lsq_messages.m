-- Lavatera-LSQ message model, core and unit with no timing

const
  SSN_TOP: 7;
  WRAP_POINT: 4;
  SLOTS: 2;
  LOADS: 2;
  ENTRIES: 1;
  ADDRS: 2;
  STA_QUEUE: 1;
  REPLAY_QUEUE: 1;
  CHECK_QUEUE: 1;
  DRAIN_BUFFER: 1;

type
  ssn_t: 0..SSN_TOP;
  store_id: 1..SSN_TOP;
  slot_t: 0..SLOTS-1;
  load_id: scalarset(LOADS);
  rank_t: 0..LOADS;
  entry_id: 0..ENTRIES-1;
  replay_id: 0..REPLAY_QUEUE-1;
  drain_pos: 0..DRAIN_BUFFER-1;
  addr_t: scalarset(ADDRS);
  half_t: 0..1;
  -- bit 0 is the low half of the doubleword, bit 1 the high half
  mask_t: 1..3;
  kind_t: enum { NONE, FWD, WAIT, RETRY };
  load_state: enum { L_FREE, L_READY, L_REQ, L_WAIT, L_DONE, L_CHK, L_ANS };
  check_state: enum { C_IDLE, C_QUEUED };
  value_t: array [half_t] of ssn_t;

  store_rec: record
    live: boolean;
    addr: addr_t;
    mask: mask_t;
    addr_sent: boolean;
    data_sent: boolean;
    retired: boolean;
    -- unit side
    sta_queued: boolean;
    std_flight: boolean;
  end;

  load_rec: record
    state: load_state;
    rank: rank_t;
    ssn: ssn_t;
    addr: addr_t;
    mask: mask_t;
    value: value_t;
    svw: ssn_t;
    rex: boolean;
    -- cache value and stamp taken in the request cycle
    cache: value_t;
    stamp: ssn_t;
    -- unit side
    req: boolean;
    check: check_state;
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

  replay_rec: record
    valid: boolean;
    tag: load_id;
    ssn: ssn_t;
    ready: boolean;
    data: ssn_t;
  end;

  drain_rec: record
    ssn: ssn_t;
    addr: addr_t;
    mask: mask_t;
    data: ssn_t;
  end;

var
  st: array [store_id] of store_rec;
  ld: array [load_id] of load_rec;
  quiet: boolean;

  last_ssn: ssn_t;
  ret_ssn: ssn_t;
  cmt_ssn: ssn_t;
  drain_ssn: ssn_t;
  address_pointer: ssn_t;

  slot: array [slot_t] of slot_rec;
  entry: array [entry_id] of entry_rec;
  -- both addresses hash to one table and filter index
  table: pointer_rec;
  filter: ssn_t;
  replay: array [replay_id] of replay_rec;
  drain_count: 0..DRAIN_BUFFER;
  drain_buf: array [drain_pos] of drain_rec;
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

function live_stores(): 0..SSN_TOP;
var n: 0..SSN_TOP;
begin
  n := 0;
  for s: store_id do
    if st[s].live then n := n + 1; endif;
  endfor;
  return n;
end;

function live_loads(): rank_t;
var n: rank_t;
begin
  n := 0;
  for l: load_id do
    if ld[l].state != L_FREE then n := n + 1; endif;
  endfor;
  return n;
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

function older_load_live(s: store_id): boolean;
begin
  return exists l: load_id do ld[l].state != L_FREE & ld[l].ssn < s endexists;
end;

function queued_addresses(): 0..SSN_TOP;
var n: 0..SSN_TOP;
begin
  n := 0;
  for s: store_id do
    if st[s].live & st[s].sta_queued then n := n + 1; endif;
  endfor;
  return n;
end;

function checks_in_queue(): rank_t;
var n: rank_t;
begin
  n := 0;
  for l: load_id do
    if ld[l].state != L_FREE & ld[l].check != C_IDLE then n := n + 1; endif;
  endfor;
  return n;
end;

procedure free_store(s: store_id);
begin
  undefine st[s];
  st[s].live := false;
end;

procedure free_load(l: load_id);
begin
  undefine ld[l];
  ld[l].state := L_FREE;
end;

procedure forget_value(l: load_id);
begin
  undefine ld[l].value;
  undefine ld[l].svw;
  undefine ld[l].rex;
  ld[l].check := C_IDLE;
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

procedure free_replay(r: replay_id);
begin
  undefine replay[r];
  replay[r].valid := false;
end;

function disp_hold(): boolean;
begin
  return last_ssn + 2 > WRAP_POINT;
end;

-- reset

startstate "reset"
begin
  for s: store_id do free_store(s); endfor;
  for l: load_id do free_load(l); endfor;
  for i: slot_t do free_slot(i); endfor;
  for e: entry_id do free_entry(e); endfor;
  for r: replay_id do free_replay(r); endfor;
  undefine drain_buf;
  drain_count := 0;
  quiet := false;
  last_ssn := 0;
  ret_ssn := 0;
  cmt_ssn := 0;
  drain_ssn := 0;
  address_pointer := 0;
  undefine table.entry;
  table.ssn := 0;
  filter := 0;
  for a: addr_t do for h: half_t do mem[a][h] := 0; endfor; endfor;
end;

-- dispatch

ruleset a: addr_t; m: mask_t do
  rule "dispatch store"
    m != 2 & !quiet & !disp_hold() & live_stores() < SLOTS
  ==>
  var s: store_id; i: slot_t;
  begin
    last_ssn := last_ssn + 1;
    s := last_ssn;
    i := s % SLOTS;
    if slot[i].owner != 0 then error "dispatch into an owned slot"; endif;
    if st[s].live then error "dispatch of a live SSN"; endif;
    slot[i].owner := s;
    st[s].live := true;
    st[s].addr := a;
    st[s].mask := m;
    st[s].addr_sent := false;
    st[s].data_sent := false;
    st[s].retired := false;
    st[s].sta_queued := false;
    st[s].std_flight := false;
  endrule;
endruleset;

ruleset l: load_id; a: addr_t; m: mask_t do
  rule "dispatch load"
    m != 2 & !quiet & !disp_hold() & ld[l].state = L_FREE
  ==>
  begin
    ld[l].state := L_READY;
    ld[l].rank := live_loads() - 1;
    ld[l].ssn := last_ssn;
    ld[l].addr := a;
    ld[l].mask := m;
    ld[l].req := false;
    ld[l].check := C_IDLE;
  endrule;
endruleset;

-- store address and data from the core

ruleset s: store_id do
  rule "store address"
    st[s].live & !st[s].addr_sent & queued_addresses() < STA_QUEUE
    & (forall o: store_id do o < s & st[o].live -> st[o].addr_sent endforall)
  ==>
  begin
    st[s].addr_sent := true;
    st[s].sta_queued := true;
  endrule;

  rule "store data"
    st[s].live & !st[s].data_sent
  ==>
  begin
    st[s].data_sent := true;
    st[s].std_flight := true;
  endrule;
endruleset;

-- store address written into the bank, oldest first

ruleset s: store_id do
  rule "bank store write"
    st[s].live & st[s].sta_queued
    & (forall o: store_id do st[o].live & st[o].sta_queued -> s <= o endforall)
    & (exists e: entry_id do !entry[e].valid endexists)
  ==>
  var i: slot_t; e: entry_id; found: boolean;
  begin
    i := s % SLOTS;
    if slot[i].owner != s then error "store address for a slot it does not own"; endif;
    if slot[i].addr_present then error "second store address for one slot"; endif;
    if s <= address_pointer then error "store address out of SSN order"; endif;
    found := false;
    for k: entry_id do
      if !found & !entry[k].valid then e := k; found := true; endif;
    endfor;
    entry[e].valid := true;
    entry[e].ssn := s;
    entry[e].addr := st[s].addr;
    entry[e].mask := st[s].mask;
    table.entry := e;
    table.ssn := s;
    slot[i].addr_present := true;
    address_pointer := s;
    st[s].sta_queued := false;
  endrule;
endruleset;

-- store data written into the data queue

ruleset s: store_id do
  rule "data queue write"
    st[s].live & st[s].std_flight
  ==>
  var i: slot_t;
  begin
    i := s % SLOTS;
    if slot[i].owner != s then error "store data for a slot it does not own"; endif;
    if slot[i].data_valid then error "second store data for one slot"; endif;
    slot[i].data_valid := true;
    slot[i].data := s;
    slot[i].mask := st[s].mask;
    st[s].std_flight := false;
    for r: replay_id do
      if replay[r].valid & !replay[r].ready & replay[r].ssn = s then
        replay[r].ready := true;
        replay[r].data := s;
      endif;
    endfor;
  endrule;
endruleset;

-- load request, lookup and result

ruleset l: load_id do
  rule "load request"
    ld[l].state = L_READY
  ==>
  begin
    ld[l].state := L_REQ;
    ld[l].req := true;
    ld[l].stamp := cmt_ssn;
    for h: half_t do
      if has(ld[l].mask, h) then ld[l].cache[h] := mem[ld[l].addr][h]; endif;
    endfor;
  endrule;

  rule "load lookup and result"
    ld[l].state != L_FREE & ld[l].req
  ==>
  var kind: kind_t; svw: ssn_t; data: ssn_t; e: entry_id; c: ssn_t; i: slot_t;
      trusted: boolean; room: boolean; r: replay_id;
  begin
    kind := NONE;
    svw := ld[l].stamp;
    trusted := false;
    if table.ssn != 0 then
      e := table.entry;
      trusted := entry[e].valid;
      if trusted then trusted := entry[e].ssn = table.ssn; endif;
    endif;
    if trusted then
      c := entry[e].ssn;
      if entry[e].addr = ld[l].addr & c <= ld[l].ssn then
        if covers(entry[e].mask, ld[l].mask) then
          i := c % SLOTS;
          room := false;
          for k: replay_id do
            if !room & !replay[k].valid then r := k; room := true; endif;
          endfor;
          if c <= cmt_ssn then
            kind := NONE;
          elsif slot[i].data_valid then
            if slot[i].owner != c then error "forward from a slot owned by another store"; endif;
            kind := FWD;
            data := slot[i].data;
            svw := c;
          elsif room then
            kind := WAIT;
            svw := c;
            replay[r].valid := true;
            replay[r].tag := l;
            replay[r].ssn := c;
            replay[r].ready := false;
          else
            kind := RETRY;
          endif;
        elsif overlaps(entry[e].mask, ld[l].mask) then
          kind := RETRY;
        endif;
      endif;
    endif;
    ld[l].req := false;

    if ld[l].state != L_REQ then error "load result for a load with no request"; endif;
    switch kind
    case NONE:
      ld[l].value := ld[l].cache;
      ld[l].svw := svw;
      ld[l].state := L_DONE;
    case FWD:
      for h: half_t do
        if has(ld[l].mask, h) then ld[l].value[h] := data; endif;
      endfor;
      ld[l].svw := svw;
      ld[l].state := L_DONE;
    case WAIT:
      ld[l].svw := svw;
      ld[l].state := L_WAIT;
    case RETRY:
      ld[l].state := L_READY;
    endswitch;
    undefine ld[l].cache;
    undefine ld[l].stamp;
  endrule;
endruleset;

-- replay

ruleset r: replay_id do
  rule "replay"
    replay[r].valid & replay[r].ready
  ==>
  var l: load_id;
  begin
    l := replay[r].tag;
    if ld[l].state != L_WAIT then error "replay for a load that is not waiting"; endif;
    for h: half_t do
      if has(ld[l].mask, h) then ld[l].value[h] := replay[r].data; endif;
    endfor;
    ld[l].state := L_DONE;
    free_replay(r);
  endrule;
endruleset;

-- checks, sent in program order under credit

ruleset l: load_id do
  rule "send check"
    ld[l].state = L_DONE
    & (forall o: load_id do ld[o].state != L_FREE & ld[o].rank < ld[l].rank
         -> (ld[o].state = L_CHK | ld[o].state = L_ANS) endforall)
    & checks_in_queue() < CHECK_QUEUE
  ==>
  begin
    ld[l].state := L_CHK;
    ld[l].check := C_QUEUED;
  endrule;

  rule "check in bank and answer"
    ld[l].state != L_FREE & ld[l].check = C_QUEUED
    & (ld[l].ssn = 0 | address_pointer >= ld[l].ssn)
  ==>
  var hit: boolean;
  begin
    hit := false;
    for e: entry_id do
      if entry[e].valid then
        if entry[e].addr = ld[l].addr & ld[l].svw < entry[e].ssn & entry[e].ssn <= ld[l].ssn then
          hit := true;
        endif;
      endif;
    endfor;
    if ld[l].state != L_CHK then error "check answer for a load with no check"; endif;
    ld[l].rex := hit | filter > ld[l].svw;
    ld[l].check := C_IDLE;
    ld[l].state := L_ANS;
  endrule;
endruleset;

-- load commit, with re-execution once every older store has drained

ruleset l: load_id do
  rule "commit load"
    ld[l].state = L_ANS & ld[l].rank = 0 & (!ld[l].rex | cmt_ssn >= ld[l].ssn)
  ==>
  begin
    if ld[l].rex then
      for h: half_t do
        if has(ld[l].mask, h) then ld[l].value[h] := mem[ld[l].addr][h]; endif;
      endfor;
    endif;
    assert value_right(l) "load committed a wrong value";
    free_load(l);
    for o: load_id do
      if ld[o].state != L_FREE then ld[o].rank := ld[o].rank - 1; endif;
    endfor;
  endrule;
endruleset;

-- store retire

ruleset s: store_id do
  rule "retire store"
    st[s].live & !st[s].retired & st[s].addr_sent & st[s].data_sent
    & s = ret_ssn + 1 & !older_load_live(s)
  ==>
  begin
    st[s].retired := true;
    ret_ssn := s;
  endrule;
endruleset;

-- drain launch with filter write and entry release

rule "drain launch"
  drain_ssn < ret_ssn & drain_count < DRAIN_BUFFER
  & slot[(drain_ssn + 1) % SLOTS].data_valid & slot[(drain_ssn + 1) % SLOTS].addr_present
==>
var d: ssn_t; i: slot_t; e: entry_id; hits: 0..ENTRIES;
begin
  d := drain_ssn + 1;
  i := d % SLOTS;
  if slot[i].owner != d then error "drain of a slot owned by another store"; endif;
  hits := 0;
  for k: entry_id do
    if entry[k].valid then
      if entry[k].ssn = d then e := k; hits := hits + 1; endif;
    endif;
  endfor;
  if hits != 1 then error "drain found no single entry"; endif;
  filter := d;
  drain_buf[drain_count].ssn := d;
  drain_buf[drain_count].addr := entry[e].addr;
  drain_buf[drain_count].mask := slot[i].mask;
  drain_buf[drain_count].data := slot[i].data;
  drain_count := drain_count + 1;
  free_entry(e);
  drain_ssn := d;
end;

-- drain transfer to the data cache commits the store

rule "drain transfer"
  drain_count > 0
==>
var d: ssn_t;
begin
  d := drain_buf[0].ssn;
  if d != cmt_ssn + 1 then error "store committed out of SSN order"; endif;
  if !st[d].retired then error "drain of a store that is not retired"; endif;
  for h: half_t do
    if has(drain_buf[0].mask, h) then mem[drain_buf[0].addr][h] := drain_buf[0].data; endif;
  endfor;
  for k: drain_pos do
    if k + 1 < drain_count then drain_buf[k] := drain_buf[k + 1]; endif;
  endfor;
  drain_count := drain_count - 1;
  undefine drain_buf[drain_count];
  cmt_ssn := d;
  free_slot(d % SLOTS);
  free_store(d);
end;

-- flush

ruleset f: ssn_t; cut: rank_t do
  rule "flush"
    !quiet & f >= ret_ssn & f <= last_ssn & cut <= live_loads()
    & (forall l: load_id do ld[l].state != L_FREE ->
         ((ld[l].rank < cut -> ld[l].ssn <= f) & (ld[l].rank >= cut -> ld[l].ssn >= f)) endforall)
  ==>
  begin
    for l: load_id do
      if ld[l].state != L_FREE then
        if ld[l].rank >= cut then
          free_load(l);
        else
          ld[l].req := false;
          undefine ld[l].cache;
          undefine ld[l].stamp;
          if ld[l].state = L_REQ | ld[l].state = L_WAIT then
            ld[l].state := L_READY;
            forget_value(l);
          elsif ld[l].state = L_CHK then
            ld[l].state := L_DONE;
            ld[l].check := C_IDLE;
          endif;
        endif;
      endif;
    endfor;

    for r: replay_id do free_replay(r); endfor;

    for s: store_id do
      if s > f & st[s].live then
        if st[s].retired then error "flush of a retired store"; endif;
        free_store(s);
      endif;
    endfor;
    for i: slot_t do
      if slot[i].owner > f then free_slot(i); endif;
    endfor;
    for e: entry_id do
      if entry[e].valid then
        if entry[e].ssn > f then free_entry(e); endif;
      endif;
    endfor;
    if address_pointer > f then address_pointer := f; endif;
    last_ssn := f;
  endrule;
endruleset;

-- wrap clear

rule "wrap clear"
  disp_hold() & cmt_ssn = last_ssn & live_loads() = 0 & drain_count = 0
==>
begin
  for e: entry_id do
    if entry[e].valid then error "entry left at the wrap clear"; endif;
  endfor;
  undefine table.entry;
  table.ssn := 0;
  filter := 0;
  last_ssn := 0;
  ret_ssn := 0;
  cmt_ssn := 0;
  drain_ssn := 0;
  address_pointer := 0;
  -- Memory contents are renamed to the pre-wrap value, because SSNs are reused.
  for a: addr_t do for h: half_t do mem[a][h] := 0; endfor; endfor;
end;

-- The core may stop dispatching and flushing at any time. Work already dispatched
-- must then finish, so a stuck state in the quiet phase is reported as a deadlock.

rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & live_loads() = 0 & live_stores() = 0 & drain_count = 0
==>
begin
  quiet := false;
end;

-- properties

invariant "slot owned by one live store"
  forall i: slot_t do
    slot[i].owner != 0 ->
      (st[slot[i].owner].live & slot[i].owner % SLOTS = i)
  endforall;

invariant "slot bits only with an owner"
  forall i: slot_t do
    slot[i].owner = 0 -> (!slot[i].data_valid & !slot[i].addr_present)
  endforall;

invariant "entry owned by one live store"
  forall e: entry_id do
    entry[e].valid ->
      (st[entry[e].ssn].live & slot[entry[e].ssn % SLOTS].owner = entry[e].ssn
       & forall k: entry_id do (k != e & entry[k].valid) -> entry[k].ssn != entry[e].ssn endforall)
  endforall;

invariant "replay entry owned by a waiting load"
  forall r: replay_id do
    replay[r].valid -> ld[replay[r].tag].state = L_WAIT
  endforall;

invariant "no younger store drains before an older load commits"
  forall l: load_id do
    ld[l].state != L_FREE -> cmt_ssn <= ld[l].ssn & drain_ssn <= ld[l].ssn
  endforall;

invariant "drain only retired stores"
  cmt_ssn <= drain_ssn & drain_ssn <= ret_ssn & ret_ssn <= last_ssn;

