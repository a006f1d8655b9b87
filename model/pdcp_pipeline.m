-- Slice state pipeline

const
  ENTRIES: 2;
  CHUNKS: 2;
  SDU_CHUNKS: 2;
  TICKS: 4;
  ROWS: 2;
  MAX_TIMER: 3;
  -- Cycles after a tick in which the hub can still send the old tick as T0
  HUB_DELAY: 3;
  -- Cycles between ticks, at the smallest TICK_PERIOD
  TICK_SPACING: 8;
  -- Cycles from a tick to the start of a release, before waiting behind others
  EXPIRY_LATENCY: 5;

type
  entry_t: 0..ENTRIES-1;
  chunk_t: 0..CHUNKS-1;
  leg_t: 0..1;
  tick_t: 0..TICKS-1;
  row_t: 0..ROWS-1;
  phase_t: 0..3;
  since_t: 0..TICK_SPACING;
  timer_t: 0..MAX_TIMER;
  report_t: 0..ENTRIES;
  late_t: 0..15;
  others_t: 0..ENTRIES-1;
  seq_t: 0..SDU_CHUNKS-1;

  life_t: enum { FREE, FILLING, LIVE, RELEASING };
  ingress_t: enum { IDLE, NEXT, LAST, FIRST, LAST_FIRST };

  word_t: array [entry_t] of boolean;

  entry_state_t: record
    life: life_t;
    timed: boolean;
    expiry: tick_t;
    queued: boolean;
    held: boolean;
    pending: array [leg_t] of boolean;
    head: chunk_t;
    walked: boolean;
    -- ghost
    generation: boolean;
    queued_generation: boolean;
    due: boolean;
    waiting: boolean;
    late: late_t;
    others: others_t;
  end;

  chunk_state_t: record
    free: boolean;
    owner: entry_t;
    next: chunk_t;
    last: boolean;
  end;

var
  phase: phase_t;
  since: since_t;
  tick: tick_t;

  -- timer wheel
  wheel: array [row_t] of word_t;
  scan_due: boolean;
  scan_valid: boolean;
  scan_tick: tick_t;
  scan_word: word_t;
  scan_added: word_t;
  alloc_valid: boolean;
  alloc_entry: entry_t;
  alloc_word: word_t;

  -- entries and chunks
  entry: array [entry_t] of entry_state_t;
  chunk: array [chunk_t] of chunk_state_t;
  filling: boolean;
  fill_entry: entry_t;
  fill_chunk: chunk_t;
  fill_seq: seq_t;
  offered: boolean;
  offer: ingress_t;
  offer_timer: timer_t;
  offer_duplicated: boolean;
  offer_lag: boolean;

  -- release read and free walk
  walk_valid: boolean;
  walk_entry: entry_t;
  walk_chunk: chunk_t;

-- Helpers

function row(t: tick_t): row_t;
begin
  return t % ROWS;
end;

function running(e: entry_t): boolean;
begin
  if entry[e].life != FILLING & entry[e].life != LIVE then
    return false;
  end;
  return entry[e].timed;
end;

function no_pending(e: entry_t): boolean;
begin
  return !entry[e].pending[0] & !entry[e].pending[1];
end;

function free_chunk(): report_t;
begin
  for c: chunk_t do
    if chunk[c].free then
      return c;
    end;
  end;
  return CHUNKS;
end;

function free_entry(): report_t;
begin
  for e: entry_t do
    if entry[e].life = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function clear_word(): word_t;
var
  w: word_t;
begin
  for e: entry_t do
    w[e] := false;
  end;
  return w;
end;

-- Mark entries whose expiry tick has just been reached

procedure mark_due(t: tick_t);
var
  count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if running(e) & !entry[e].due & entry[e].expiry = t then
      count := count + 1;
    end;
  end;
  for e: entry_t do
    if running(e) & !entry[e].due & entry[e].expiry = t then
      entry[e].due := true;
      entry[e].waiting := true;
      entry[e].late := 0;
      entry[e].others := count - 1;
    end;
  end;
end;

-- Start a release once

procedure start_release(e: entry_t; expired: boolean);
begin
  alias x: entry[e] do
    assert x.life = LIVE "release of an entry that is not live";
    if expired then
      assert x.due "timer fires early";
    end;
    x.life := RELEASING;
    x.queued := false;
    undefine x.queued_generation;
    x.held := false;
    x.walked := false;
    x.waiting := false;
    undefine x.late;
    undefine x.others;
  end;
end;

startstate
begin
  phase := 0;
  since := TICK_SPACING;
  tick := 0;
  for r: row_t do
    wheel[r] := clear_word();
  end;
  scan_due := false;
  scan_valid := false;
  undefine scan_tick;
  undefine scan_word;
  undefine scan_added;
  alloc_valid := false;
  undefine alloc_entry;
  undefine alloc_word;
  for e: entry_t do
    undefine entry[e];
    entry[e].life := FREE;
    entry[e].queued := false;
    entry[e].held := false;
    entry[e].pending[0] := false;
    entry[e].pending[1] := false;
    entry[e].generation := false;
    entry[e].due := false;
    entry[e].waiting := false;
  end;
  for c: chunk_t do
    undefine chunk[c];
    chunk[c].free := true;
  end;
  filling := false;
  undefine fill_entry;
  undefine fill_chunk;
  undefine fill_seq;
  offered := false;
  undefine offer;
  undefine offer_timer;
  undefine offer_duplicated;
  undefine offer_lag;
  walk_valid := false;
  undefine walk_entry;
  undefine walk_chunk;
end;

-- Latch the PDCP input of a phase-0 cycle

ruleset kind: ingress_t; timer: timer_t; duplicated: boolean; lag: boolean do
  rule "PDCP offers a beat at phase 0"
    phase = 0 & !offered &
    ((kind != FIRST & kind != LAST_FIRST) -> (timer = 0 & !duplicated & !lag)) &
    (timer = 0 -> !lag) &
    (lag -> (since < HUB_DELAY | since = TICK_SPACING)) &
    (kind = NEXT -> filling & fill_seq < SDU_CHUNKS - 1 & free_chunk() < CHUNKS) &
    ((kind = LAST | kind = LAST_FIRST) -> filling) &
    (kind = FIRST -> !filling) &
    ((kind = FIRST | kind = LAST_FIRST) -> free_entry() < ENTRIES & free_chunk() < CHUNKS)
  ==>
  begin
    offered := true;
    offer := kind;
    offer_timer := timer;
    offer_duplicated := duplicated;
    offer_lag := lag;
  end;
end;

-- Run one clock cycle with its tick and reports

ruleset advance: boolean; report_a: report_t; report_b: report_t do
  rule "cycle"
    (phase != 0 | offered) &
    (advance -> since = TICK_SPACING) &
    (phase = 0 -> (offer_lag -> (advance | since < HUB_DELAY))) &
    (report_a < ENTRIES -> (entry[report_a].pending[0] &
       (entry[report_a].life = LIVE | entry[report_a].life = RELEASING))) &
    (report_b < ENTRIES -> (entry[report_b].pending[1] &
       (entry[report_b].life = LIVE | entry[report_b].life = RELEASING)))
  ==>
  var
    elapsed: since_t;
    retire: report_t;
    queue_set: word_t;
    reported: array [leg_t] of report_t;
    e: entry_t;
    c: chunk_t;
    x0: tick_t;
    kind: ingress_t;
  begin
    kind := IDLE;
    if offered then
      kind := offer;
    end;
    queue_set := clear_word();
    reported[0] := report_a;
    reported[1] := report_b;

    -- Take the tick
    if advance then
      tick := (tick + 1) % TICKS;
      scan_due := true;
      elapsed := 0;
      mark_due(tick);
    else
      elapsed := since;
    end;

    -- Pick the queued expiry to retire in this cycle
    retire := ENTRIES;
    for i: entry_t do
      if retire = ENTRIES & entry[i].queued then
        retire := i;
      end;
    end;

    -- Run the wheel slots of this phase
    switch phase
    case 1:
      -- Read the row of the new tick
      if scan_due then
        scan_valid := true;
        scan_tick := tick;
        scan_word := wheel[row(tick)];
        scan_added := clear_word();
        scan_due := false;
      end;
    case 2:
      -- Decide every bit of the scanned row at once
      if scan_valid then
        for i: entry_t do
          if scan_word[i] then
            if running(i) & entry[i].expiry = scan_tick then
              queue_set[i] := true;
              scan_word[i] := false;
            elsif running(i) & row(entry[i].expiry) = row(scan_tick) then
              cover true "bit kept for a later lap";
              scan_word[i] := true;
            else
              cover running(i) "stale bit of a reused entry cleared";
              scan_word[i] := false;
            end;
          end;
        end;
      end;
      -- Write the allocation's bit
      if alloc_valid then
        e := alloc_entry;
        x0 := entry[e].expiry;
        -- Queue at once when the scan has already read this tick's row
        if x0 = tick & !scan_due then
          cover true "allocation queued directly";
          queue_set[e] := true;
        else
          alloc_word[e] := true;
          wheel[row(x0)] := alloc_word;
          if scan_valid & row(scan_tick) = row(x0) then
            cover true "allocation ORed into the scan write-back";
            scan_added[e] := true;
          end;
        end;
        alloc_valid := false;
        undefine alloc_entry;
        undefine alloc_word;
      end;
    case 3:
      -- Write back the row with the allocations made since its read
      if scan_valid then
        for i: entry_t do
          wheel[row(scan_tick)][i] := scan_word[i] | scan_added[i];
        end;
        scan_valid := false;
        undefine scan_tick;
        undefine scan_word;
        undefine scan_added;
      end;
    else
    end;

    -- Release read and free walk
    if phase = 1 & !walk_valid then
      for i: entry_t do
        if !walk_valid & entry[i].life = RELEASING & !entry[i].walked then
          walk_valid := true;
          walk_entry := i;
          walk_chunk := entry[i].head;
        end;
      end;
    elsif phase = 3 & walk_valid then
      c := walk_chunk;
      assert !chunk[c].free "free walk frees a free chunk";
      assert chunk[c].owner = walk_entry "free walk frees another entry's chunk";
      chunk[c].free := true;
      if chunk[c].last then
        entry[walk_entry].walked := true;
        walk_valid := false;
        undefine walk_entry;
        undefine walk_chunk;
      else
        walk_chunk := chunk[c].next;
      end;
      undefine chunk[c].owner;
      undefine chunk[c].next;
      undefine chunk[c].last;
    end;

    -- Return released handles
    for i: entry_t do
      if entry[i].life = RELEASING & entry[i].walked & no_pending(i) then
        assert !entry[i].queued "queued expiry left on a free entry";
        entry[i].life := FREE;
        undefine entry[i].timed;
        undefine entry[i].expiry;
        undefine entry[i].head;
        undefine entry[i].walked;
        entry[i].due := false;
      end;
    end;

    -- Apply reports, then the retired expiry, in one cycle
    for i: entry_t do
      alias x: entry[i] do
        for l: leg_t do
          if reported[l] = i then
            x.pending[l] := false;
          end;
        end;
        if retire = i then
          cover reported[0] = i | reported[1] = i "report and expiry in one cycle";
          cover x.others > 0 "expiry behind another of the same tick";
          assert x.queued_generation = x.generation "stale expiry discards a reused entry";
          assert x.due "timer fires early";
          x.queued := false;
          undefine x.queued_generation;
          x.waiting := false;
          undefine x.late;
          undefine x.others;
          switch x.life
          case FILLING:
            cover true "expiry held over filling";
            x.held := true;
          case LIVE:
            start_release(i, !no_pending(i));
          else
            error "stale expiry reaches a released entry";
          end;
        elsif x.life = LIVE & no_pending(i) & (reported[0] = i | reported[1] = i) then
          cover reported[0] = i & reported[1] = i "both legs report in one cycle";
          start_release(i, false);
        end;
      end;
    end;

    -- Set new queued expiries; a release in this cycle wins
    for i: entry_t do
      if queue_set[i] & (entry[i].life = FILLING | entry[i].life = LIVE) then
        entry[i].queued := true;
        entry[i].queued_generation := entry[i].generation;
      end;
    end;

    -- Write the last link word; the handle is issued
    if kind = LAST | kind = LAST_FIRST then
      e := fill_entry;
      chunk[fill_chunk].owner := e;
      chunk[fill_chunk].last := true;
      alias x: entry[e] do
        assert x.life = FILLING "fill ends on an entry that is not filling";
        x.life := LIVE;
        if x.held then
          x.held := false;
          start_release(e, !no_pending(e));
        end;
      end;
      filling := false;
      undefine fill_entry;
      undefine fill_chunk;
      undefine fill_seq;
    end;

    -- Take the next chunk
    if kind = NEXT then
      c := free_chunk();
      chunk[fill_chunk].owner := fill_entry;
      chunk[fill_chunk].last := false;
      chunk[fill_chunk].next := c;
      chunk[c].free := false;
      fill_chunk := c;
      fill_seq := fill_seq + 1;
    end;

    -- Allocate an entry and read its wheel row
    if kind = FIRST | kind = LAST_FIRST then
      e := free_entry();
      c := free_chunk();
      chunk[c].free := false;
      alias x: entry[e] do
        x.life := FILLING;
        x.timed := offer_timer != 0;
        x.queued := false;
        undefine x.queued_generation;
        x.held := false;
        -- Leg 0 stands for the primary leg
        x.pending[0] := true;
        x.pending[1] := offer_duplicated;
        x.head := c;
        undefine x.walked;
        x.generation := !x.generation;
        x.due := false;
        x.waiting := false;
        if x.timed then
          if offer_lag then
            x0 := (tick + TICKS - 1 + offer_timer) % TICKS;
          else
            x0 := (tick + offer_timer) % TICKS;
          end;
          x.expiry := x0;
          if x0 = tick then
            x.due := true;
            x.waiting := true;
            x.late := elapsed;
            x.others := 0;
            for i: entry_t do
              if i != e & running(i) & entry[i].due & entry[i].expiry = x0 then
                x.others := x.others + 1;
                if entry[i].waiting then
                  entry[i].others := entry[i].others + 1;
                end;
              end;
            end;
          end;
          alloc_valid := true;
          alloc_entry := e;
          alloc_word := wheel[row(x0)];
        else
          undefine x.expiry;
        end;
      end;
      filling := true;
      fill_entry := e;
      fill_chunk := c;
      fill_seq := 0;
    end;

    -- Count cycles of waiting expiries
    for i: entry_t do
      if entry[i].waiting then
        assert entry[i].late < EXPIRY_LATENCY + entry[i].others "expiry lost or late";
        entry[i].late := entry[i].late + 1;
      end;
    end;

    -- Advance the frame
    offered := false;
    undefine offer;
    undefine offer_timer;
    undefine offer_duplicated;
    undefine offer_lag;
    phase := (phase + 1) % 4;
    if advance then
      since := 1;
    elsif since < TICK_SPACING then
      since := since + 1;
    end;
  end;
end;

-- Properties

invariant "a queued expiry belongs to a running entry"
  forall e: entry_t do
    entry[e].queued -> (entry[e].life = FILLING | entry[e].life = LIVE)
  end;

invariant "a due expiry is waiting, queued or held"
  forall e: entry_t do
    ((entry[e].life = FILLING | entry[e].life = LIVE) & entry[e].due) ->
      (entry[e].waiting | entry[e].queued | entry[e].held)
  end;

invariant "a free chunk has no owner"
  forall c: chunk_t do
    chunk[c].free -> isundefined(chunk[c].owner)
  end;
