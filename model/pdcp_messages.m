-- Handle life messages

const
  ENTRIES: 2;
  CHUNKS: 2;
  SDU_CHUNKS: 2;
  -- Ghost SDU numbers per entry, counted modulo this
  GENERATIONS: 2;

  -- Bursts never block a release, so progress is proved with them off
  LEGS_READ: true;

type
  entry_t: scalarset(ENTRIES);
  leg_t: scalarset(2);
  chunk_t: scalarset(CHUNKS);
  gen_t: 0..GENERATIONS-1;
  seq_t: 0..SDU_CHUNKS-1;
  burst_t: 1..SDU_CHUNKS;
  fifo_t: 0..ENTRIES-1;
  fill_t: 0..ENTRIES;

  life_t: enum { FREE, FILLING, LIVE, RELEASING };
  view_t: enum { NONE, HELD, REPORTED };
  step_t: enum { HEADER, FIRST, DATA };

  entry_state_t: record
    life: life_t;
    pending: array [leg_t] of boolean;
    owed: array [leg_t] of boolean;
    armed: boolean;
    queued: boolean;
    held: boolean;
    head: chunk_t;
    walk: chunk_t;
    -- ghost
    gen: gen_t;
    queued_gen: gen_t;
  end;

  chunk_state_t: record
    free: boolean;
    linked: boolean;
    owner: entry_t;
    next: chunk_t;
    last: boolean;
    -- ghost payload
    data_entry: entry_t;
    data_gen: gen_t;
  end;

  burst_state_t: record
    active: boolean;
    leg: leg_t;
    entry: entry_t;
    chunk: chunk_t;
    left: burst_t;
    step: step_t;
    cur: chunk_t;
    -- ghost
    gen: gen_t;
  end;

  report_t: record
    valid: boolean;
    entry: entry_t;
    delivered: boolean;
    gen: gen_t;
  end;

  leg_view_t: record
    view: view_t;
    gen: gen_t;
  end;

var
  -- slice
  entry: array [entry_t] of entry_state_t;
  chunk: array [chunk_t] of chunk_state_t;

  -- hub
  allocatable: array [entry_t] of boolean;
  filling: boolean;
  fill_entry: entry_t;
  fill_chunk: chunk_t;
  fill_seq: seq_t;
  -- Bursts change no state, so one burst at a time in the block loses no trace
  burst: burst_state_t;
  report: array [leg_t] of report_t;
  freed: array [fifo_t] of entry_t;
  freed_depth: fill_t;

  -- PDCP and legs
  outstanding: array [entry_t] of boolean;
  to_hand: array [leg_t] of array [entry_t] of boolean;
  leg: array [leg_t] of array [entry_t] of leg_view_t;

-- Pool and ownership helpers

-- A refilled chunk keeps its old owner until its link word is written, so the
-- check also needs the chunk's linked bit, which the free walk clears
function chunk_belongs(c: chunk_t; e: entry_t): boolean;
begin
  if !chunk[c].linked then
    return false;
  end;
  return chunk[c].owner = e;
end;

function report_on_way(e: entry_t): boolean;
begin
  return exists l: leg_t do report[l].valid & report[l].entry = e end;
end;

function no_pending(e: entry_t): boolean;
begin
  return forall l: leg_t do !entry[e].pending[l] end;
end;

procedure take_chunk(c: chunk_t; e: entry_t);
begin
  chunk[c].free := false;
  chunk[c].linked := false;
  chunk[c].data_entry := e;
  chunk[c].data_gen := entry[e].gen;
end;

procedure write_link(c: chunk_t; e: entry_t);
begin
  chunk[c].linked := true;
  chunk[c].owner := e;
end;

-- Release

procedure start_release(e: entry_t);
begin
  alias x: entry[e] do
    x.life := RELEASING;
    x.queued := false;
    undefine x.queued_gen;
    x.armed := false;
    x.walk := x.head;
  end;
end;

procedure apply_expiry(e: entry_t);
begin
  alias x: entry[e] do
    for l: leg_t do
      if x.pending[l] then
        x.owed[l] := true;
      end;
    end;
    start_release(e);
  end;
end;

-- Bursts

procedure end_burst();
begin
  undefine burst;
  burst.active := false;
end;

-- Send one data beat and check it at the leg

procedure send_data();
var
  c: chunk_t;
begin
  alias r: burst do
    c := r.cur;
    assert !isundefined(chunk[c].data_entry) "leg gets a free chunk as good data";
    assert chunk[c].data_entry = r.entry & chunk[c].data_gen = r.gen
      "leg gets another SDU's data as good data";
    if chunk[c].last | r.left = 1 then
      end_burst();
    else
      r.left := r.left - 1;
      r.cur := chunk[c].next;
      r.step := DATA;
    end;
  end;
end;

startstate
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].life := FREE;
    for l: leg_t do
      entry[e].pending[l] := false;
      entry[e].owed[l] := false;
    end;
    entry[e].armed := false;
    entry[e].queued := false;
    entry[e].held := false;
    entry[e].gen := 0;
    allocatable[e] := true;
    outstanding[e] := false;
  end;
  for c: chunk_t do
    undefine chunk[c];
    chunk[c].free := true;
    chunk[c].linked := false;
  end;
  filling := false;
  undefine fill_entry;
  undefine fill_chunk;
  undefine fill_seq;
  end_burst();
  for l: leg_t do
    undefine report[l];
    report[l].valid := false;
    for e: entry_t do
      to_hand[l][e] := false;
      leg[l][e].view := NONE;
      undefine leg[l][e].gen;
    end;
  end;
  undefine freed;
  freed_depth := 0;
end;

-- Ingress

ruleset e: entry_t; c: chunk_t; primary: leg_t; duplicated: boolean; timed: boolean do
  rule "ingress first beat"
    !filling & allocatable[e] & chunk[c].free
  ==>
  begin
    alias x: entry[e] do
      assert x.life = FREE "allocation of an entry in use";
      x.life := FILLING;
      x.gen := (x.gen + 1) % GENERATIONS;
      cover x.gen = 0 "entry reused";
      -- Pending bits hold the serving legs until the handle is issued
      for l: leg_t do
        x.pending[l] := duplicated | l = primary;
        x.owed[l] := false;
      end;
      x.armed := timed;
      x.queued := false;
      undefine x.queued_gen;
      x.held := false;
      x.head := c;
      undefine x.walk;
    end;
    take_chunk(c, e);
    allocatable[e] := false;
    filling := true;
    fill_entry := e;
    fill_chunk := c;
    fill_seq := 0;
  end;
end;

ruleset c: chunk_t do
  rule "ingress next chunk"
    filling & fill_seq < SDU_CHUNKS - 1 & chunk[c].free
  ==>
  begin
    write_link(fill_chunk, fill_entry);
    chunk[fill_chunk].next := c;
    chunk[fill_chunk].last := false;
    take_chunk(c, fill_entry);
    fill_chunk := c;
    fill_seq := fill_seq + 1;
  end;
end;

rule "ingress last beat and handle issue"
  filling
==>
begin
  write_link(fill_chunk, fill_entry);
  chunk[fill_chunk].last := true;
  alias x: entry[fill_entry] do
    x.life := LIVE;
    for l: leg_t do
      to_hand[l][fill_entry] := x.pending[l];
    end;
    outstanding[fill_entry] := true;
    cover x.held "expiry held over filling";
    if x.held then
      x.held := false;
      apply_expiry(fill_entry);
    end;
  end;
  filling := false;
  undefine fill_entry;
  undefine fill_chunk;
  undefine fill_seq;
end;

-- Discard timer

ruleset e: entry_t do
  rule "timer runs out"
    entry[e].armed & (entry[e].life = FILLING | entry[e].life = LIVE)
  ==>
  begin
    entry[e].armed := false;
    entry[e].queued := true;
    entry[e].queued_gen := entry[e].gen;
  end;

  rule "queued expiry retires"
    entry[e].queued
  ==>
  begin
    entry[e].queued := false;
    assert entry[e].queued_gen = entry[e].gen "stale expiry discards a reused entry";
    cover report_on_way(e) "expiry while a report is on its way";
    undefine entry[e].queued_gen;
    switch entry[e].life
    case FILLING:
      entry[e].held := true;
    case LIVE:
      apply_expiry(e);
    else
      error "stale expiry reaches a released entry";
    end;
  end;
end;

-- Reports reach the slice

ruleset l: leg_t do
  rule "report reaches the slice"
    report[l].valid
  ==>
  var
    e: entry_t;
    delivered: boolean;
    gen: gen_t;
  begin
    e := report[l].entry;
    delivered := report[l].delivered;
    gen := report[l].gen;
    undefine report[l];
    report[l].valid := false;
    alias x: entry[e] do
      if (x.life = LIVE | x.life = RELEASING) & x.pending[l] then
        assert gen = x.gen "report clears a reissued handle's pending bit";
        cover x.life = RELEASING "report of an expired SDU";
        x.pending[l] := false;
        x.owed[l] := false;
        if delivered then
          for o: leg_t do
            if o != l & x.pending[o] then
              cover x.life = LIVE "delivery owes the other leg a notice";
              x.owed[o] := true;
            end;
          end;
        end;
        if x.life = LIVE & no_pending(e) then
          start_release(e);
        end;
      else
        error "report of a pending leg is dropped";
      end;
    end;
  end;
end;

-- Release and free walk

ruleset e: entry_t do
  rule "free walk frees a chunk"
    entry[e].life = RELEASING & !isundefined(entry[e].walk)
  ==>
  var
    c: chunk_t;
  begin
    c := entry[e].walk;
    assert !chunk[c].free "free walk frees a free chunk";
    assert chunk[c].data_entry = e & chunk[c].data_gen = entry[e].gen
      "free walk frees another SDU's chunk";
    if chunk[c].last then
      undefine entry[e].walk;
    else
      entry[e].walk := chunk[c].next;
    end;
    chunk[c].free := true;
    chunk[c].linked := false;
    undefine chunk[c].next;
    undefine chunk[c].last;
    undefine chunk[c].data_entry;
    undefine chunk[c].data_gen;
    undefine chunk[c].owner;
  end;

  rule "release ends and the handle is queued"
    entry[e].life = RELEASING & isundefined(entry[e].walk) & no_pending(e)
  ==>
  begin
    freed[freed_depth] := e;
    freed_depth := freed_depth + 1;
    alias x: entry[e] do
      x.life := FREE;
      for l: leg_t do
        x.owed[l] := false;
      end;
      undefine x.head;
    end;
  end;
end;

-- Free port

rule "PDCP takes a freed handle"
  freed_depth > 0
==>
var
  e: entry_t;
begin
  e := freed[0];
  assert outstanding[e] "handle returned twice";
  for l: leg_t do
    assert !to_hand[l][e] "handle returned before a leg got it";
    assert leg[l][e].view != HELD "handle returned while a leg holds it";
    if report[l].valid then
      assert report[l].entry != e "handle returned before a report arrived";
    end;
    leg[l][e].view := NONE;
    undefine leg[l][e].gen;
  end;
  for c: chunk_t do
    assert chunk[c].free | chunk[c].data_entry != e | chunk[c].data_gen != entry[e].gen
      "handle returned before its chunks are free";
  end;
  for s: fifo_t do
    if s + 1 < freed_depth then
      freed[s] := freed[s + 1];
    end;
  end;
  undefine freed[freed_depth - 1];
  freed_depth := freed_depth - 1;
  outstanding[e] := false;
  allocatable[e] := true;
end;

-- Legs

ruleset l: leg_t; e: entry_t do
  rule "PDCP passes the handle to the leg"
    to_hand[l][e]
  ==>
  begin
    assert leg[l][e].view = NONE "leg holds two SDUs of one handle";
    to_hand[l][e] := false;
    leg[l][e].view := HELD;
    leg[l][e].gen := entry[e].gen;
  end;

  rule "notice reaches the leg"
    entry[e].owed[l]
  ==>
  begin
    entry[e].owed[l] := false;
    cover to_hand[l][e] "notice before the leg has the handle";
    cover leg[l][e].view = REPORTED "notice after the leg's own report";
    if !to_hand[l][e] then
      assert leg[l][e].view != NONE & leg[l][e].gen = entry[e].gen
        "notice names a handle that the leg does not hold";
    end;
  end;

  rule "leg requests a head burst"
    LEGS_READ & leg[l][e].view = HELD & !burst.active
  ==>
  begin
    alias r: burst do
      r.active := true;
      r.leg := l;
      r.entry := e;
      r.left := SDU_CHUNKS;
      r.step := HEADER;
      r.gen := leg[l][e].gen;
    end;
  end;
end;

ruleset l: leg_t; e: entry_t; delivered: boolean do
  -- A leg reports only once its own bursts of the SDU have ended
  rule "leg reports"
    leg[l][e].view = HELD & !report[l].valid & !(burst.active & burst.leg = l & burst.entry = e)
  ==>
  begin
    leg[l][e].view := REPORTED;
    report[l].valid := true;
    report[l].entry := e;
    report[l].delivered := delivered;
    report[l].gen := leg[l][e].gen;
  end;
end;

ruleset l: leg_t; e: entry_t; c: chunk_t do
  rule "leg requests a burst from a token"
    LEGS_READ & leg[l][e].view = HELD & !burst.active
  ==>
  begin
    alias r: burst do
      r.active := true;
      r.leg := l;
      r.entry := e;
      r.chunk := c;
      r.left := 1;
      r.step := FIRST;
      r.gen := leg[l][e].gen;
    end;
  end;
end;

-- Chunk commands reach the slice

rule "chunk command reaches the slice"
  burst.active
==>
var
  l: leg_t;
  e: entry_t;
  open: boolean;
begin
  alias r: burst do
    l := r.leg;
    e := r.entry;
    open := entry[e].life = LIVE & entry[e].pending[l];
    switch r.step
    case HEADER:
      if open then
        assert entry[e].gen = r.gen "leg gets another SDU's header";
        r.cur := entry[e].head;
        r.step := DATA;
      else
        end_burst();
      end;
    case FIRST:
      if open & chunk_belongs(r.chunk, e) then
        r.cur := r.chunk;
        undefine r.chunk;
        send_data();
      else
        cover open "stale token ends with an error beat";
        end_burst();
      end;
    case DATA:
      if chunk_belongs(r.cur, e) then
        send_data();
      else
        cover true "burst reaches a chunk that its SDU no longer owns";
        end_burst();
      end;
    end;
  end;
end;

-- Properties

invariant "owed notice only to a pending leg"
  forall e: entry_t do
    forall l: leg_t do
      entry[e].owed[l] -> entry[e].pending[l]
    end
  end;

invariant "a stored chunk belongs to one SDU"
  forall c: chunk_t do
    chunk[c].free |
    (entry[chunk[c].data_entry].life != FREE &
     entry[chunk[c].data_entry].gen = chunk[c].data_gen)
  end;

liveness "every SDU is freed and its handle returned"
  LEGS_READ |
  !filling & freed_depth = 0 &
  forall e: entry_t do
    entry[e].life = FREE & !outstanding[e]
  end;
