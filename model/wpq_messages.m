-- ============================================================================
-- wpq_messages.m : messages between hosts, front end, bank and media
-- ============================================================================

const
  SOURCES       : 2;
  SLOTS         : 2;
  LINES         : 2;
  WRITES        : 2;
  DRAIN_CREDITS : 2;
  QUEUE_DEPTH   : 3;

type
  source_t : 0 .. SOURCES - 1;
  slot_t   : 0 .. SLOTS - 1;
  used_t   : 0 .. SLOTS;
  entry_t  : 0 .. SOURCES * SLOTS - 1;
  line_t   : scalarset(LINES);
  half_t   : 0 .. 1;
  issued_t : 0 .. WRITES;
  value_t  : 0 .. SOURCES * WRITES;
  seq_t    : 0 .. SOURCES * WRITES;
  credit_t : 0 .. DRAIN_CREDITS;
  index_t  : 0 .. QUEUE_DEPTH - 1;
  depth_t  : 0 .. QUEUE_DEPTH;
  kind_t   : enum { FIRST_BEAT, SECOND_BEAT, COMPLETION, DRAINED, MEDIA_WRITE };
  enables_t : enum { LOW_HALF, HIGH_HALF };

  -- data holds a write id per half, 0 where the mask bit is clear. A first
  -- beat carries its own half in data[0] and, for the data check only, the
  -- write's second half in data[1].
  message_r : record
    kind  : kind_t;
    src   : source_t;
    line  : line_t;
    id    : value_t;
    data  : array [half_t] of value_t;
    first : seq_t;
    last  : seq_t;
  end;

  queue_r : record
    count : depth_t;
    items : array [index_t] of message_r;
  end;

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
    first     : seq_t;
    last      : seq_t;
  end;

var
  -- hosts
  issued        : array [source_t] of issued_t;
  completed     : array [source_t] of issued_t;

  -- channels
  host_to_fe    : array [source_t] of queue_r;
  fe_to_bank    : queue_r;
  completions   : array [source_t] of queue_r;
  free_credits  : array [source_t] of used_t;
  merge_credits : array [source_t] of used_t;
  drained       : queue_r;
  drain_credits : credit_t;
  to_media      : queue_r;

  -- front end
  entry_credit  : array [source_t] of used_t;

  -- bank
  entries       : array [entry_t] of entry_r;
  head          : array [source_t] of slot_t;
  tail          : array [source_t] of slot_t;
  used          : array [source_t] of used_t;
  recorded      : array [source_t] of entry_t;
  credits       : credit_t;

  -- order and data per line
  arrived       : array [line_t] of seq_t;
  media_done    : array [line_t] of seq_t;
  golden        : array [line_t] of array [half_t] of value_t;
  memory        : array [line_t] of array [half_t] of value_t;

-- ----------------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------------

procedure push(var q : queue_r; m : message_r);
begin
  if q.count = QUEUE_DEPTH then
    error "channel overflow";
  end;
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_r);
begin
  for i : index_t do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

procedure empty_queue(var q : queue_r);
begin
  undefine q;
  q.count := 0;
end;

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

function draining_entry() : boolean;
begin
  return exists e : entry_t do entries[e].valid & entries[e].draining end;
end;

function first_beats_in_flight(s : source_t) : used_t;
var
  n : used_t;
begin
  n := 0;
  for i : index_t do
    if i < fe_to_bank.count then
      if fe_to_bank.items[i].kind = FIRST_BEAT & fe_to_bank.items[i].src = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return fe_to_bank.count = 0 & drained.count = 0 & to_media.count = 0
       & drain_credits = 0
       & forall e : entry_t do !entries[e].valid end
       & forall s : source_t do
           issued[s] = WRITES & completed[s] = WRITES
           & host_to_fe[s].count = 0 & completions[s].count = 0
           & free_credits[s] = 0 & merge_credits[s] = 0
         end;
end;

procedure reset();
begin
  for s : source_t do
    issued[s] := 0;
    completed[s] := 0;
    empty_queue(host_to_fe[s]);
    empty_queue(completions[s]);
    free_credits[s] := 0;
    merge_credits[s] := 0;
    entry_credit[s] := SLOTS;
    head[s] := 0;
    tail[s] := 0;
    used[s] := 0;
    undefine recorded[s];
  end;
  empty_queue(fe_to_bank);
  empty_queue(drained);
  empty_queue(to_media);
  drain_credits := 0;
  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  credits := DRAIN_CREDITS;
  for l : line_t do
    arrived[l] := 0;
    media_done[l] := 0;
    for h : half_t do
      golden[l][h] := 0;
      memory[l][h] := 0;
    end;
  end;
end;

startstate "reset"
  reset();
end;

-- ----------------------------------------------------------------------------
-- Hosts
-- ----------------------------------------------------------------------------

ruleset s : source_t; l : line_t; enables : enables_t do
  rule "host sends a line"
    issued[s] < WRITES & host_to_fe[s].count = 0
  ==>
  var
    m : message_r;
  begin
    issued[s] := issued[s] + 1;
    undefine m;
    m.kind := FIRST_BEAT;
    m.src := s;
    m.line := l;
    m.id := s * WRITES + issued[s];
    m.data[0] := enables = LOW_HALF ? m.id : 0;
    m.data[1] := enables = HIGH_HALF ? m.id : 0;
    push(host_to_fe[s], m);
    undefine m;
    m.kind := SECOND_BEAT;
    m.src := s;
    m.id := s * WRITES + issued[s];
    m.data[0] := enables = HIGH_HALF ? m.id : 0;
    push(host_to_fe[s], m);
  end;
end;

ruleset s : source_t do
  rule "host takes a completion"
    completions[s].count > 0
  ==>
  var
    m : message_r;
  begin
    m := completions[s].items[0];
    pop(completions[s]);
    if m.kind != COMPLETION | m.id != s * WRITES + completed[s] + 1 then
      error "host: unexpected completion";
    end;
    completed[s] := completed[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Front end
-- ----------------------------------------------------------------------------

-- A first beat leaves only with its second beat held and an entry credit.
-- Its completion is returned as it leaves, the order point.
ruleset s : source_t do
  rule "front end sends a first beat"
    host_to_fe[s].count = 2 & fe_to_bank.count < QUEUE_DEPTH
    & entry_credit[s] > 0
  ==>
  var
    m : message_r;
    c : message_r;
  begin
    m := host_to_fe[s].items[0];
    if m.kind != FIRST_BEAT then
      error "front end: line does not start with a first beat";
    end;
    pop(host_to_fe[s]);
    entry_credit[s] := entry_credit[s] - 1;
    push(fe_to_bank, m);
    undefine c;
    c.kind := COMPLETION;
    c.src := s;
    c.line := m.line;
    c.id := m.id;
    push(completions[s], c);
  end;

  rule "front end sends a second beat"
    host_to_fe[s].count = 1 & fe_to_bank.count < QUEUE_DEPTH
  ==>
  begin
    if host_to_fe[s].items[0].kind != SECOND_BEAT then
      error "front end: second beat expected";
    end;
    push(fe_to_bank, host_to_fe[s].items[0]);
    pop(host_to_fe[s]);
  end;

  rule "front end takes a free credit"
    free_credits[s] > 0
  ==>
  begin
    if entry_credit[s] = SLOTS then
      error "front end: credit beyond the bank's entries";
    end;
    free_credits[s] := free_credits[s] - 1;
    entry_credit[s] := entry_credit[s] + 1;
  end;

  rule "front end takes a merge credit"
    merge_credits[s] > 0
  ==>
  begin
    if entry_credit[s] = SLOTS then
      error "front end: credit beyond the bank's entries";
    end;
    merge_credits[s] := merge_credits[s] - 1;
    entry_credit[s] := entry_credit[s] + 1;
  end;
end;

rule "front end sends a drained line to media"
  drained.count > 0 & to_media.count = 0
==>
var
  m : message_r;
begin
  m := drained.items[0];
  if m.kind != DRAINED then
    error "front end: drained line expected";
  end;
  pop(drained);
  m.kind := MEDIA_WRITE;
  push(to_media, m);
  drain_credits := drain_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------

rule "bank takes a beat"
  fe_to_bank.count > 0
==>
var
  m      : message_r;
  s      : source_t;
  hit    : boolean;
  found  : entry_t;
  target : entry_t;
  seq    : seq_t;
begin
  m := fe_to_bank.items[0];
  pop(fe_to_bank);
  s := m.src;

  if m.kind = FIRST_BEAT then
    if !isundefined(recorded[s]) then
      error "bank: first beat before the previous second beat";
    end;
    seq := arrived[m.line] + 1;
    arrived[m.line] := seq;
    for h : half_t do
      if m.data[h] != 0 then
        golden[m.line][h] := m.data[h];
      end;
    end;

    hit := false;
    for e : entry_t do
      if entries[e].valid then
        if entries[e].line = m.line & entries[e].youngest then
          hit := true;
          found := e;
        end;
      end;
    end;

    if hit & source_of(found) = s & !entries[found].draining then
      target := found;
      entries[target].open := true;
      entries[target].last := seq;
      if m.data[0] != 0 then
        entries[target].data[0] := m.data[0];
      end;
      merge_credits[s] := merge_credits[s] + 1;
    else
      if used[s] = SLOTS then
        error "bank: first beat without a free entry";
      end;
      target := s * SLOTS + tail[s];
      tail[s] := (tail[s] + 1) % SLOTS;
      used[s] := used[s] + 1;
      entries[target].valid := true;
      entries[target].line := m.line;
      entries[target].draining := false;
      entries[target].youngest := true;
      entries[target].linked := false;
      entries[target].blocked := false;
      entries[target].open := true;
      entries[target].data[0] := m.data[0];
      entries[target].data[1] := 0;
      entries[target].first := seq;
      entries[target].last := seq;
      if hit then
        entries[found].youngest := false;
        if !entries[found].draining then
          entries[found].linked := true;
          entries[found].successor := target;
          entries[target].blocked := true;
        end;
      end;
    end;
    recorded[s] := target;

  elsif m.kind = SECOND_BEAT then
    if isundefined(recorded[s]) then
      error "bank: second beat without a first";
    end;
    target := recorded[s];
    if !entries[target].valid | !entries[target].open then
      error "bank: second beat for an entry that is not open";
    end;
    if m.data[0] != 0 then
      entries[target].data[1] := m.data[0];
    end;
    entries[target].open := false;
    undefine recorded[s];

  else
    error "bank: unexpected message from the front end";
  end;
end;

-- One line is read at a time, so lines leave in pick order.
ruleset s : source_t do
  rule "bank picks a head"
    credits > 0 & used[s] > 0 & !draining_entry() & eligible(s * SLOTS + head[s])
  ==>
  begin
    entries[s * SLOTS + head[s]].draining := true;
    credits := credits - 1;
  end;
end;

ruleset e : entry_t do
  rule "bank drains the picked entry"
    entries[e].valid & entries[e].draining
  ==>
  var
    m : message_r;
    s : source_t;
  begin
    undefine m;
    m.kind := DRAINED;
    m.src := source_of(e);
    m.line := entries[e].line;
    m.data := entries[e].data;
    m.first := entries[e].first;
    m.last := entries[e].last;
    if drained.count = DRAIN_CREDITS then
      error "bank: drained line without a drain credit";
    end;
    push(drained, m);
    if entries[e].linked then
      entries[entries[e].successor].blocked := false;
    end;
    s := source_of(e);
    undefine entries[e];
    entries[e].valid := false;
    head[s] := (head[s] + 1) % SLOTS;
    used[s] := used[s] - 1;
    free_credits[s] := free_credits[s] + 1;
  end;
end;

rule "bank takes a drain credit"
  drain_credits > 0
==>
begin
  if credits = DRAIN_CREDITS then
    error "bank: drain credit beyond its pool";
  end;
  drain_credits := drain_credits - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Media
-- ----------------------------------------------------------------------------

rule "media takes a line"
  to_media.count > 0
==>
var
  m : message_r;
begin
  m := to_media.items[0];
  pop(to_media);
  if m.kind != MEDIA_WRITE then
    error "media: unexpected message";
  end;
  for h : half_t do
    if m.data[h] != 0 then
      memory[m.line][h] := m.data[h];
    end;
  end;
  media_done[m.line] := m.last;
end;

rule "all written, begin again"
  quiet()
==>
  reset();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "media order is bank arrival order"
  to_media.count > 0 ->
    to_media.items[0].first = media_done[to_media.items[0].line] + 1;

invariant "media ends with the last completed write"
  quiet() ->
    forall l : line_t do
      media_done[l] = arrived[l]
      & forall h : half_t do memory[l][h] = golden[l][h] end
    end;

invariant "entry belongs to one source and line"
  forall s : source_t do
    !isundefined(recorded[s]) ->
      (source_of(recorded[s]) = s & entries[recorded[s]].valid & entries[recorded[s]].open)
  end;

invariant "one youngest entry per line"
  forall l : line_t do
    (exists e : entry_t do entries[e].valid & entries[e].line = l end)
    ->
    (exists e : entry_t do
       entries[e].valid & entries[e].line = l & entries[e].youngest
       & forall f : entry_t do
           (entries[f].valid & f != e & entries[f].line = l) -> !entries[f].youngest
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

invariant "entry credits are conserved"
  forall s : source_t do
    entry_credit[s] + free_credits[s] + merge_credits[s] + used[s]
      + first_beats_in_flight(s) = SLOTS
  end;

invariant "drain credits are conserved"
  credits + drain_credits + drained.count
    + (draining_entry() ? 1 : 0) = DRAIN_CREDITS;
