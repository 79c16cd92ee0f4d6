-- Alignment markers, lane lock and the combined map, as messages between lanes

const
  LANES : 3;
  SKEW : 1;
  SIGNAL_LOSS : 2;
  LOCK_AMS : 3;
  MISSED_AMS : 2;

  -- An epoch is 12 chunks, so L is 4 beats at three lanes and 6 at two.
  EPOCH_CHUNKS : 12;
  SHORTEST : 4;
  LONGEST : 6;

  -- A verifying lane whose third AM is at most HORIZON beats away when the
  -- first AM of an epoch comes is waited for by the combined map. The map
  -- waits for no lane once a lane of the epoch has WINDOW beats past its AM,
  -- which stands for a full deskew buffer.
  HORIZON : 1;
  WINDOW : 2;

  -- Rules the specification leaves open, set as we propose them. The
  -- counterexamples target turns each back to the plain reading.
  KEPT_MASK_READ : false;
  KEPT_ONE_STRIKE : true;
  LATE_LANE_DROPPED : true;
  AWAIT_LOCKING : true;

type
  lane_t : 0..LANES-1;
  mask_t : 0..7;
  choice_t : 0..3;
  count_t : 0..LANES;
  offset_t : 0..LONGEST;
  window_t : 0..1;
  place_t : 0..2;
  lock_t : enum { SEARCH, VERIFY, LOCKED };
  damage_t : enum { CLEAN, FIELD, PATTERN, BOTH };

  lane_r : record
    lock : lock_t;
    good : 1..LOCK_AMS-1;
    missed : 0..MISSED_AMS-1;
    expect : offset_t;
    spacing : mask_t;
    awaited : boolean;
    voted : boolean;
    vote : mask_t;
    dark : 0..SIGNAL_LOSS;
    epoch : window_t;
    offset : offset_t;
  end;

var
  lane : array[lane_t] of lane_r;
  sent : array[window_t] of mask_t;
  combined : mask_t;
  readable : boolean;
  kept : boolean;

-- Masks and lengths

function width(m : mask_t) : count_t;
begin
  switch m
  case 0: return 0;
  case 1, 2, 4: return 1;
  case 3, 5, 6: return 2;
  else return 3;
  endswitch;
end;

function has(m : mask_t; l : lane_t) : boolean;
begin
  return ((m >> l) & 1) = 1;
end;

function length(m : mask_t) : offset_t;
begin
  return EPOCH_CHUNKS / width(m);
end;

function chosen(c : choice_t) : mask_t;
begin
  switch c
  case 0: return 7;
  case 1: return 3;
  case 2: return 5;
  else return 6;
  endswitch;
end;

-- Wire position of each lane's next beat

function position(p : lane_t) : 0..2*LONGEST+1;
begin
  if lane[p].epoch = 0 then
    return lane[p].offset;
  endif;
  return length(sent[0]) + 1 + lane[p].offset;
end;

function can_advance(p : lane_t) : boolean;
var ahead : 0..2*LONGEST+2;
begin
  ahead := position(p) + 1;
  for q : lane_t do
    if q != p & ahead > position(q) + SKEW then
      return false;
    endif;
  endfor;
  return true;
end;

-- The partner picks the mask of an epoch when the first of its AMs goes out.
function choice_ok(p : lane_t; c : choice_t) : boolean;
begin
  if lane[p].offset = 0 & isundefined(sent[lane[p].epoch]) then
    return true;
  endif;
  return c = 0;
end;

procedure choose(p : lane_t; c : choice_t);
begin
  if isundefined(sent[lane[p].epoch]) then
    sent[lane[p].epoch] := chosen(c);
  endif;
end;

procedure advance(p : lane_t);
begin
  if lane[p].offset < length(sent[lane[p].epoch]) then
    lane[p].offset := lane[p].offset + 1;
    return;
  endif;
  assert lane[p].epoch = 0 "lane a whole epoch ahead";
  lane[p].epoch := 1;
  lane[p].offset := 0;
  if forall q : lane_t do lane[q].epoch = 1 endforall then
    if isundefined(sent[1]) then
      undefine sent[0];
    else
      sent[0] := sent[1];
    endif;
    undefine sent[1];
    for q : lane_t do
      lane[q].epoch := 0;
    endfor;
  endif;
end;

-- Epoch that a lane last took an AM of, counted from one before the window
function here(p : lane_t) : place_t;
begin
  if lane[p].offset = 0 then
    return lane[p].epoch;
  endif;
  return lane[p].epoch + 1;
end;

function framed(p : lane_t) : boolean;
begin
  return lane[p].expect = lane[p].offset & lane[p].dark = 0;
end;

function due(p : lane_t) : boolean;
begin
  if lane[p].expect = 0 then
    return true;
  endif;
  return length(lane[p].spacing) + 1 - lane[p].expect <= HORIZON;
end;

function open_epoch() : boolean;
begin
  return exists q : lane_t do lane[q].lock = LOCKED & lane[q].voted endexists;
end;

-- Lock state machine

procedure to_search(p : lane_t);
begin
  lane[p].lock := SEARCH;
  undefine lane[p].good;
  undefine lane[p].missed;
  undefine lane[p].expect;
  undefine lane[p].spacing;
  undefine lane[p].awaited;
  undefine lane[p].voted;
  undefine lane[p].vote;
  if forall q : lane_t do lane[q].lock != LOCKED endforall then
    undefine combined;
    undefine readable;
    undefine kept;
  endif;
end;

procedure step(p : lane_t; m : mask_t);
begin
  if lane[p].expect = length(m) then
    lane[p].expect := 0;
  else
    lane[p].expect := lane[p].expect + 1;
  endif;
end;

procedure join(p : lane_t; decodable : boolean; field : mask_t);
begin
  -- the first AM of an epoch fixes the verifying lanes it waits for
  if !open_epoch() then
    for q : lane_t do
      if AWAIT_LOCKING & lane[q].lock = VERIFY & lane[q].good = LOCK_AMS - 1 & due(q) then
        lane[q].awaited := true;
      endif;
    endfor;
  endif;
  lane[p].voted := true;
  if decodable then
    lane[p].vote := field;
  else
    undefine lane[p].vote;
  endif;
  lane[p].expect := 1;
end;

procedure lock(p : lane_t; field : mask_t);
begin
  -- Without an open epoch this AM opens the next one. If the locked lanes
  -- are framed in the epoch of this very AM, its map is already decided.
  if !open_epoch() then
    for q : lane_t do
      if q != p & lane[q].lock = LOCKED & framed(q) & here(q) = lane[p].epoch + 1 then
        error "lane locked at an AM whose epoch map is already decided";
      endif;
    endfor;
  endif;
  lane[p].lock := LOCKED;
  lane[p].missed := 0;
  lane[p].voted := false;
  undefine lane[p].good;
  undefine lane[p].spacing;
  undefine lane[p].awaited;
  join(p, true, field);
end;

procedure take(p : lane_t; candidate : boolean; decodable : boolean; field : mask_t);
begin
  if lane[p].voted then
    error "AM taken before the map of the previous epoch was decided";
  endif;
  if candidate then
    lane[p].missed := 0;
  elsif KEPT_ONE_STRIKE & kept then
    to_search(p);
    return;
  elsif lane[p].missed = MISSED_AMS - 1 then
    to_search(p);
    return;
  else
    lane[p].missed := lane[p].missed + 1;
  endif;
  join(p, decodable, field);
end;

procedure receive(p : lane_t; d : damage_t);
var am : boolean;
var candidate : boolean;
var decodable : boolean;
var field : mask_t;
begin
  am := lane[p].offset = 0;
  field := sent[lane[p].epoch];
  candidate := am & (d = CLEAN | d = FIELD);
  decodable := am & (d = CLEAN | d = PATTERN);

  switch lane[p].lock
  case SEARCH:
    if candidate & decodable & width(field) >= 2 then
      lane[p].lock := VERIFY;
      lane[p].good := 1;
      lane[p].expect := 1;
      lane[p].spacing := field;
    endif;

  case VERIFY:
    if lane[p].expect != 0 then
      step(p, lane[p].spacing);
    elsif !(candidate & decodable) then
      to_search(p);
    elsif lane[p].good = LOCK_AMS - 1 then
      lock(p, field);
    else
      lane[p].good := lane[p].good + 1;
      lane[p].spacing := field;
      lane[p].expect := 1;
    endif;

  case LOCKED:
    if lane[p].expect = 0 then
      take(p, candidate, decodable, field);
    elsif lane[p].voted then
      if lane[p].expect >= SHORTEST then
        error "length of an epoch needed before its map is decided";
      endif;
      lane[p].expect := lane[p].expect + 1;
    else
      step(p, combined);
    endif;
  endswitch;
end;

-- Combined map

function timed_out() : boolean;
begin
  return LATE_LANE_DROPPED
    & exists p : lane_t do
        lane[p].lock = LOCKED & lane[p].voted & lane[p].expect > WINDOW
      endexists;
end;

function decidable() : boolean;
begin
  if !open_epoch() then
    return false;
  endif;
  if timed_out() then
    return true;
  endif;
  return forall p : lane_t do lane[p].lock != LOCKED | lane[p].voted endforall
    & !exists p : lane_t do lane[p].lock = VERIFY & !isundefined(lane[p].awaited) endexists;
end;

procedure decide();
var most : count_t;
var tied : boolean;
var votes : count_t;
var winner : mask_t;
var epoch : place_t;
begin
  -- locked lanes whose AM is later than a full buffer allows
  if timed_out() then
    for p : lane_t do
      if lane[p].lock = LOCKED & !lane[p].voted then
        to_search(p);
      endif;
    endfor;
  endif;

  -- majority of the decoded fields
  most := 0;
  tied := false;
  for c : choice_t do
    votes := 0;
    for p : lane_t do
      if lane[p].lock = LOCKED & !isundefined(lane[p].vote) then
        if lane[p].vote = chosen(c) then
          votes := votes + 1;
        endif;
      endif;
    endfor;
    if votes > most then
      most := votes;
      tied := false;
      winner := chosen(c);
    elsif votes = most & votes > 0 then
      tied := true;
    endif;
  endfor;
  if most > 0 & !tied then
    combined := winner;
    kept := false;
  else
    assert !isundefined(combined) "map decided with no field to keep";
    kept := true;
  endif;

  readable := !isundefined(combined) & (KEPT_MASK_READ | !kept);
  if readable then
    for l : lane_t do
      if has(combined, l) & lane[l].lock != LOCKED then
        readable := false;
      endif;
    endfor;
  endif;

  -- votes of one epoch only
  undefine epoch;
  for p : lane_t do
    if lane[p].lock = LOCKED & framed(p) then
      if isundefined(epoch) then
        epoch := here(p);
      elsif epoch != here(p) then
        error "votes of two epochs combined";
      endif;
    endif;
  endfor;

  -- an epoch that is read is owned by the mask it was sent with
  if readable then
    for l : lane_t do
      if has(combined, l) & lane[l].dark = 0 then
        assert framed(l) "active lane misframed in an epoch that is read";
        assert here(l) >= 1 "epoch of an active lane left the window";
        assert sent[here(l) - 1] = combined "epoch read with a map it was not sent with";
      endif;
    endfor;
  endif;

  for p : lane_t do
    if lane[p].lock = LOCKED then
      lane[p].voted := false;
      undefine lane[p].vote;
    endif;
    undefine lane[p].awaited;
  endfor;
end;

-- The map is decided in the step that gives it its last vote, because the
-- lanes cannot run on without it for more than a cycle.
procedure settle();
begin
  if decidable() then
    decide();
  endif;
end;

-- Start

startstate "link idle"
  for p : lane_t do
    lane[p].lock := SEARCH;
    lane[p].dark := 0;
    lane[p].epoch := 0;
    lane[p].offset := 0;
  endfor;
  sent[0] := 7;
end;

-- Lanes

ruleset p : lane_t do
rule "data beat"
  lane[p].offset != 0
  & (lane[p].dark = 0 | lane[p].dark = SIGNAL_LOSS)
  & can_advance(p)
==>
begin
  lane[p].dark := 0;
  receive(p, CLEAN);
  advance(p);
  settle();
end;
endruleset;

ruleset p : lane_t; d : damage_t; c : choice_t do
rule "AM"
  lane[p].offset = 0
  & (lane[p].dark = 0 | lane[p].dark = SIGNAL_LOSS)
  & can_advance(p)
  & choice_ok(p, c)
==>
begin
  choose(p, c);
  lane[p].dark := 0;
  receive(p, d);
  advance(p);
  settle();
end;
endruleset;

-- A lost signal drops beats until the watchdog has seen it, so a lane never
-- slips by fewer beats than that. The watchdog returns a verifying lane to
-- search as well.
ruleset p : lane_t; c : choice_t do
rule "lost beat"
  can_advance(p)
  & choice_ok(p, c)
==>
begin
  choose(p, c);
  if lane[p].dark < SIGNAL_LOSS then
    lane[p].dark := lane[p].dark + 1;
    if lane[p].dark = SIGNAL_LOSS & lane[p].lock != SEARCH then
      to_search(p);
    endif;
  endif;
  advance(p);
  settle();
end;
endruleset;

ruleset p : lane_t do
rule "deskew overflow"
  lane[p].lock = LOCKED
==>
begin
  to_search(p);
  settle();
end;
endruleset;

liveness "link comes up" !isundefined(readable) & readable;

cover "mask kept" !isundefined(kept) & kept;
cover "link up at two lanes" !isundefined(readable) & readable & width(combined) = 2;
cover "verifying lane awaited"
  exists p : lane_t do lane[p].lock = VERIFY & !isundefined(lane[p].awaited) endexists;
cover "locked lane after a missed AM"
  exists p : lane_t do lane[p].lock = LOCKED & lane[p].missed > 0 endexists;
cover "locked lane dark" exists p : lane_t do lane[p].lock = LOCKED & lane[p].dark > 0 endexists;
