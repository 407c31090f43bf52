-- Slice, fill/evict and L2 messages

const
  -- seeded faults, chosen with -D FAULT=<name>
  NO_FAULT : 0;
  FAULT_DR01_READY : 1;
  FAULT_DR02_RECORD_LATE : 2;
  FAULT_R2_NO_WAIT : 3;
  FAULT_R1_EARLY_FILL : 4;
  FAULT_SLOT_ORDER : 5;
  FAULT_DR06_NO_WALK : 6;
  FAULT_DR07_PORT_KEPT : 7;
  FAULT : NO_FAULT;

  -- core reset rule
  RESET : false;

  -- size
  SLICES : 2;
  KEYS : 3;
  WAYS : 2;
  FILL_SLOTS : 2;
  EVICT_SLOTS : 2;
  FR_CREDITS : 2;
  EV_CREDITS : 2;
  FD_CREDITS : 2;
  RELEASES : 2;
  PENDING : 2;

type
  slice_t : scalarset(SLICES);
  key_t : scalarset(KEYS);
  way_t : scalarset(WAYS);
  fslot_t : scalarset(FILL_SLOTS);
  eslot_t : scalarset(EVICT_SLOTS);

  -- cur fields are ghost state: the copy holds the newest data of its key

  line_t : record
    valid : boolean;
    dirty : boolean;
    reserved : boolean;
    key : key_t;
    cur : boolean;
  end;

  release_t : record
    way : way_t;
    dirty : boolean;
    vkey : key_t;
  end;

  request_t : record
    fill : boolean;
    way : way_t;
    key : key_t;
    vdirty : boolean;
    vkey : key_t;
  end;

  ev_beat_t : record
    dirty : boolean;
    last : boolean;
    vkey : key_t;
    cur : boolean;
  end;

  fd_beat_t : record
    way : way_t;
    last : boolean;
    key : key_t;
    cur : boolean;
  end;

  zs_t : record
    line : array [way_t] of line_t;
    rel : array [0..RELEASES-1] of release_t;
    rels : 0..RELEASES;
    fr_credits : 0..FR_CREDITS;
    ev_credits : 0..EV_CREDITS;
    fd : array [0..FD_CREDITS-1] of fd_beat_t;
    fds : 0..FD_CREDITS;
    init : boolean;
    ready_seen : boolean;
  end;

  pending_t : record
    has_fill : boolean;
    fslot : fslot_t;
    has_evict : boolean;
    eslot : eslot_t;
  end;

  fe_port_t : record
    fr : array [0..FR_CREDITS-1] of request_t;
    frs : 0..FR_CREDITS;
    ev : array [0..EV_CREDITS-1] of ev_beat_t;
    evs : 0..EV_CREDITS;
    pend : array [0..PENDING-1] of pending_t;
    pends : 0..PENDING;
    fd_credits : 0..FD_CREDITS;
  end;

  fill_state_t : enum { F_FREE, F_WAIT, F_READ, F_FULL };

  fill_t : record
    state : fill_state_t;
    slice : slice_t;
    way : way_t;
    key : key_t;
    released : boolean;
    cur : boolean;
  end;

  evict_state_t : enum { E_FREE, E_DATA, E_WRITE };

  evict_t : record
    state : evict_state_t;
    slice : slice_t;
    key : key_t;
    recorded : boolean;
    cur : boolean;
  end;

  l2_read_t : record
    valid : boolean;
    slice : slice_t;
    key : key_t;
    beats : 0..1;
  end;

  l2_write_t : record
    valid : boolean;
    slice : slice_t;
    key : key_t;
    cur : boolean;
  end;

  flush_t : enum { FL_IDLE, FL_DRAIN, FL_WALK, FL_WAIT };

var
  zs : array [slice_t] of zs_t;
  fe : array [slice_t] of fe_port_t;
  fill : array [fslot_t] of fill_t;
  evict : array [eslot_t] of evict_t;
  rd : array [fslot_t] of l2_read_t;
  wr : array [eslot_t] of l2_write_t;
  mem : array [slice_t] of array [key_t] of boolean;
  flush : flush_t;

-- queries

function key_present(s : slice_t; k : key_t) : boolean;
begin
  return exists w : way_t do zs[s].line[w].valid & zs[s].line[w].key = k end;
end;

function release_queued(s : slice_t; w : way_t) : boolean;
begin
  return exists i : 0..RELEASES-1 do i < zs[s].rels & zs[s].rel[i].way = w end;
end;

function eviction_recorded(s : slice_t; k : key_t) : boolean;
begin
  return exists e : eslot_t do
    evict[e].state != E_FREE & evict[e].recorded & evict[e].slice = s & evict[e].key = k
  end;
end;

function slice_empty(s : slice_t) : boolean;
begin
  return zs[s].rels = 0 & zs[s].fds = 0
         & forall w : way_t do !zs[s].line[w].reserved end;
end;

function fe_idle() : boolean;
begin
  return (forall s : slice_t do fe[s].frs = 0 & fe[s].evs = 0 & fe[s].pends = 0 end)
         & (forall f : fslot_t do fill[f].state = F_FREE end)
         & (forall e : eslot_t do evict[e].state = E_FREE end);
end;

function idle() : boolean;
begin
  return flush = FL_IDLE & fe_idle()
         & (forall s : slice_t do slice_empty(s) & !zs[s].init end)
         & (forall f : fslot_t do !rd[f].valid end)
         & (forall e : eslot_t do !wr[e].valid end);
end;

function fr_can_send(s : slice_t) : boolean;
begin
  if FAULT = FAULT_DR01_READY then
    return zs[s].ready_seen;
  end;
  return zs[s].fr_credits > 0;
end;

-- guards of the rules that move work forward

function can_release(s : slice_t) : boolean;
begin
  return zs[s].rels > 0
         & ((zs[s].rel[0].dirty & zs[s].ev_credits >= 2) | (!zs[s].rel[0].dirty & zs[s].ev_credits >= 1));
end;

function can_sample(s : slice_t) : boolean;
begin
  return FAULT = FAULT_DR01_READY & zs[s].ready_seen != (fe[s].frs < FR_CREDITS);
end;

function may_take(s : slice_t; i : 0..FR_CREDITS-1) : boolean;
begin
  return i < fe[s].frs & (i = 0 | FAULT = FAULT_SLOT_ORDER);
end;

function can_take_at(s : slice_t; i : 0..FR_CREDITS-1) : boolean;
begin
  return may_take(s, i)
         & (fe[s].fr[i].fill | fe[s].fr[i].vdirty)
         & (!fe[s].fr[i].fill | exists f : fslot_t do fill[f].state = F_FREE end)
         & (!fe[s].fr[i].vdirty | exists e : eslot_t do evict[e].state = E_FREE end);
end;

function can_take(s : slice_t) : boolean;
begin
  return exists i : 0..FR_CREDITS-1 do can_take_at(s, i) end;
end;

function can_match(s : slice_t) : boolean;
begin
  return fe[s].evs > 0 & (fe[s].pends > 0 | fe[s].frs = 0);
end;

function can_deliver(f : fslot_t) : boolean;
begin
  return fill[f].state = F_FULL
         & (fill[f].released | FAULT = FAULT_R1_EARLY_FILL)
         & fe[fill[f].slice].fd_credits >= 2;
end;

function flush_drained() : boolean;
begin
  return flush = FL_DRAIN & forall s : slice_t do slice_empty(s) end;
end;

function can_walk(s : slice_t; w : way_t) : boolean;
begin
  return flush = FL_WALK & zs[s].line[w].valid & (!zs[s].line[w].dirty | fr_can_send(s));
end;

function flush_walked() : boolean;
begin
  return flush = FL_WALK & forall s : slice_t do forall w : way_t do !zs[s].line[w].valid end end;
end;

function flush_finished() : boolean;
begin
  return flush = FL_WAIT & fe_idle()
         & (forall s : slice_t do
              zs[s].rels = 0 & zs[s].fr_credits = FR_CREDITS & zs[s].ev_credits = EV_CREDITS
            end)
         & forall e : eslot_t do !wr[e].valid end;
end;

function progress_possible() : boolean;
begin
  return (exists f : fslot_t do rd[f].valid end)
         | (exists e : eslot_t do wr[e].valid end)
         | (exists s : slice_t do
              zs[s].fds = FD_CREDITS | can_match(s) | can_release(s) | zs[s].init | can_take(s)
              | can_sample(s) | (exists w : way_t do can_walk(s, w) end)
            end)
         | (exists f : fslot_t do can_deliver(f) end)
         | flush_drained() | flush_walked() | flush_finished();
end;

-- actions

-- a write makes every other copy of the key stale
procedure make_newest(s : slice_t; k : key_t);
begin
  mem[s][k] := false;
  for e : eslot_t do
    if evict[e].state != E_FREE & evict[e].slice = s & evict[e].key = k & !isundefined(evict[e].cur) then
      evict[e].cur := false;
    end;
    if wr[e].valid & wr[e].slice = s & wr[e].key = k then
      wr[e].cur := false;
    end;
  end;
  for f : fslot_t do
    if fill[f].state != F_FREE & fill[f].slice = s & fill[f].key = k & !isundefined(fill[f].cur) then
      fill[f].cur := false;
    end;
  end;
  for i : 0..EV_CREDITS-1 do
    if i < fe[s].evs & fe[s].ev[i].dirty & fe[s].ev[i].vkey = k then
      fe[s].ev[i].cur := false;
    end;
  end;
  for i : 0..FD_CREDITS-1 do
    if i < zs[s].fds & zs[s].fd[i].key = k then
      zs[s].fd[i].cur := false;
    end;
  end;
end;

procedure send_request(s : slice_t; r : request_t);
begin
  assert fe[s].frs < FR_CREDITS "DR-01: fr queue overflow, request lost";
  fe[s].fr[fe[s].frs] := r;
  fe[s].frs := fe[s].frs + 1;
  if FAULT != FAULT_DR01_READY then
    zs[s].fr_credits := zs[s].fr_credits - 1;
  end;
end;

procedure push_release(s : slice_t; v : release_t);
begin
  assert zs[s].rels < RELEASES "release queue overflow";
  zs[s].rel[zs[s].rels] := v;
  zs[s].rels := zs[s].rels + 1;
end;

procedure send_ev(s : slice_t; b : ev_beat_t);
begin
  assert fe[s].evs < EV_CREDITS "DR-01: ev queue overflow, beat lost";
  fe[s].ev[fe[s].evs] := b;
  fe[s].evs := fe[s].evs + 1;
  zs[s].ev_credits := zs[s].ev_credits - 1;
end;

procedure send_fd(s : slice_t; b : fd_beat_t);
begin
  assert zs[s].fds < FD_CREDITS "DR-01: fd queue overflow, beat lost";
  zs[s].fd[zs[s].fds] := b;
  zs[s].fds := zs[s].fds + 1;
  fe[s].fd_credits := fe[s].fd_credits - 1;
end;

procedure remove_request(s : slice_t; i : 0..FR_CREDITS-1);
begin
  for j : 0..FR_CREDITS-1 do
    if j >= i & j + 1 < fe[s].frs then
      fe[s].fr[j] := fe[s].fr[j + 1];
    end;
  end;
  fe[s].frs := fe[s].frs - 1;
  undefine fe[s].fr[fe[s].frs];
  if FAULT != FAULT_DR01_READY then
    zs[s].fr_credits := zs[s].fr_credits + 1;
  end;
end;

procedure add_pending(s : slice_t; p : pending_t);
begin
  assert fe[s].pends < PENDING "pending release list overflow";
  fe[s].pend[fe[s].pends] := p;
  fe[s].pends := fe[s].pends + 1;
end;

procedure pop_pending(s : slice_t);
begin
  for j : 0..PENDING-1 do
    if j + 1 < fe[s].pends then
      fe[s].pend[j] := fe[s].pend[j + 1];
    end;
  end;
  fe[s].pends := fe[s].pends - 1;
  undefine fe[s].pend[fe[s].pends];
end;

procedure pop_ev(s : slice_t);
begin
  for j : 0..EV_CREDITS-1 do
    if j + 1 < fe[s].evs then
      fe[s].ev[j] := fe[s].ev[j + 1];
    end;
  end;
  fe[s].evs := fe[s].evs - 1;
  undefine fe[s].ev[fe[s].evs];
  zs[s].ev_credits := zs[s].ev_credits + 1;
end;

procedure pop_release(s : slice_t);
begin
  for j : 0..RELEASES-1 do
    if j + 1 < zs[s].rels then
      zs[s].rel[j] := zs[s].rel[j + 1];
    end;
  end;
  zs[s].rels := zs[s].rels - 1;
  undefine zs[s].rel[zs[s].rels];
end;

procedure free_fill(f : fslot_t);
begin
  undefine fill[f];
  fill[f].state := F_FREE;
end;

procedure free_evict(e : eslot_t);
begin
  undefine evict[e];
  evict[e].state := E_FREE;
end;

-- R2: a fill's read waits while an eviction of its key is recorded
procedure issue_read(f : fslot_t);
begin
  if FAULT = FAULT_R2_NO_WAIT | !eviction_recorded(fill[f].slice, fill[f].key) then
    assert !rd[f].valid "ARID reused while its read is outstanding";
    rd[f].valid := true;
    rd[f].slice := fill[f].slice;
    rd[f].key := fill[f].key;
    rd[f].beats := 0;
    fill[f].state := F_READ;
  end;
end;

procedure issue_write(e : eslot_t);
begin
  assert !wr[e].valid "AWID reused while its write is outstanding";
  wr[e].valid := true;
  wr[e].slice := evict[e].slice;
  wr[e].key := evict[e].key;
  wr[e].cur := evict[e].cur;
  evict[e].state := E_WRITE;
  undefine evict[e].cur;
end;

procedure take_slots(s : slice_t; i : 0..FR_CREDITS-1; p : pending_t);
begin
  if p.has_fill then
    fill[p.fslot].state := F_WAIT;
    fill[p.fslot].slice := s;
    fill[p.fslot].way := fe[s].fr[i].way;
    fill[p.fslot].key := fe[s].fr[i].key;
    fill[p.fslot].released := false;
  end;
  if p.has_evict then
    evict[p.eslot].state := E_DATA;
    evict[p.eslot].slice := s;
    evict[p.eslot].key := fe[s].fr[i].vkey;
    evict[p.eslot].recorded := FAULT != FAULT_DR02_RECORD_LATE;
  end;
  add_pending(s, p);
  remove_request(s, i);
  if p.has_fill then
    issue_read(p.fslot);
  end;
end;

procedure clear_line(s : slice_t; w : way_t);
begin
  undefine zs[s].line[w];
  zs[s].line[w].valid := false;
  zs[s].line[w].dirty := false;
  zs[s].line[w].reserved := false;
end;

-- everything that flops or pointers hold returns to its reset value
procedure reset_links();
begin
  for s : slice_t do
    undefine zs[s].rel;
    zs[s].rels := 0;
    zs[s].fr_credits := FR_CREDITS;
    zs[s].ev_credits := EV_CREDITS;
    undefine zs[s].fd;
    zs[s].fds := 0;
    zs[s].ready_seen := false;
    undefine fe[s];
    fe[s].frs := 0;
    fe[s].evs := 0;
    fe[s].pends := 0;
    fe[s].fd_credits := FD_CREDITS;
  end;
  for f : fslot_t do
    free_fill(f);
  end;
  for e : eslot_t do
    free_evict(e);
  end;
  flush := FL_IDLE;
end;

startstate "power-up"
begin
  undefine zs;
  undefine rd;
  undefine wr;
  reset_links();
  for s : slice_t do
    for w : way_t do
      clear_line(s, w);
    end;
    zs[s].init := false;
    for k : key_t do
      mem[s][k] := true;
    end;
  end;
  for f : fslot_t do
    rd[f].valid := false;
  end;
  for e : eslot_t do
    wr[e].valid := false;
  end;
end;

-- slice: lookups

ruleset s : slice_t; w : way_t do
  rule "write hit"
    !zs[s].init & flush = FL_IDLE & zs[s].line[w].valid & !zs[s].line[w].reserved & !zs[s].line[w].dirty
  ==>
  begin
    assert zs[s].line[w].cur "data: a hit reads stale data";
    make_newest(s, zs[s].line[w].key);
    zs[s].line[w].dirty := true;
    zs[s].line[w].cur := true;
  end;
end;

ruleset s : slice_t; k : key_t; w : way_t do
  rule "miss"
    !zs[s].init & flush = FL_IDLE & !key_present(s, k)
    & !zs[s].line[w].reserved
    & fr_can_send(s)
  ==>
  var r : request_t;
      v : release_t;
  begin
    undefine r;
    undefine v;
    r.fill := true;
    r.way := w;
    r.key := k;
    r.vdirty := zs[s].line[w].valid & zs[s].line[w].dirty;
    v.way := w;
    v.dirty := r.vdirty;
    if r.vdirty then
      r.vkey := zs[s].line[w].key;
      v.vkey := zs[s].line[w].key;
    else
      undefine zs[s].line[w].cur;
    end;
    send_request(s, r);
    push_release(s, v);
    zs[s].line[w].valid := true;
    zs[s].line[w].reserved := true;
    zs[s].line[w].dirty := false;
    zs[s].line[w].key := k;
  end;
end;

-- slice: release leaves the FIFO head

ruleset s : slice_t do
  rule "release leaves"
    can_release(s)
  ==>
  var b : ev_beat_t;
  begin
    alias v : zs[s].rel[0] do
      undefine b;
      b.dirty := v.dirty;
      if v.dirty then
        b.vkey := v.vkey;
        b.cur := zs[s].line[v.way].cur;
        b.last := false;
        send_ev(s, b);
      end;
      b.last := true;
      send_ev(s, b);
      undefine zs[s].line[v.way].cur;
    end;
    pop_release(s);
  end;
end;

-- slice: fill write

ruleset s : slice_t do
  rule "fill write"
    zs[s].fds = FD_CREDITS
  ==>
  begin
    alias b0 : zs[s].fd[0]; b1 : zs[s].fd[1]; x : zs[s].line[zs[s].fd[0].way] do
      if b0.last | !b1.last | b0.way != b1.way then
        error "fill beats out of order";
      end;
      if !x.reserved then
        error "fill for a line that is not reserved";
      end;
      if release_queued(s, b0.way) then
        error "R1: fill arrived before the line's release left";
      end;
      assert b0.key = x.key "fill data of another key";
      assert b0.cur & b1.cur "data (DR-02): fill delivers stale data";
      x.reserved := false;
      x.cur := true;
    end;
    undefine zs[s].fd;
    zs[s].fds := 0;
    fe[s].fd_credits := fe[s].fd_credits + 2;
  end;
end;

-- slice: fr ready level seen through two registers (fault DR-01 only)

ruleset s : slice_t do
  rule "sample fr ready"
    can_sample(s)
  ==>
  begin
    zs[s].ready_seen := fe[s].frs < FR_CREDITS;
  end;
end;

-- fill/evict: requests take slots in order per slice; free slots are interchangeable, so the
-- first free one stands for any

ruleset s : slice_t; i : 0..FR_CREDITS-1 do
  rule "take slots"
    can_take_at(s, i)
  ==>
  var p : pending_t;
  begin
    undefine p;
    p.has_fill := fe[s].fr[i].fill;
    p.has_evict := fe[s].fr[i].vdirty;
    if p.has_fill then
      for f : fslot_t do
        if fill[f].state = F_FREE then
          p.fslot := f;
        end;
      end;
    end;
    if p.has_evict then
      for e : eslot_t do
        if evict[e].state = E_FREE then
          p.eslot := e;
        end;
      end;
    end;
    take_slots(s, i, p);
  end;
end;

ruleset s : slice_t do
  rule "request without fill or victim"
    fe[s].frs > 0 & !fe[s].fr[0].fill & !fe[s].fr[0].vdirty
  ==>
  begin
    error "fr request asks for nothing";
  end;
end;

-- fill/evict: a release matches the oldest request that took slots

ruleset s : slice_t do
  rule "release arrives"
    can_match(s)
  ==>
  begin
    if fe[s].pends = 0 then
      error "release without a request";
    end;
    alias b : fe[s].ev[0]; p : fe[s].pend[0] do
      if b.dirty != p.has_evict then
        error "order: release does not match its request";
      end;
      if b.dirty then
        alias x : evict[p.eslot]; b1 : fe[s].ev[1] do
          assert x.state = E_DATA "eviction slot is not waiting for data";
          assert b.vkey = x.key "order: release data matched to another request";
          if b.last | fe[s].evs < 2 | !b1.dirty | !b1.last then
            error "data release is not two beats";
          end;
          x.cur := b.cur & b1.cur;
          x.recorded := true;
          issue_write(p.eslot);
        end;
        pop_ev(s);
      else
        if !b.last then
          error "data-less release of two beats";
        end;
      end;
      if p.has_fill then
        fill[p.fslot].released := true;
      end;
    end;
    pop_ev(s);
    pop_pending(s);
  end;
end;

-- L2: R beats of different IDs in any order, interleaved

ruleset f : fslot_t do
  rule "R beat"
    rd[f].valid
  ==>
  begin
    alias x : fill[f]; data : mem[rd[f].slice][rd[f].key] do
      if x.state != F_READ then
        error "R beat for a slot with no read outstanding";
      end;
      assert x.slice = rd[f].slice & x.key = rd[f].key "R beat of another line";
      if rd[f].beats = 0 then
        x.cur := data;
        rd[f].beats := 1;
      else
        x.cur := x.cur & data;
        x.state := F_FULL;
        undefine rd[f];
        rd[f].valid := false;
      end;
    end;
  end;
end;

-- L2: a write takes effect when its B is sent

ruleset e : eslot_t do
  rule "B response"
    wr[e].valid
  ==>
  begin
    mem[wr[e].slice][wr[e].key] := wr[e].cur;
    if evict[e].state != E_WRITE then
      error "B for a slot with no write outstanding";
    end;
    free_evict(e);
    undefine wr[e];
    wr[e].valid := false;
    for f : fslot_t do
      if fill[f].state = F_WAIT then
        issue_read(f);
      end;
    end;
  end;
end;

-- fill/evict: fill data to the slice, R1

ruleset f : fslot_t do
  rule "deliver fill"
    can_deliver(f)
  ==>
  var b : fd_beat_t;
  begin
    b.way := fill[f].way;
    b.key := fill[f].key;
    b.cur := fill[f].cur;
    b.last := false;
    send_fd(fill[f].slice, b);
    b.last := true;
    send_fd(fill[f].slice, b);
    free_fill(f);
  end;
end;

-- flush

rule "flush request"
  flush = FL_IDLE & forall s : slice_t do !zs[s].init end
==>
begin
  flush := FL_DRAIN;
end;

rule "flush: slices empty"
  flush_drained()
==>
begin
  flush := FL_WALK;
end;

ruleset s : slice_t; w : way_t do
  rule "flush: walk one line"
    can_walk(s, w)
  ==>
  var r : request_t;
      v : release_t;
  begin
    if zs[s].line[w].dirty then
      undefine r;
      undefine v;
      r.fill := false;
      r.way := w;
      r.vdirty := true;
      r.vkey := zs[s].line[w].key;
      send_request(s, r);
      v.way := w;
      v.dirty := true;
      v.vkey := zs[s].line[w].key;
      push_release(s, v);
      zs[s].line[w].valid := false;
      zs[s].line[w].dirty := false;
      undefine zs[s].line[w].key;
    else
      clear_line(s, w);
    end;
  end;
end;

rule "flush: every line walked"
  flush_walked()
==>
begin
  flush := FL_WAIT;
end;

rule "flush done"
  flush_finished()
==>
begin
  assert forall s : slice_t do forall k : key_t do mem[s][k] end end
    "data: L2 lacks an update after the flush";
  flush := FL_IDLE;
end;

-- core reset

rule "core reset"
  RESET
==>
begin
  reset_links();
  for s : slice_t do
    for w : way_t do
      if !isundefined(zs[s].line[w].cur) then
        zs[s].line[w].cur := false;
      end;
    end;
    zs[s].init := FAULT != FAULT_DR06_NO_WALK;
    for k : key_t do
      mem[s][k] := true;
    end;
  end;
  if FAULT = FAULT_DR07_PORT_KEPT then
    for e : eslot_t do
      if wr[e].valid then
        wr[e].cur := false;
      end;
    end;
  else
    for f : fslot_t do
      undefine rd[f];
      rd[f].valid := false;
    end;
    for e : eslot_t do
      undefine wr[e];
      wr[e].valid := false;
    end;
  end;
end;

ruleset s : slice_t do
  rule "tag invalidation walk"
    zs[s].init
  ==>
  begin
    for w : way_t do
      clear_line(s, w);
    end;
    zs[s].init := false;
  end;
end;

-- ownership

invariant "ownership: a key is in at most one way of its slice"
  forall s : slice_t do forall w1 : way_t do forall w2 : way_t do
    (w1 != w2 & zs[s].line[w1].valid & zs[s].line[w2].valid) -> zs[s].line[w1].key != zs[s].line[w2].key
  end end end;

invariant "ownership: a reserved line is valid"
  forall s : slice_t do forall w : way_t do
    zs[s].line[w].reserved -> zs[s].line[w].valid
  end end;

invariant "ownership: a fill slot belongs to the reserved line of its key"
  forall f : fslot_t do
    fill[f].state != F_FREE ->
      (zs[fill[f].slice].line[fill[f].way].reserved & zs[fill[f].slice].line[fill[f].way].key = fill[f].key)
  end;

invariant "R3: two evictions of one key are never outstanding together"
  forall e1 : eslot_t do forall e2 : eslot_t do
    (e1 != e2 & evict[e1].state != E_FREE & evict[e2].state != E_FREE & evict[e1].slice = evict[e2].slice)
      -> evict[e1].key != evict[e2].key
  end end;

-- data

invariant "data: a line that can be hit holds the newest data"
  forall s : slice_t do forall w : way_t do
    (zs[s].line[w].valid & !zs[s].line[w].reserved & !zs[s].init) -> zs[s].line[w].cur
  end end;

invariant "data: L2 holds the newest data of a clean line"
  forall s : slice_t do forall w : way_t do
    (zs[s].line[w].valid & !zs[s].line[w].reserved & !zs[s].line[w].dirty & !zs[s].init)
      -> mem[s][zs[s].line[w].key]
  end end;

-- DR-01: no credit is lost or created

invariant "DR-01: credits are conserved on fr, ev and fd"
  forall s : slice_t do
    (FAULT = FAULT_DR01_READY | zs[s].fr_credits + fe[s].frs = FR_CREDITS)
    & zs[s].ev_credits + fe[s].evs = EV_CREDITS
    & fe[s].fd_credits + zs[s].fds = FD_CREDITS
  end;

-- deadlock: rules other than lookups, flush requests and the reset only move work forward, so
-- an enabled one in every busy state means that every state can return to idle

invariant "deadlock: work is outstanding and only new lookups could fire"
  progress_possible() | idle();

-- collisions that the run must reach

cover "one slice holds every fill slot while the other slice waits for one"
  exists s : slice_t do
    (forall f : fslot_t do fill[f].state != F_FREE & fill[f].slice = s end)
    & exists t : slice_t do t != s & fe[t].frs > 0 & fe[t].fr[0].fill end
  end;

cover "one slice holds every eviction slot"
  exists s : slice_t do forall e : eslot_t do evict[e].state != E_FREE & evict[e].slice = s end end;

cover "a fill read waits for the eviction of its key"
  exists f : fslot_t do fill[f].state = F_WAIT & eviction_recorded(fill[f].slice, fill[f].key) end;

cover "a release waits for its request to take slots"
  exists s : slice_t do fe[s].evs > 0 & fe[s].pends = 0 & fe[s].frs > 0 end;

cover "fill data waits for its release"
  exists f : fslot_t do fill[f].state = F_FULL & !fill[f].released end;

cover "R beats of two reads interleave"
  forall f : fslot_t do rd[f].valid & rd[f].beats = 1 end;

cover "a flush waits for an eviction"
  flush = FL_WAIT & exists e : eslot_t do evict[e].state != E_FREE end;

cover "a core reset finds a fill outstanding"
  exists s : slice_t do zs[s].init & exists w : way_t do zs[s].line[w].reserved end end;
