-- ============================================================================
-- wpq_pipeline.m : bank match, write and drain stages, cycle by cycle
-- ============================================================================

const
  ECO_FIX       : false;
  OPEN_SET_WINS : true;

  SOURCES       : 2;
  SLOTS         : 2;
  LINES         : 2;
  WRITES        : 3;
  DRAIN_CREDITS : 2;

type
  source_t : 0 .. SOURCES - 1;
  slot_t   : 0 .. SLOTS - 1;
  used_t   : 0 .. SLOTS;
  entry_t  : 0 .. SOURCES * SLOTS - 1;
  line_t   : 0 .. LINES - 1;
  half_t   : 0 .. 1;
  issued_t : 0 .. WRITES;
  value_t  : 0 .. SOURCES * WRITES;
  seq_t    : 0 .. SOURCES * WRITES;
  credit_t : 0 .. DRAIN_CREDITS;
  beat_t   : enum { IDLE, FIRST, SECOND };
  action_t : enum { MERGE, LINK_BLOCKED, ALLOCATE };

  -- data and expect hold a write id per half, 0 where the mask bit is clear
  entry_r : record
    valid     : boolean;
    line      : line_t;
    draining  : boolean;
    youngest  : boolean;
    linked    : boolean;
    successor : entry_t;
    blocked   : boolean;
    open      : boolean;
    data      : array [half_t] of value_t;
    expect    : array [half_t] of value_t;
    first     : seq_t;
    last      : seq_t;
  end;

  write_r : record
    valid    : boolean;
    entry    : entry_t;
    half     : half_t;
    value    : value_t;
    enable   : boolean;
    allocate : boolean;
  end;

  drain_r : record
    valid : boolean;
    entry : entry_t;
    data  : array [half_t] of value_t;
  end;

var
  -- bank tables
  entries      : array [entry_t] of entry_r;
  head         : array [source_t] of slot_t;
  tail         : array [source_t] of slot_t;
  used         : array [source_t] of used_t;
  recorded     : array [source_t] of entry_t;
  rr           : source_t;
  credits      : credit_t;

  -- stage registers
  write_stage  : write_r;
  drain_stage  : drain_r;

  -- front end as seen from the bank
  entry_credit : array [source_t] of used_t;
  second_due   : array [source_t] of boolean;
  issued       : array [source_t] of issued_t;

  -- arrival and media order per line
  arrived      : array [line_t] of seq_t;
  media_done   : array [line_t] of seq_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function source_of(e : entry_t) : source_t;
begin
  return e / SLOTS;
end;

function eligible(e : entry_t) : boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  return !entries[e].draining & !entries[e].open & !entries[e].blocked;
end;

function quiet() : boolean;
begin
  return !write_stage.valid & !drain_stage.valid
       & forall e : entry_t do !entries[e].valid end
       & forall s : source_t do issued[s] = WRITES & !second_due[s] end;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- The beat given is the content of the bank's input register in this cycle,
-- so the match stage sees it now. Every decision reads registered state,
-- and the updates are applied afterwards as at one clock edge.
procedure cycle(beat : beat_t; src : source_t; line : line_t; enable : boolean; credit_back : boolean);
var
  freeing       : boolean;
  free_entry    : entry_t;
  unblock       : boolean;
  unblock_entry : entry_t;
  picked        : boolean;
  pick_entry    : entry_t;
  hit           : boolean;
  hit_entry     : entry_t;
  vetoed        : boolean;
  action        : action_t;
  target        : entry_t;
  clearing      : boolean;
  clear_entry   : entry_t;
  next_write    : write_r;
  next_drain    : drain_r;
  s             : source_t;
  e             : entry_t;
  id            : value_t;
  seq           : seq_t;
begin
  -- drain stage: the entry picked last cycle
  freeing := drain_stage.valid;
  unblock := false;
  if freeing then
    free_entry := drain_stage.entry;
    unblock := entries[free_entry].linked;
    if unblock then
      unblock_entry := entries[free_entry].successor;
    end;
  end;

  -- drain pick, round robin over source heads
  picked := false;
  if credits > 0 then
    for k : source_t do
      s := (rr + k) % SOURCES;
      if !picked & used[s] > 0 then
        e := s * SLOTS + head[s];
        if eligible(e) then
          picked := true;
          pick_entry := e;
        end;
      end;
    end;
  end;

  -- read issued at this edge returns the word before this edge's write
  undefine next_drain;
  next_drain.valid := false;
  if picked then
    next_drain.valid := true;
    next_drain.entry := pick_entry;
    next_drain.data := entries[pick_entry].data;
  end;

  -- Match stage. As in the bank's OR of per-entry hits, a draining entry
  -- takes no part, so one that still holds the youngest flag is ignored.
  hit := false;
  vetoed := false;
  if beat = FIRST then
    for x : entry_t do
      if entries[x].valid & !entries[x].draining then
        if entries[x].line = line & entries[x].youngest then
          hit := true;
          hit_entry := x;
        end;
      end;
    end;
    if hit & ECO_FIX & picked then
      vetoed := (pick_entry = hit_entry) & (source_of(hit_entry) = src);
    end;
    action := ALLOCATE;
    if hit & !vetoed then
      if source_of(hit_entry) = src then
        action := MERGE;
      else
        action := LINK_BLOCKED;
      end;
    end;
  end;

  -- macro write from the write stage register
  clearing := false;
  if write_stage.valid then
    e := write_stage.entry;
    if write_stage.half = 0 then
      if write_stage.enable then
        entries[e].data[0] := write_stage.value;
      elsif write_stage.allocate then
        entries[e].data[0] := 0;
      end;
      if write_stage.allocate then
        entries[e].data[1] := 0;
      end;
    else
      if write_stage.enable then
        entries[e].data[1] := write_stage.value;
      end;
      clearing := true;
      clear_entry := e;
    end;
  end;

  -- open flag clear first, so that a set at this edge wins
  if clearing then
    if entries[clear_entry].valid then
      entries[clear_entry].open := false;
    end;
  end;

  -- free the drained entry and unblock its successor
  if freeing then
    s := source_of(free_entry);
    media_done[entries[free_entry].line] := entries[free_entry].last;
    undefine entries[free_entry];
    entries[free_entry].valid := false;
    head[s] := (head[s] + 1) % SLOTS;
    used[s] := used[s] - 1;
    entry_credit[s] := entry_credit[s] + 1;
    if unblock then
      entries[unblock_entry].blocked := false;
    end;
  end;

  -- picked entry drains in the next cycle
  if picked then
    entries[pick_entry].draining := true;
    credits := credits - 1;
    rr := (source_of(pick_entry) + 1) % SOURCES;
  end;
  if credit_back then
    credits := credits + 1;
  end;

  -- table update from the match
  undefine next_write;
  next_write.valid := false;
  if beat = FIRST then
    issued[src] := issued[src] + 1;
    id := src * WRITES + issued[src];
    seq := arrived[line] + 1;
    arrived[line] := seq;
    second_due[src] := true;
    entry_credit[src] := entry_credit[src] - 1;
    if action = MERGE then
      target := hit_entry;
      if OPEN_SET_WINS | !clearing then
        entries[target].open := true;
      elsif clear_entry != target then
        entries[target].open := true;
      end;
      entries[target].last := seq;
      if enable then
        entries[target].expect[0] := id;
      end;
      entry_credit[src] := entry_credit[src] + 1;
    else
      target := src * SLOTS + tail[src];
      tail[src] := (tail[src] + 1) % SLOTS;
      used[src] := used[src] + 1;
      entries[target].valid := true;
      entries[target].line := line;
      entries[target].draining := false;
      entries[target].youngest := true;
      entries[target].linked := false;
      entries[target].blocked := action = LINK_BLOCKED;
      entries[target].open := true;
      entries[target].expect[0] := enable ? id : 0;
      entries[target].expect[1] := 0;
      entries[target].first := seq;
      entries[target].last := seq;
      -- The refused entry sets its own open flag and keeps the youngest
      -- flag through its drain cycle, as the bank's entry does.
      if vetoed then
        entries[hit_entry].open := true;
      elsif hit then
        entries[hit_entry].youngest := false;
        if action = LINK_BLOCKED then
          entries[hit_entry].linked := true;
          entries[hit_entry].successor := target;
        end;
      end;
    end;
    recorded[src] := target;
    next_write.valid := true;
    next_write.entry := target;
    next_write.half := 0;
    next_write.value := id;
    next_write.enable := enable;
    next_write.allocate := action != MERGE;
  elsif beat = SECOND then
    id := src * WRITES + issued[src];
    target := recorded[src];
    if enable & entries[target].valid then
      entries[target].expect[1] := id;
    end;
    second_due[src] := false;
    undefine recorded[src];
    next_write.valid := true;
    next_write.entry := target;
    next_write.half := 1;
    next_write.value := id;
    next_write.enable := enable;
    next_write.allocate := false;
  end;

  write_stage := next_write;
  drain_stage := next_drain;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure reset();
begin
  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for s : source_t do
    head[s] := 0;
    tail[s] := 0;
    used[s] := 0;
    undefine recorded[s];
    entry_credit[s] := SLOTS;
    second_due[s] := false;
    issued[s] := 0;
  end;
  for l : line_t do
    arrived[l] := 0;
    media_done[l] := 0;
  end;
  rr := 0;
  credits := DRAIN_CREDITS;
  undefine write_stage;
  write_stage.valid := false;
  undefine drain_stage;
  drain_stage.valid := false;
end;

startstate "reset"
  reset();
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

-- A drain credit comes back only for a line that has left the bank.
ruleset credit_back : boolean do

  rule "idle cycle"
    !credit_back | DRAIN_CREDITS - credits - (drain_stage.valid ? 1 : 0) > 0
  ==>
    cycle(IDLE, 0, 0, false, credit_back);
  end;

  ruleset src : source_t; line : line_t; enable : boolean do
    rule "first beat"
      (!credit_back | DRAIN_CREDITS - credits - (drain_stage.valid ? 1 : 0) > 0)
      & issued[src] < WRITES & !second_due[src] & entry_credit[src] > 0
    ==>
      cycle(FIRST, src, line, enable, credit_back);
    end;
  end;

  ruleset src : source_t; enable : boolean do
    rule "second beat"
      (!credit_back | DRAIN_CREDITS - credits - (drain_stage.valid ? 1 : 0) > 0)
      & second_due[src]
    ==>
      cycle(SECOND, src, 0, enable, credit_back);
    end;
  end;

end;

-- Every write has drained: begin again, so that only a stuck queue stutters.
rule "all written, begin again"
  quiet()
==>
  reset();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- erratum: a merge matched in its entry's pick cycle lands after the read
invariant "drained line carries every merged write"
  drain_stage.valid ->
    forall h : half_t do
      drain_stage.data[h] = entries[drain_stage.entry].expect[h]
    end;

invariant "media order is bank arrival order"
  drain_stage.valid ->
    entries[drain_stage.entry].first = media_done[entries[drain_stage.entry].line] + 1;

invariant "no completed write left behind"
  quiet() -> forall l : line_t do media_done[l] = arrived[l] end;

invariant "beat writes a live entry"
  write_stage.valid ->
    entries[write_stage.entry].valid;

-- a draining entry may still hold the flag beside the new youngest entry
invariant "one youngest pending entry per line"
  forall l : line_t do
    (exists e : entry_t do entries[e].valid & entries[e].line = l end)
    ->
    (exists e : entry_t do
       entries[e].valid & entries[e].line = l & entries[e].youngest
       & forall f : entry_t do
           (entries[f].valid & f != e & entries[f].line = l & !entries[f].draining) -> !entries[f].youngest
         end
     end)
  end;

invariant "successor is a blocked entry of the same line"
  forall e : entry_t do
    (entries[e].valid & entries[e].linked) ->
      (entries[entries[e].successor].valid
       & entries[entries[e].successor].line = entries[e].line
       & entries[entries[e].successor].blocked)
  end;

invariant "blocked entry has a predecessor that links to it"
  forall e : entry_t do
    (entries[e].valid & entries[e].blocked) ->
      exists p : entry_t do
        entries[p].valid & entries[p].linked & entries[p].successor = e
      end
  end;

invariant "entry credits match entries held"
  forall s : source_t do
    entry_credit[s] + used[s] = SLOTS
  end;
