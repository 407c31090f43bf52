-- Slice pipeline, cycle by cycle

const
  -- seeded faults, chosen with -D FAULT=<name>
  NO_FAULT : 0;
  FAULT_DR03_RELEASE_NO_WAIT : 1;
  FAULT_DR04_READY_AT_ALLOCATION : 2;
  FAULT_DR05_FILL_BEHIND_LOOKUP : 3;
  FAULT_NO_FORWARD : 4;
  FAULT_NO_REREAD : 5;
  FAULT_NO_INTERLOCK : 6;
  FAULT_READY_AT_FIRST_HALF : 7;
  FAULT : NO_FAULT;

  -- false leaves the DR-04 and DR-05 rules unchecked, so that a fault shows as the deadlock it causes
  RULE_CHECKS : true;

  -- size
  TILES : 3;
  WAYS : 2;
  HALVES : 2;
  FIFO : 3;
  FR_CREDITS : 1;
  EV_CREDITS : 2;
  RES_CREDITS : 1;

type
  tile_t : scalarset(TILES);
  way_t : scalarset(WAYS);
  half_t : 0..HALVES-1;

  qp_t : record
    valid : boolean;
    tile : tile_t;
    half : half_t;
    write : boolean;
  end;

  tag_t : record
    valid : boolean;
    dirty : boolean;
    reserved : boolean;
    tile : tile_t;
  end;

  -- latency FIFO entry: a quad pair, after a miss with the release of the line's old contents ahead
  -- of it in the same entry
  entry_t : record
    release : boolean;
    dirty : boolean;
    victim : tile_t;
    way : way_t;
    half : half_t;
    write : boolean;
    tile : tile_t;
  end;

  -- operation between RD and WB; fresh is ghost state
  stage_t : record
    valid : boolean;
    way : way_t;
    half : half_t;
    write : boolean;
    tile : tile_t;
    fresh : boolean;
  end;

  -- release reading its second half in the RD slot
  release_read_t : record
    valid : boolean;
    way : way_t;
    tile : tile_t;
  end;

  staging_t : record
    valid : boolean;
    way : way_t;
    tile : tile_t;
    done : array [half_t] of boolean;
  end;

  tag_write_t : record
    valid : boolean;
    way : way_t;
    tag : tag_t;
  end;

  state_t : record
    lookup : qp_t;
    tags : array [way_t] of tag_t;
    lru : way_t;
    fifo : array [0..FIFO-1] of entry_t;
    count : 0..FIFO;
    second_half : release_read_t;
    stage : array [1..3] of stage_t;
    ready : array [way_t] of boolean;
    staging : staging_t;
    fr_credits : 0..FR_CREDITS;
    ev_credits : 0..EV_CREDITS;
    res_credits : 0..RES_CREDITS;
    -- ghost state: whose data a bank half holds, and halves given up by a release
    data : array [way_t] of array [half_t] of tile_t;
    given_up : array [way_t] of array [half_t] of boolean;
    -- tag read data and the last tag write, kept only for the forwarding faults
    tag_read : array [way_t] of tag_t;
    last_write : tag_write_t;
  end;

  -- tag stage decision of one cycle
  lookup_t : record
    done : boolean;
    entry : entry_t;
    allocate : boolean;
    write : tag_write_t;
  end;

var
  st : state_t;

-- helpers

function other(w : way_t) : way_t;
var r : way_t;
begin
  for x : way_t do
    if x != w then
      r := x;
    end;
  end;
  return r;
end;

function tracks_reads() : boolean;
begin
  return FAULT = FAULT_NO_FORWARD | FAULT = FAULT_NO_REREAD;
end;

-- what the tag stage sees of one way: read data plus the forwarded last write
function tag_view(s : state_t; w : way_t) : tag_t;
var v : tag_t;
begin
  if !tracks_reads() then
    return s.tags[w];
  end;
  v := s.tag_read[w];
  if FAULT = FAULT_NO_REREAD & s.last_write.valid & s.last_write.way = w then
    v := s.last_write.tag;
  end;
  return v;
end;

-- a fill finishes its second half write at this edge
function fill_halves_done(s : state_t) : boolean;
var all : boolean;
begin
  if !s.staging.valid then
    return false;
  end;
  all := true;
  for h : half_t do
    if !s.staging.done[h] & s.stage[3].valid & s.stage[3].write & s.stage[3].half = h then
      all := false;
    end;
  end;
  return all;
end;

-- fill completion takes the tag write port first
function completes(s : state_t) : boolean;
begin
  if !fill_halves_done(s) then
    return false;
  end;
  if FAULT = FAULT_DR05_FILL_BEHIND_LOOKUP then
    return !s.lookup.valid;
  end;
  return true;
end;

-- interlock: an older operation on the half-line between RD and WB
function half_busy(s : state_t; w : way_t; h : half_t) : boolean;
begin
  if FAULT = FAULT_NO_INTERLOCK then
    return false;
  end;
  return exists i : 1..3 do s.stage[i].valid & s.stage[i].way = w & s.stage[i].half = h end;
end;

-- release: an older write-back to either half between RD and WB
function line_written(s : state_t; w : way_t) : boolean;
begin
  if FAULT = FAULT_DR03_RELEASE_NO_WAIT then
    return false;
  end;
  return exists i : 1..3 do s.stage[i].valid & s.stage[i].way = w & s.stage[i].write end;
end;

function may_go(s : state_t; e : entry_t) : boolean;
begin
  if s.second_half.valid then
    return false;
  end;
  -- a release goes first, and its quad pair stays at the head
  if e.release then
    return !line_written(s, e.way) & ((e.dirty & s.ev_credits >= 2) | (!e.dirty & s.ev_credits >= 1));
  end;
  return s.ready[e.way] & !half_busy(s, e.way, e.half) & s.res_credits > 0;
end;

-- tag stage: lookup, hit, miss allocation or stall
function lookup(s : state_t) : lookup_t;
var d : lookup_t;
    v : tag_t;
    hit : boolean;
    w : way_t;
    victim_found : boolean;
    victim : way_t;
    fifo_full : boolean;
    port_taken : boolean;
begin
  undefine d;
  d.done := false;
  d.allocate := false;
  d.write.valid := false;
  if !s.lookup.valid then
    return d;
  end;
  fifo_full := s.count = FIFO;
  port_taken := completes(s);

  -- compare
  hit := false;
  for x : way_t do
    v := tag_view(s, x);
    if v.valid & v.tile = s.lookup.tile then
      hit := true;
      w := x;
    end;
  end;

  -- hit, on a present or a reserved line
  if hit then
    v := tag_view(s, w);
    if fifo_full | (s.lookup.write & !v.dirty & port_taken) then
      return d;
    end;
    d.done := true;
    d.entry.release := false;
    d.entry.way := w;
    d.entry.half := s.lookup.half;
    d.entry.write := s.lookup.write;
    d.entry.tile := s.lookup.tile;
    if s.lookup.write & !v.dirty then
      d.write.valid := true;
      d.write.way := w;
      d.write.tag := v;
      d.write.tag.dirty := true;
    end;
    return d;
  end;

  -- miss: pseudo-LRU victim among ways that are not reserved, an invalid way first
  victim_found := false;
  for x : way_t do
    v := tag_view(s, x);
    if !v.reserved & !v.valid then
      victim_found := true;
      victim := x;
    end;
  end;
  if !victim_found then
    v := tag_view(s, s.lru);
    if !v.reserved then
      victim_found := true;
      victim := s.lru;
    else
      v := tag_view(s, other(s.lru));
      if !v.reserved then
        victim_found := true;
        victim := other(s.lru);
      end;
    end;
  end;
  if !victim_found | s.fr_credits = 0 | fifo_full | port_taken then
    return d;
  end;
  v := tag_view(s, victim);
  d.done := true;
  d.allocate := true;
  d.entry.release := true;
  d.entry.dirty := v.valid & v.dirty;
  if d.entry.dirty then
    d.entry.victim := v.tile;
  end;
  d.entry.way := victim;
  d.entry.half := s.lookup.half;
  d.entry.write := s.lookup.write;
  d.entry.tile := s.lookup.tile;
  d.write.valid := true;
  d.write.way := victim;
  d.write.tag.valid := true;
  d.write.tag.dirty := s.lookup.write;
  d.write.tag.reserved := true;
  d.write.tag.tile := s.lookup.tile;
  return d;
end;

-- one clock cycle
function step(s : state_t; returns : boolean) : state_t;
var n : state_t;
    d : lookup_t;
    head : entry_t;
    have_head : boolean;
    from_fifo : boolean;
    go : boolean;
    bypassed : boolean;
    wb : stage_t;
    issued : stage_t;
    fw : way_t;
    tw : tag_write_t;
begin
  n := s;
  d := lookup(s);
  wb := s.stage[3];
  undefine issued;
  issued.valid := false;
  undefine tw;
  tw.valid := false;
  bypassed := false;

  -- RD slot: second half of a release, or the FIFO head, or the bypass
  if s.second_half.valid then
    alias w : s.second_half.way; t : s.second_half.tile do
      assert s.data[w][1] = t "data: a release reads another line";
      n.given_up[w][1] := true;
    end;
    undefine n.second_half;
    n.second_half.valid := false;
  else
    have_head := false;
    from_fifo := false;
    if s.count > 0 then
      have_head := true;
      from_fifo := true;
      head := s.fifo[0];
    elsif d.done then
      have_head := true;
      head := d.entry;
    end;
    go := have_head & may_go(s, head);
    bypassed := go & !from_fifo;
    if go then
      alias w : head.way do
        if head.release then
          n.ready[w] := false;
          if head.dirty then
            assert s.data[w][0] = head.victim "data: a release reads another line";
            n.given_up[w][0] := true;
            n.second_half.valid := true;
            n.second_half.way := w;
            n.second_half.tile := head.victim;
            n.ev_credits := n.ev_credits - 2;
          else
            for h : half_t do
              n.given_up[w][h] := true;
            end;
            n.ev_credits := n.ev_credits - 1;
          end;
        else
          assert s.data[w][head.half] = head.tile "data: a quad pair reads another line";
          issued.valid := true;
          issued.way := w;
          issued.half := head.half;
          issued.write := head.write;
          issued.tile := head.tile;
          issued.fresh := true;
          n.res_credits := n.res_credits - 1;
        end;
      end;
      if head.release then
        head.release := false;
        undefine head.dirty;
        undefine head.victim;
        if from_fifo then
          n.fifo[0] := head;
        end;
      elsif from_fifo then
        for i : 0..FIFO-1 do
          if i + 1 < s.count then
            n.fifo[i] := s.fifo[i + 1];
          end;
        end;
        n.count := s.count - 1;
        undefine n.fifo[n.count];
      end;
    end;
  end;

  -- FIFO write, unless the quad pair went straight to RD
  if d.done & !(bypassed & issued.valid) then
    assert n.count < FIFO "latency FIFO overflow";
    if bypassed then
      n.fifo[n.count] := head;
    else
      n.fifo[n.count] := d.entry;
    end;
    n.count := n.count + 1;
  end;

  -- pipeline registers
  n.stage[3] := s.stage[2];
  n.stage[2] := s.stage[1];
  n.stage[1] := issued;

  -- WB: masked write-back of the oldest operation
  if wb.valid then
    assert wb.fresh "order: a quad pair read its half-line before an older write-back";
    if wb.write then
      if n.given_up[wb.way][wb.half] then
        error "DR-03: write-back to a line that its release has already read";
      end;
      assert n.data[wb.way][wb.half] = wb.tile "data: write-back into another line";
      for i : 1..3 do
        if n.stage[i].valid & n.stage[i].way = wb.way & n.stage[i].half = wb.half then
          n.stage[i].fresh := false;
        end;
      end;
    end;
  end;

  -- fill write, each half in a cycle that the write-back leaves free
  if s.staging.valid then
    fw := s.staging.way;
    for h : half_t do
      if !s.staging.done[h] & !(wb.valid & wb.write & wb.half = h) then
        n.data[fw][h] := s.staging.tile;
        n.given_up[fw][h] := false;
        n.staging.done[h] := true;
      end;
    end;
    if FAULT = FAULT_READY_AT_FIRST_HALF & (n.staging.done[0] | n.staging.done[1]) then
      n.ready[fw] := true;
    end;
    if completes(s) then
      tw.valid := true;
      tw.way := fw;
      n.tags[fw].reserved := false;
      n.ready[fw] := true;
      undefine n.staging;
      n.staging.valid := false;
    end;
  end;

  -- tag write port: fill completion first, then the tag stage; writes are bit-masked
  if d.write.valid then
    assert !tw.valid "tag write port taken twice";
    tw := d.write;
    if d.allocate then
      assert !s.tags[tw.way].reserved "ownership: a reserved way is allocated again";
      n.tags[tw.way] := tw.tag;
    else
      n.tags[tw.way].dirty := true;
    end;
  end;
  if tw.valid then
    tw.tag := n.tags[tw.way];
  end;
  if tracks_reads() then
    if !(FAULT = FAULT_NO_REREAD & s.lookup.valid & !d.done) then
      n.tag_read := s.tags;
    end;
    n.last_write := tw;
  end;

  -- tag stage result; a new quad pair enters between cycles
  if d.done then
    n.lru := other(d.entry.way);
    undefine n.lookup;
    n.lookup.valid := false;
  end;
  if d.allocate then
    n.fr_credits := n.fr_credits - 1;
    if FAULT = FAULT_DR04_READY_AT_ALLOCATION then
      n.ready[d.entry.way] := false;
    end;
  end;
  -- credits outstanding at the start of the cycle come back together
  if returns then
    n.fr_credits := n.fr_credits + (FR_CREDITS - s.fr_credits);
    n.ev_credits := n.ev_credits + (EV_CREDITS - s.ev_credits);
    n.res_credits := n.res_credits + (RES_CREDITS - s.res_credits);
  end;
  return n;
end;

-- the fill/evict unit delivers a fill only after the line's release arrived (R1)
function fill_allowed(s : state_t; w : way_t) : boolean;
begin
  return !s.staging.valid & s.tags[w].reserved & s.given_up[w][0] & s.given_up[w][1]
         & !(s.second_half.valid & s.second_half.way = w);
end;

-- the tag stage takes a new quad pair at this edge
-- the lookup in the tag stage needs the tag write port this cycle
function lookup_writes(s : state_t) : boolean;
begin
  if !s.lookup.valid then
    return false;
  end;
  if exists w : way_t do s.tags[w].valid & s.tags[w].tile = s.lookup.tile end then
    return exists w : way_t do
      s.tags[w].valid & s.tags[w].tile = s.lookup.tile & s.lookup.write & !s.tags[w].dirty
    end;
  end;
  return exists w : way_t do !s.tags[w].reserved end;
end;

startstate "after the tag invalidation walk"
begin
  undefine st;
  st.lookup.valid := false;
  for w : way_t do
    st.tags[w].valid := false;
    st.tags[w].dirty := false;
    st.tags[w].reserved := false;
    st.ready[w] := false;
    for h : half_t do
      st.given_up[w][h] := false;
    end;
  end;
  for w : way_t do
    st.lru := w;
  end;
  st.count := 0;
  st.second_half.valid := false;
  for i : 1..3 do
    st.stage[i].valid := false;
  end;
  st.staging.valid := false;
  st.fr_credits := FR_CREDITS;
  st.ev_credits := EV_CREDITS;
  st.res_credits := RES_CREDITS;
  if tracks_reads() then
    st.tag_read := st.tags;
    st.last_write.valid := false;
  end;
end;

-- clock

ruleset returns : boolean do
  rule "clock cycle"
    !returns | st.fr_credits < FR_CREDITS | st.ev_credits < EV_CREDITS | st.res_credits < RES_CREDITS
  ==>
  begin
    st := step(st, returns);
  end;
end;

-- environment, between two clock edges

ruleset tile : tile_t; half : half_t; write : boolean do
  rule "quad pair enters the tag stage"
    !st.lookup.valid
  ==>
  begin
    st.lookup.valid := true;
    st.lookup.tile := tile;
    st.lookup.half := half;
    st.lookup.write := write;
  end;
end;

ruleset way : way_t do
  rule "fill data arrives"
    fill_allowed(st, way)
  ==>
  begin
    st.staging.valid := true;
    st.staging.way := way;
    st.staging.tile := st.tags[way].tile;
    for h : half_t do
      st.staging.done[h] := false;
    end;
  end;
end;


-- ownership

invariant "ownership: a tile is in at most one way"
  forall w1 : way_t do forall w2 : way_t do
    (w1 != w2 & st.tags[w1].valid & st.tags[w2].valid) -> st.tags[w1].tile != st.tags[w2].tile
  end end;

invariant "ownership: a reserved way is valid"
  forall w : way_t do st.tags[w].reserved -> st.tags[w].valid end;

-- data

invariant "data: a present line holds its tile's data"
  forall w : way_t do forall h : half_t do
    (st.tags[w].valid & !st.tags[w].reserved) -> st.data[w][h] = st.tags[w].tile
  end end;

-- line-ready and the review faults

invariant "DR-04: a quad pair queued ahead of its line's release finds the line ready"
  !RULE_CHECKS | forall i : 0..FIFO-1 do
    (i < st.count & !st.fifo[i].release & st.fifo[i].tile != st.tags[st.fifo[i].way].tile)
      -> st.ready[st.fifo[i].way]
  end;

invariant "DR-05: fill completion never waits for the tag stage"
  !RULE_CHECKS | !(st.staging.valid & forall h : half_t do st.staging.done[h] end);

invariant "line-ready: a ready line is not waiting for its fill"
  forall w : way_t do
    st.ready[w] -> (!st.tags[w].reserved | (!st.given_up[w][0] & !st.given_up[w][1]))
  end;

-- collisions that the run must reach

cover "every way reserved and a miss stalls in the tag stage"
  st.lookup.valid & forall w : way_t do st.tags[w].reserved & st.tags[w].tile != st.lookup.tile end;

cover "fill completion takes the tag port from a lookup"
  completes(st) & lookup_writes(st);

cover "a release waits for an older write-back"
  st.count > 0 & st.fifo[0].release & exists i : 1..3 do
    st.stage[i].valid & st.stage[i].way = st.fifo[0].way & st.stage[i].write end;

cover "a hit on a victim is queued ahead of its release"
  exists i : 0..FIFO-1 do exists j : 0..FIFO-1 do
    i < j & j < st.count & !st.fifo[i].release & st.fifo[j].release & st.fifo[i].way = st.fifo[j].way
  end end;

cover "a quad pair waits for the interlock"
  st.count > 0 & !st.fifo[0].release & st.ready[st.fifo[0].way]
  & exists i : 1..3 do st.stage[i].valid & st.stage[i].way = st.fifo[0].way
                       & st.stage[i].half = st.fifo[0].half end;

cover "a fill half waits for a write-back to the same bank half"
  st.staging.valid & st.staging.done[0] != st.staging.done[1];

cover "a dirty victim is written back"
  st.second_half.valid;
