-- Slice pipeline model

const
  CODES : 2;
  MISS_ENTRIES : 1;
  REPLAY_PLACES : 2;
  FILL_LIMIT : 2;
  STARVE_LIMIT : 2;
  WAIT_LIMIT : 16;

  -- rules that the design review found faulty
  FAULT_R1 : false;
  FAULT_R2 : false;
  FAULT_R3 : false;

  -- faults that each check must catch
  FAULT_FORWARD : false;
  FAULT_MERGE : false;
  FAULT_TRACK : false;
  FAULT_WORD_COMPARE : false;
  FAULT_OPEN_EDGE3 : false;
  FAULT_ANY_READY : false;
  FAULT_CREDIT : false;
  FAULT_FORWARD_COPY : false;
  FAULT_KEEP_PLACE : false;
  CHECK_TAGS : true;
  CHECK_COLLISION : true;

type
  Code : 0..CODES - 1;
  Arrival : 0..CODES;
  Entry : 0..MISS_ENTRIES - 1;
  Tag : 0..MISS_ENTRIES;
  Place : 0..REPLAY_PLACES - 1;
  Count : 0..REPLAY_PLACES;
  Value : enum { UNKNOWN, VALID0, VALID1, ABSENT };
  Word : array [Code] of Value;
  PlaceState : enum { PLACE_FREE, PLACE_WAITING, PLACE_ISSUED };

  InputStage : record
    valid : boolean;
    code : Code;
    watched : boolean;
  end;

  ReadStage : record
    valid : boolean;
    code : Code;
    watched : boolean;
    replay : boolean;
    place : Place;
    collided : boolean;
    output : Word;
    forwarded : boolean;
    forward : Word;
  end;

  MissEntry : record
    pending : boolean;
    code : Code;
    copy : Word;
    age : 0..FILL_LIMIT;
  end;

  ReplayPlace : record
    state : PlaceState;
    code : Code;
    watched : boolean;
    tag : Tag;
    ready : boolean;
  end;

  EntryTable : array [Entry] of MissEntry;

  Ahead : record
    valid : boolean;
    code : Code;
    tag : Tag;
  end;

var
  table : Word;
  outcome : Word;
  input : InputStage;
  read : ReadStage;
  entries : EntryTable;
  places : array [Place] of ReplayPlace;
  pointer : Place;
  credits : Count;
  starve : 0..STARVE_LIMIT;
  watch_active : boolean;
  watch_age : 0..WAIT_LIMIT;
  ahead : Ahead;

-- Functions

function translated(value : Value) : boolean;
begin
  return value != UNKNOWN;
end;

function occupancy() : Count;
var count : Count;
begin
  count := 0;
  if input.valid then
    count := count + 1;
  endif;
  if read.valid & !read.replay then
    count := count + 1;
  endif;
  for p : Place do
    if places[p].state != PLACE_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function pending_for(table : EntryTable; code : Code) : Tag;
begin
  for e : Entry do
    if table[e].pending & table[e].code = code then
      return e;
    endif;
  endfor;
  return MISS_ENTRIES;
end;

function first_free_entry(table : EntryTable) : Tag;
begin
  for e : Entry do
    if !table[e].pending then
      return e;
    endif;
  endfor;
  return MISS_ENTRIES;
end;

function first_free_place() : Count;
begin
  for p : Place do
    if places[p].state = PLACE_FREE then
      return p;
    endif;
  endfor;
  return REPLAY_PLACES;
end;

function any_ready() : boolean;
begin
  return exists p : Place do
    places[p].state = PLACE_WAITING & places[p].ready
  endexists;
end;

-- Choose the next ready place in round-robin order
function next_ready() : Count;
var p : Place;
begin
  p := pointer;
  for step : Place do
    if places[p].state = PLACE_WAITING & places[p].ready then
      return p;
    endif;
    p := (p + 1) % REPLAY_PLACES;
  endfor;
  return REPLAY_PLACES;
end;

procedure clear_place(p : Place);
begin
  places[p].state := PLACE_FREE;
  undefine places[p].code;
  undefine places[p].watched;
  undefine places[p].tag;
  undefine places[p].ready;
end;

procedure clear_entry(e : Entry);
begin
  entries[e].pending := false;
  undefine entries[e].code;
  undefine entries[e].copy;
  undefine entries[e].age;
end;

procedure clear_read();
begin
  read.valid := false;
  undefine read.code;
  undefine read.watched;
  undefine read.replay;
  undefine read.place;
  undefine read.collided;
  undefine read.output;
  undefine read.forwarded;
  undefine read.forward;
end;

procedure clear_input();
begin
  input.valid := false;
  undefine input.code;
  undefine input.watched;
end;

-- Apply one clock edge. Everything that the edge writes is computed from the
-- registers as they stand before it, so the table and the miss entries are
-- copied first and every decision reads the copies.

procedure edge(arrival : Arrival; watch : boolean; fill : Tag; value : Value);
var
  table_before : Word;
  fill_code : Code;
  fill_word : Word;
  word : Word;
  own : Value;
  result : boolean;
  result_value : Value;
  tag : Tag;
  ready : boolean;
  opened : Tag;
  opened_before : Tag;
  place : Count;
  issue : Count;
  probe : ReadStage;
  entries_before : EntryTable;
begin
  table_before := table;
  entries_before := entries;
  probe := read;

  -- Choose the replay from the places as they stand before the edge
  if input.valid then
    issue := REPLAY_PLACES;
  else
    issue := next_ready();
  endif;
  if any_ready() & issue = REPLAY_PLACES then
    if starve < STARVE_LIMIT then
      starve := starve + 1;
    endif;
  else
    starve := 0;
  endif;

  -- Age the pending entries
  for e : Entry do
    if entries[e].pending & entries[e].age < FILL_LIMIT then
      entries[e].age := entries[e].age + 1;
    endif;
  endfor;

  -- Age the watched probe
  if watch_active & watch_age < WAIT_LIMIT then
    watch_age := watch_age + 1;
  endif;

  -- Write the fill
  if fill != MISS_ENTRIES then
    fill_code := entries[fill].code;
    if outcome[fill_code] != UNKNOWN then
      error "second fill of a code";
    endif;
    outcome[fill_code] := value;
    fill_word := entries[fill].copy;
    fill_word[fill_code] := value;
    table := fill_word;
    for e : Entry do
      if e != fill & entries[e].pending & !FAULT_TRACK then
        entries[e].copy[fill_code] := value;
      endif;
    endfor;
    clear_entry(fill);
    for p : Place do
      if places[p].state = PLACE_WAITING then
        if places[p].tag = fill | places[p].tag = MISS_ENTRIES then
          places[p].ready := true;
        endif;
      endif;
    endfor;
  endif;

  -- Decide the probe that was read at the edge before
  if probe.valid then
    if probe.forwarded then
      word := probe.forward;
    else
      if probe.collided & CHECK_COLLISION then
        error "probe used the register file output for a word written at its read edge";
      endif;
      word := probe.output;
    endif;
    own := word[probe.code];
    result := false;
    tag := MISS_ENTRIES;
    ready := false;
    opened := MISS_ENTRIES;

    -- Hide the entry opened at the edge before when that fault is set
    opened_before := MISS_ENTRIES;
    if FAULT_OPEN_EDGE3 then
      for e : Entry do
        if entries_before[e].pending & entries_before[e].age = 0 then
          opened_before := e;
        endif;
      endfor;
    endif;

    -- Rule 1, fill of the same code at the decision edge (a fill at the
    -- read edge comes in through the forwarded word)
    if fill != MISS_ENTRIES & !FAULT_R2
       & (fill_code = probe.code | FAULT_WORD_COMPARE) then
      result := true;
      result_value := value;

    -- Faulty R1, a code in flight waits before its entry is looked at
    elsif FAULT_R1 & ahead.valid & ahead.code = probe.code then
      tag := ahead.tag;
    elsif FAULT_R1 & pending_for(entries_before, probe.code) != MISS_ENTRIES then
      tag := pending_for(entries_before, probe.code);

    -- Rule 2, translated entry
    elsif translated(own) then
      result := true;
      result_value := own;

    -- Rule 3, pending miss of the same code
    elsif pending_for(entries_before, probe.code) != MISS_ENTRIES
          & pending_for(entries_before, probe.code) != opened_before then
      tag := pending_for(entries_before, probe.code);
      ready := (fill = tag) & !FAULT_R2;

    -- Rule 4, free miss entry
    elsif first_free_entry(entries_before) != MISS_ENTRIES then
      opened := first_free_entry(entries_before);
      tag := opened;
      entries[opened].pending := true;
      entries[opened].code := probe.code;
      entries[opened].copy := word;
      if fill != MISS_ENTRIES & !FAULT_MERGE then
        entries[opened].copy[fill_code] := value;
      endif;
      entries[opened].age := 0;
      for k : Code do
        if k != probe.code then
          assert entries[opened].copy[k] = table[k] "new miss entry copies the table word";
        endif;
      endfor;

    -- Rule 5, every miss entry busy
    else
      if FAULT_R3 then
        error "probe with every miss entry busy has no rule";
      endif;
      tag := MISS_ENTRIES;
      ready := (fill != MISS_ENTRIES) & !FAULT_ANY_READY;
    endif;

    if result then
      assert result_value = outcome[probe.code] "result equals the translation of its code";
      credits := credits + 1;
      if probe.replay & !FAULT_KEEP_PLACE then
        clear_place(probe.place);
      endif;
      if probe.watched then
        watch_active := false;
        undefine watch_age;
      endif;
    else
      if probe.replay then
        place := probe.place;
      else
        place := first_free_place();
      endif;
      places[place].state := PLACE_WAITING;
      places[place].code := probe.code;
      places[place].watched := probe.watched;
      places[place].tag := tag;
      places[place].ready := ready;
    endif;

    if FAULT_R1 then
      ahead.valid := true;
      ahead.code := probe.code;
      if result then
        ahead.tag := first_free_entry(entries_before);
      else
        ahead.tag := tag;
      endif;
    endif;
  elsif FAULT_R1 then
    ahead.valid := false;
    undefine ahead.code;
    undefine ahead.tag;
  endif;

  -- Issue the input register, or else a ready replay
  clear_read();
  if input.valid then
    read.valid := true;
    read.code := input.code;
    read.watched := input.watched;
    read.replay := false;
  else
    if issue != REPLAY_PLACES then
      read.valid := true;
      read.code := places[issue].code;
      read.watched := places[issue].watched;
      read.replay := true;
      read.place := issue;
      places[issue].state := PLACE_ISSUED;
      places[issue].ready := false;
      pointer := (issue + 1) % REPLAY_PLACES;
    endif;
  endif;

  -- Sample the register file for the new read
  if read.valid then
    read.collided := fill != MISS_ENTRIES;
    read.output := table_before;
    read.forwarded := read.collided & !FAULT_FORWARD;
    if read.forwarded then
      read.forward := fill_word;
      if FAULT_FORWARD_COPY then
        read.forward := entries_before[fill].copy;
      endif;
    endif;
  endif;

  -- Take the next probe from the queue
  clear_input();
  if arrival != CODES then
    if credits = 0 then
      error "replay credit underflow";
    endif;
    credits := credits - 1;
    input.valid := true;
    input.code := arrival;
    input.watched := watch;
    if watch then
      watch_active := true;
      watch_age := 0;
    endif;
  endif;
end;

-- Start from every preload of the translation entries

ruleset first : Value; second : Value; third : Value do
  startstate "preload"
    for c : Code do
      if c = 0 then
        table[c] := first;
      elsif c = 1 then
        table[c] := second;
      else
        table[c] := third;
      endif;
    endfor;
    outcome := table;
    clear_input();
    clear_read();
    for e : Entry do
      clear_entry(e);
    endfor;
    for p : Place do
      clear_place(p);
    endfor;
    pointer := 0;
    credits := REPLAY_PLACES;
    starve := 0;
    watch_active := false;
    undefine watch_age;
    ahead.valid := false;
    undefine ahead.code;
    undefine ahead.tag;
  endstartstate;
endruleset;

-- Every edge, with its fill and its new probe

ruleset arrival : Arrival; watch : boolean; fill : Tag; value : Value do
  rule "edge"
    -- fill only a pending entry, with a translation
    (fill = MISS_ENTRIES -> value = UNKNOWN)
    & (fill != MISS_ENTRIES -> value != UNKNOWN)
    & (fill != MISS_ENTRIES -> entries[fill].pending)
    -- fill an entry that has reached its limit
    & (fill = MISS_ENTRIES ->
       forall e : Entry do !(entries[e].pending & entries[e].age = FILL_LIMIT) endforall)
    -- admit a probe only with a replay credit and no starved replay
    & (arrival != CODES -> (credits > 0 | FAULT_CREDIT) & starve < STARVE_LIMIT)
    & (watch -> arrival != CODES & !watch_active)
  ==>
  begin
    edge(arrival, watch, fill, value);
  endrule;
endruleset;

-- Ownership

invariant "a code has at most one pending miss entry"
  forall e : Entry do forall f : Entry do
    (e != f & entries[e].pending & entries[f].pending) -> entries[e].code != entries[f].code
  endforall endforall;

invariant "a waiting place is tagged with a pending entry of its code or with any"
  !CHECK_TAGS |
  forall p : Place do
    (places[p].state = PLACE_WAITING & !places[p].ready) ->
      (places[p].tag = MISS_ENTRIES
       -> exists e : Entry do entries[e].pending endexists)
      & (places[p].tag != MISS_ENTRIES
         -> entries[places[p].tag].pending
            & entries[places[p].tag].code = places[p].code)
  endforall;

-- Data

invariant "the table holds every translation"
  table = outcome;

invariant "a forwarded word is the table after the fill"
  (read.valid & read.forwarded) -> read.forward = table;

-- Order

invariant "every accepted probe holds one replay credit"
  credits + occupancy() = REPLAY_PLACES;

-- Progress, bounded by the watched probe

invariant "the watched probe gets its result in time"
  !watch_active | watch_age < WAIT_LIMIT;
