-- Slice and lookup message model

const
  SLICES : 1;
  MISS_ENTRIES : 1;
  REPLAY_PLACES : 2;
  REQUEST_PLACES : 2;

  -- rules that the design review found faulty
  FAULT_R1 : false;
  FAULT_R2 : false;
  FAULT_R3 : false;

  -- faults that each check must catch
  FAULT_TRACK : false;
  FAULT_FORWARD_ENTRY : false;
  FAULT_FORWARD_NEIGHBOUR : false;
  FAULT_ASK_AGAIN : false;
  FAULT_KEEP_PLACE : false;
  FAULT_REQUEST_ENTRY : false;
  FAULT_RETURN_ENTRY : false;
  FAULT_SEND_WITHOUT_CREDIT : false;
  FAULT_LATE_CREDIT : false;
  CHECK_TAGS : true;

type
  Slice : 0..SLICES - 1;
  Code : scalarset(2);
  Entry : 0..MISS_ENTRIES - 1;
  Tag : 0..MISS_ENTRIES;
  Place : 0..REPLAY_PLACES - 1;
  Count : 0..REPLAY_PLACES;
  RequestCount : 0..REQUEST_PLACES;
  LookupCount : 0..SLICES * MISS_ENTRIES;
  Value : enum { UNKNOWN, VALID0, VALID1, ABSENT };
  Word : array [Code] of Value;
  EntryState : enum { ENTRY_FREE, ENTRY_ASK, ENTRY_WAIT };
  Bucket : enum { FIRST_BUCKET, SECOND_BUCKET };
  PlaceState : enum { PLACE_FREE, PLACE_WAITING, PLACE_ISSUED };

  -- what the lookup finds from the requested slot up
  Found : enum { MATCH0, MATCH1, COLLISION, MISMATCH, NO_HIT };

  Request : record
    entry : Entry;
    bucket : Bucket;
    above : boolean;
  end;

  Lookup : record
    slice : Slice;
    entry : Entry;
    bucket : Bucket;
    above : boolean;
  end;

  MissEntry : record
    state : EntryState;
    code : Code;
    bucket : Bucket;
    above : boolean;
    copy : Word;
  end;

  ReplayPlace : record
    state : PlaceState;
    code : Code;
    tag : Tag;
    ready : boolean;
  end;

  SliceState : record
    table : Word;
    outcome : Word;
    input_valid : boolean;
    input_code : Code;
    read_valid : boolean;
    read_code : Code;
    read_replay : boolean;
    read_place : Place;
    read_word : Word;
    entries : array [Entry] of MissEntry;
    places : array [Place] of ReplayPlace;
    credits : Count;
    request_credits : RequestCount;
    ahead_valid : boolean;
    ahead_code : Code;
    ahead_tag : Tag;
  end;

var
  slices : array [Slice] of SliceState;
  requests : array [Slice] of array [0..REQUEST_PLACES - 1] of Request;
  request_count : array [Slice] of RequestCount;
  pipeline : array [0..SLICES * MISS_ENTRIES - 1] of Lookup;
  pipeline_count : LookupCount;
  granted : Slice;

-- Functions

function translated(value : Value) : boolean;
begin
  return value != UNKNOWN;
end;

function pending(s : Slice; e : Entry) : boolean;
begin
  return slices[s].entries[e].state != ENTRY_FREE;
end;

function pending_for(s : Slice; code : Code) : Tag;
begin
  for e : Entry do
    if pending(s, e) & slices[s].entries[e].code = code then
      if !(FAULT_ASK_AGAIN
           & (slices[s].entries[e].above | slices[s].entries[e].bucket = SECOND_BUCKET)) then
        return e;
      endif;
    endif;
  endfor;
  return MISS_ENTRIES;
end;

function first_free_entry(s : Slice) : Tag;
begin
  for e : Entry do
    if !pending(s, e) then
      return e;
    endif;
  endfor;
  return MISS_ENTRIES;
end;

function first_free_place(s : Slice) : Count;
begin
  for p : Place do
    if slices[s].places[p].state = PLACE_FREE then
      return p;
    endif;
  endfor;
  return REPLAY_PLACES;
end;

function occupancy(s : Slice) : Count;
var count : Count;
begin
  count := 0;
  if slices[s].input_valid then
    count := count + 1;
  endif;
  if slices[s].read_valid & !slices[s].read_replay then
    count := count + 1;
  endif;
  for p : Place do
    if slices[s].places[p].state != PLACE_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Lookups named by entry, queued at the top or in the pipeline
function outstanding(s : Slice; e : Entry) : LookupCount;
var count : LookupCount;
begin
  count := 0;
  for i : 0..REQUEST_PLACES - 1 do
    if i < request_count[s] & requests[s][i].entry = e then
      count := count + 1;
    endif;
  endfor;
  for i : 0..SLICES * MISS_ENTRIES - 1 do
    if i < pipeline_count & pipeline[i].slice = s & pipeline[i].entry = e then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function idle() : boolean;
begin
  return forall s : Slice do
    !slices[s].input_valid & !slices[s].read_valid
    & forall p : Place do slices[s].places[p].state = PLACE_FREE endforall
  endforall;
end;

procedure clear_entry(s : Slice; e : Entry);
begin
  slices[s].entries[e].state := ENTRY_FREE;
  undefine slices[s].entries[e].code;
  undefine slices[s].entries[e].bucket;
  undefine slices[s].entries[e].above;
  undefine slices[s].entries[e].copy;
end;

procedure clear_place(s : Slice; p : Place);
begin
  slices[s].places[p].state := PLACE_FREE;
  undefine slices[s].places[p].code;
  undefine slices[s].places[p].tag;
  undefine slices[s].places[p].ready;
end;

procedure clear_read(s : Slice);
begin
  slices[s].read_valid := false;
  undefine slices[s].read_code;
  undefine slices[s].read_replay;
  undefine slices[s].read_place;
  undefine slices[s].read_word;
end;

-- Write a fill and wake the places that wait for it
procedure fill(s : Slice; e : Entry; value : Value);
var code : Code;
begin
  code := slices[s].entries[e].code;
  if slices[s].outcome[code] != UNKNOWN then
    error "second fill of a code";
  endif;
  slices[s].outcome[code] := value;
  slices[s].table := slices[s].entries[e].copy;
  slices[s].table[code] := value;

  -- Update the words tracked by the other pending entries
  for f : Entry do
    if f != e & pending(s, f) & !FAULT_TRACK then
      slices[s].entries[f].copy[code] := value;
    endif;
  endfor;

  -- Forward the word to the probe between its read and its decision
  if slices[s].read_valid then
    if FAULT_FORWARD_ENTRY then
      slices[s].read_word[slices[s].read_code] := value;
    elsif FAULT_R2 & slices[s].read_code = code then
      for k : Code do
        if k != code then
          slices[s].read_word[k] := slices[s].table[k];
        endif;
      endfor;
    elsif !(FAULT_FORWARD_NEIGHBOUR & slices[s].read_code != code) then
      slices[s].read_word := slices[s].table;
    endif;
  endif;

  clear_entry(s, e);
  for p : Place do
    if slices[s].places[p].state = PLACE_WAITING then
      if slices[s].places[p].tag = e | slices[s].places[p].tag = MISS_ENTRIES then
        slices[s].places[p].ready := true;
      endif;
    endif;
  endfor;
end;

-- Start from every preload of the translation entries

ruleset first : Value; second : Value do
  startstate "preload"
  var
    placed : boolean;
  begin
    for s : Slice do
      placed := false;
      for c : Code do
        if placed then
          slices[s].table[c] := second;
        else
          slices[s].table[c] := first;
          placed := true;
        endif;
      endfor;
      slices[s].outcome := slices[s].table;
      slices[s].input_valid := false;
      undefine slices[s].input_code;
      clear_read(s);
      for e : Entry do
        clear_entry(s, e);
      endfor;
      for p : Place do
        clear_place(s, p);
      endfor;
      slices[s].credits := REPLAY_PLACES;
      slices[s].request_credits := REQUEST_PLACES;
      slices[s].ahead_valid := false;
      undefine slices[s].ahead_code;
      undefine slices[s].ahead_tag;
      request_count[s] := 0;
      undefine requests[s];
    endfor;
    pipeline_count := 0;
    undefine pipeline;
    granted := SLICES - 1;
  endstartstate;
endruleset;

ruleset s : Slice do

  -- Accept a probe lane into the slice queue
  ruleset code : Code do
    rule "accept probe"
      !slices[s].input_valid & slices[s].credits > 0
    ==>
    begin
      slices[s].credits := slices[s].credits - 1;
      slices[s].input_valid := true;
      slices[s].input_code := code;
    endrule;
  endruleset;

  -- Read the translation word for the new probe
  rule "issue probe"
    !slices[s].read_valid & slices[s].input_valid
  ==>
  begin
    slices[s].read_valid := true;
    slices[s].read_code := slices[s].input_code;
    slices[s].read_replay := false;
    slices[s].read_word := slices[s].table;
    slices[s].input_valid := false;
    undefine slices[s].input_code;
  endrule;

  -- Read the translation word for a ready replay when no new probe waits
  ruleset p : Place do
    rule "issue replay"
      !slices[s].read_valid & !slices[s].input_valid
      & slices[s].places[p].state = PLACE_WAITING & slices[s].places[p].ready
    ==>
    begin
      slices[s].read_valid := true;
      slices[s].read_code := slices[s].places[p].code;
      slices[s].read_replay := true;
      slices[s].read_place := p;
      slices[s].read_word := slices[s].table;
      slices[s].places[p].state := PLACE_ISSUED;
      slices[s].places[p].ready := false;
    endrule;
  endruleset;

  -- Decide the probe from its own entry and the pending misses
  rule "decide"
    slices[s].read_valid
  ==>
  var
    code : Code;
    own : Value;
    result : boolean;
    tag : Tag;
    place : Count;
  begin
    code := slices[s].read_code;
    own := slices[s].read_word[code];
    result := false;
    tag := MISS_ENTRIES;

    -- Faulty R1, a code decided just before makes the probe wait
    if FAULT_R1 & slices[s].ahead_valid & slices[s].ahead_code = code then
      tag := slices[s].ahead_tag;

    -- Rules 1 and 2, translated entry, with any fill since the read forwarded
    elsif translated(own) then
      result := true;
      assert own = slices[s].outcome[code] "result equals the translation of its code";

    -- Rule 3, pending miss of the same code
    elsif pending_for(s, code) != MISS_ENTRIES then
      tag := pending_for(s, code);

    -- Rule 4, free miss entry
    elsif first_free_entry(s) != MISS_ENTRIES then
      tag := first_free_entry(s);
      slices[s].entries[tag].state := ENTRY_ASK;
      slices[s].entries[tag].code := code;
      slices[s].entries[tag].bucket := FIRST_BUCKET;
      slices[s].entries[tag].above := false;
      slices[s].entries[tag].copy := slices[s].read_word;
      for k : Code do
        if k != code then
          assert slices[s].read_word[k] = slices[s].table[k] "new miss entry copies the table word";
        endif;
      endfor;

    -- Rule 5 leaves the tag at any
    elsif FAULT_R3 then
      error "probe with every miss entry busy has no rule";
    endif;

    if result then
      slices[s].credits := slices[s].credits + 1;
      if slices[s].read_replay & !FAULT_KEEP_PLACE then
        clear_place(s, slices[s].read_place);
      endif;
    else
      if slices[s].read_replay then
        place := slices[s].read_place;
      else
        place := first_free_place(s);
      endif;
      slices[s].places[place].state := PLACE_WAITING;
      slices[s].places[place].code := code;
      slices[s].places[place].tag := tag;
      slices[s].places[place].ready := false;
    endif;

    if FAULT_R1 then
      slices[s].ahead_valid := true;
      slices[s].ahead_code := code;
      if result then
        slices[s].ahead_tag := first_free_entry(s);
      else
        slices[s].ahead_tag := tag;
      endif;
    endif;
    clear_read(s);
  endrule;

  -- Send a lookup request into a free request place at the top
  ruleset e : Entry do
    rule "send request"
      slices[s].entries[e].state = ENTRY_ASK
      & (slices[s].request_credits > 0 | FAULT_SEND_WITHOUT_CREDIT)
    ==>
    var sent : Entry;
    begin
      if slices[s].request_credits = 0 then
        error "request credit underflow";
      endif;
      slices[s].request_credits := slices[s].request_credits - 1;
      sent := e;
      if FAULT_REQUEST_ENTRY then
        sent := 0;
      endif;
      requests[s][request_count[s]].entry := sent;
      requests[s][request_count[s]].bucket := slices[s].entries[e].bucket;
      requests[s][request_count[s]].above := slices[s].entries[e].above;
      request_count[s] := request_count[s] + 1;
      slices[s].entries[e].state := ENTRY_WAIT;
    endrule;
  endruleset;

endruleset;

-- Take the oldest request of the next slice in round-robin order

rule "take request"
  exists s : Slice do request_count[s] > 0 endexists
==>
var
  s : Slice;
  chosen : boolean;
  head : Request;
begin
  -- Grant the first slice after the one granted last
  s := granted;
  chosen := false;
  for step : Slice do
    if !chosen then
      s := (s + 1) % SLICES;
      chosen := request_count[s] > 0;
    endif;
  endfor;
  granted := s;

  head := requests[s][0];
  for i : 0..REQUEST_PLACES - 1 do
    if i + 1 < REQUEST_PLACES then
      requests[s][i] := requests[s][i + 1];
    endif;
  endfor;
  undefine requests[s][REQUEST_PLACES - 1];
  request_count[s] := request_count[s] - 1;
  if !FAULT_LATE_CREDIT then
    slices[s].request_credits := slices[s].request_credits + 1;
  endif;

  pipeline[pipeline_count].slice := s;
  pipeline[pipeline_count].entry := head.entry;
  pipeline[pipeline_count].bucket := head.bucket;
  pipeline[pipeline_count].above := head.above;
  pipeline_count := pipeline_count + 1;
endrule;

-- Return the oldest lookup to its slice, which compares the value and then
-- fills, asks again from the colliding slot or asks the second bucket. The
-- lookup may find anything that a placed dictionary allows, so every return
-- path is explored. One tag collision a bucket is enough for that.

ruleset found : Found; overflow : boolean do
  rule "return lookup"
    pipeline_count > 0
    & !(found = COLLISION & pipeline[0].above)
    & !(overflow & pipeline[0].bucket = SECOND_BUCKET)
  ==>
  var
    head : Lookup;
    e : Entry;
  begin
    head := pipeline[0];
    for i : 0..SLICES * MISS_ENTRIES - 1 do
      if i + 1 < SLICES * MISS_ENTRIES then
        pipeline[i] := pipeline[i + 1];
      endif;
    endfor;
    undefine pipeline[SLICES * MISS_ENTRIES - 1];
    pipeline_count := pipeline_count - 1;
    if FAULT_LATE_CREDIT then
      slices[head.slice].request_credits := slices[head.slice].request_credits + 1;
    endif;

    e := head.entry;
    if FAULT_RETURN_ENTRY then
      e := 0;
    endif;
    if slices[head.slice].entries[e].state != ENTRY_WAIT then
      error "return for a miss entry that is not waiting";
    endif;
    alias entry : slices[head.slice].entries[e] do
      switch found
      case MATCH0:
        fill(head.slice, e, VALID0);
      case MATCH1:
        fill(head.slice, e, VALID1);
      case COLLISION:
        entry.state := ENTRY_ASK;
        entry.above := true;
      else
        if entry.bucket = FIRST_BUCKET & overflow then
          entry.state := ENTRY_ASK;
          entry.bucket := SECOND_BUCKET;
          entry.above := false;
        else
          fill(head.slice, e, ABSENT);
        endif;
      endswitch;
    endalias;
  endrule;
endruleset;

-- Ownership

invariant "a code has at most one pending miss entry"
  forall s : Slice do forall e : Entry do forall f : Entry do
    (e != f & pending(s, e) & pending(s, f))
      -> slices[s].entries[e].code != slices[s].entries[f].code
  endforall endforall endforall;

invariant "a waiting place is tagged with a pending entry of its code or with any"
  !CHECK_TAGS |
  forall s : Slice do forall p : Place do
    (slices[s].places[p].state = PLACE_WAITING & !slices[s].places[p].ready) ->
      (slices[s].places[p].tag = MISS_ENTRIES
       -> exists e : Entry do pending(s, e) endexists)
      & (slices[s].places[p].tag != MISS_ENTRIES
         -> pending(s, slices[s].places[p].tag)
            & slices[s].entries[slices[s].places[p].tag].code = slices[s].places[p].code)
  endforall endforall;

invariant "a miss entry has one lookup outstanding while it waits and none otherwise"
  forall s : Slice do forall e : Entry do
    outstanding(s, e) = (slices[s].entries[e].state = ENTRY_WAIT ? 1 : 0)
  endforall endforall;

-- Data

invariant "the table holds every translation"
  forall s : Slice do slices[s].table = slices[s].outcome endforall;

-- Order

invariant "every accepted probe holds one replay credit"
  forall s : Slice do slices[s].credits + occupancy(s) = REPLAY_PLACES endforall;

invariant "every request place is free or holds one request"
  forall s : Slice do slices[s].request_credits + request_count[s] = REQUEST_PLACES endforall;

-- Progress

liveness "every accepted probe can get its result"
  idle();
