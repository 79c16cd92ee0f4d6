-- Deskew buffers, joint read and crossbar of the lane-map switch, cycle by cycle

const
  LANES : 3;
  SKEW : 1;
  SIGNAL_LOSS : 2;

  -- 68 entries hold 64 beats of skew in the design. Here one beat of skew
  -- and one of write-to-read latency fill the buffer.
  DEPTH : 2;

  -- An epoch is 12 chunks, a logical beat 4 chunks and a group one logical
  -- beat, so an epoch carries three groups as at M = 1.
  EPOCH_CHUNKS : 12;
  BEAT_CHUNKS : 4;
  LONGEST : 6;
  SLOTS : 3;

  -- Rules the specification leaves open, set as we propose them. The
  -- counterexamples target turns each back to the plain reading.
  READ_SET_FIXED : true;
  WAITED_LANE_DROPPED : true;

type
  lane_t : 0..LANES-1;
  mask_t : 0..7;
  choice_t : 0..3;
  count_t : 0..LANES;
  slot_t : 0..SLOTS-1;
  past_t : -1..SLOTS-1;
  offset_t : 0..LONGEST;
  input_t : enum { GAP, BEAT, EVENT, LOST };
  read_t : enum { IDLE, READ, DROP };

  lane_r : record
    -- wire position of the next beat
    slot : slot_t;
    offset : offset_t;
    dark : 0..SIGNAL_LOSS;

    -- alignment: search, verify (one good AM) or locked
    verifying : boolean;
    locked : boolean;
    writes : boolean;
    voted : boolean;

    -- deskew buffer
    count : 0..DEPTH;
    head_slot : slot_t;
    head_offset : offset_t;

    -- membership of the epoch being read and of the next one
    reading : boolean;
    next : boolean;
  end;

var
  lane : array[lane_t] of lane_r;
  sent : array[slot_t] of mask_t;

  -- combined map
  open : boolean;
  open_slot : slot_t;
  decided : boolean;
  decided_slot : past_t;
  next_slot : slot_t;
  next_mask : mask_t;
  next_readable : boolean;

  -- joint read and crossbar
  read : read_t;
  read_slot : slot_t;
  read_mask : mask_t;
  read_beat : offset_t;
  phase : 0..BEAT_CHUNKS-1;
  fill : 0..1;

  -- checks
  last_slot : past_t;
  owed : boolean;
  calm : boolean;
  progress : boolean;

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

-- Wire

function position(p : lane_t) : 0..3*LONGEST+3;
var at : 0..3*LONGEST+3;
begin
  at := lane[p].offset;
  if lane[p].slot >= 1 then
    at := at + length(sent[0]) + 1;
  endif;
  if lane[p].slot >= 2 then
    at := at + length(sent[1]) + 1;
  endif;
  return at;
end;

function skew_ok() : boolean;
var at : 0..3*LONGEST+3;
var least : 0..3*LONGEST+3;
var most : 0..3*LONGEST+3;
begin
  least := 3*LONGEST+3;
  most := 0;
  for p : lane_t do
    at := position(p);
    if at < least then
      least := at;
    endif;
    if at > most then
      most := at;
    endif;
  endfor;
  return most <= least + SKEW;
end;

procedure advance(p : lane_t);
begin
  if lane[p].offset < length(sent[lane[p].slot]) then
    lane[p].offset := lane[p].offset + 1;
  else
    assert lane[p].slot < SLOTS - 1 "epoch window too small";
    lane[p].slot := lane[p].slot + 1;
    lane[p].offset := 0;
  endif;
end;

-- Deskew buffer, written and read in order

procedure following(var slot : slot_t; var offset : offset_t);
begin
  if offset < length(sent[slot]) then
    offset := offset + 1;
  else
    slot := slot + 1;
    offset := 1;
  endif;
end;

procedure flush(p : lane_t);
begin
  lane[p].count := 0;
  undefine lane[p].head_slot;
  undefine lane[p].head_offset;
end;

procedure pop(p : lane_t);
begin
  lane[p].count := lane[p].count - 1;
  if lane[p].count = 0 then
    undefine lane[p].head_slot;
    undefine lane[p].head_offset;
  else
    following(lane[p].head_slot, lane[p].head_offset);
  endif;
end;

function ready(p : lane_t; slot : slot_t) : boolean;
begin
  return lane[p].count > 0 & lane[p].head_slot = slot & lane[p].head_offset = 1;
end;

-- Read control

function member(p : lane_t) : boolean;
begin
  return lane[p].next | (!READ_SET_FIXED & lane[p].locked);
end;

procedure stop_read();
begin
  read := IDLE;
  undefine read_slot;
  undefine read_mask;
  undefine read_beat;
  for p : lane_t do
    lane[p].reading := false;
  endfor;
end;

procedure abort_read();
begin
  if phase != 0 then
    fill := 1;
  endif;
  read := DROP;
  owed := true;
end;

-- A lane that loses lock leaves every epoch it is a member of. Its beats of
-- the epoch being read stay when all of them are in the buffer.
procedure lose(p : lane_t);
var remaining : offset_t;
begin
  lane[p].locked := false;
  lane[p].writes := false;
  lane[p].voted := false;

  if decided & lane[p].next then
    lane[p].next := false;
    if has(next_mask, p) then
      next_readable := false;
    endif;
    owed := true;
  endif;

  if read != IDLE & lane[p].reading then
    remaining := length(read_mask) - read_beat;
    if lane[p].count >= remaining & remaining > 0 then
      lane[p].count := remaining;
    else
      lane[p].reading := false;
      if read = READ & has(read_mask, p) then
        abort_read();
      endif;
    endif;
  endif;

  if !lane[p].reading then
    flush(p);
  endif;

  -- With no lane locked no epoch is decided, and LOCK_LOSSES accounts for
  -- what passes meanwhile.
  if forall q : lane_t do !lane[q].locked endforall then
    owed := true;
  endif;
end;

procedure decide();
var readable : boolean;
begin
  assert !decided "a second decided epoch waits for its read";
  readable := width(sent[open_slot]) >= 2;
  for p : lane_t do
    lane[p].next := lane[p].voted;
    lane[p].voted := false;
    if has(sent[open_slot], p) & !lane[p].next then
      readable := false;
    endif;
  endfor;
  decided := true;
  decided_slot := open_slot;
  next_slot := open_slot;
  next_mask := sent[open_slot];
  next_readable := readable;
  if !readable then
    owed := true;
  endif;
  open := false;
  undefine open_slot;
end;

procedure start_read();
var members : count_t;
begin
  members := 0;
  for p : lane_t do
    if member(p) then
      members := members + 1;
    endif;
  endfor;

  if members > 0 then
    if next_readable then
      assert owed | (!isundefined(last_slot) & last_slot + 1 = next_slot)
        "epoch skipped without an error";
      owed := false;
      read := READ;
    else
      read := DROP;
    endif;
    read_slot := next_slot;
    read_mask := next_mask;
    read_beat := 0;
    last_slot := next_slot;
    for p : lane_t do
      lane[p].reading := member(p);
    endfor;
  endif;

  for p : lane_t do
    lane[p].next := false;
  endfor;
  decided := false;
  undefine next_slot;
  undefine next_mask;
  undefine next_readable;
end;

-- One logical beat of zeros completes the open group.
procedure fill_group();
begin
  fill := 0;
  phase := 0;
end;

procedure deliver();
begin
  assert sent[read_slot] = read_mask "beat read with a map it was not sent with";
  for l : lane_t do
    if has(read_mask, l) then
      assert lane[l].reading "active lane missing from the read";
    endif;
  endfor;
  phase := (phase + width(read_mask)) % BEAT_CHUNKS;
end;

-- Lane that the read or the map is waiting for
function holding(p : lane_t) : boolean;
begin
  if read != IDLE then
    return lane[p].reading & lane[p].count = 0;
  elsif fill > 0 then
    return false;
  elsif decided then
    return member(p) & !ready(p, next_slot);
  elsif open then
    return lane[p].locked & !lane[p].voted;
  endif;
  return false;
end;

function map_complete() : boolean;
begin
  return open & forall p : lane_t do !lane[p].locked | lane[p].voted endforall;
end;

-- Read side of one cycle
procedure read_cycle(incoming : array[lane_t] of boolean);
var all_in : boolean;
var beat_slot : slot_t;
var beat_offset : offset_t;
begin
  -- A beat for a full buffer while the read or the map waits on other lanes
  -- means those lanes are beyond the skew limit. They lose lock and the read
  -- goes on without them in this cycle.
  if WAITED_LANE_DROPPED
     & exists p : lane_t do incoming[p] & lane[p].count = DEPTH endexists then
    for p : lane_t do
      if holding(p) then
        assert lane[p].dark > 0 "lane within the skew limit dropped";
        lose(p);
        owed := true;
      endif;
    endfor;
    if map_complete() then
      decide();
    endif;
  endif;

  if fill > 0 then
    fill_group();
  elsif read = IDLE & decided then
    if forall p : lane_t do !member(p) | ready(p, next_slot) endforall then
      start_read();
    endif;
  endif;

  if read != IDLE then
    all_in := exists p : lane_t do lane[p].reading endexists;
    for p : lane_t do
      if lane[p].reading & lane[p].count = 0 then
        all_in := false;
      endif;
    endfor;
    if !(exists p : lane_t do lane[p].reading endexists) then
      stop_read();
    elsif all_in then
      undefine beat_slot;
      for p : lane_t do
        if lane[p].reading then
          if isundefined(beat_slot) then
            beat_slot := lane[p].head_slot;
            beat_offset := lane[p].head_offset;
          endif;
          assert lane[p].head_slot = beat_slot & lane[p].head_offset = beat_offset
            "lanes read together hold different beats";
          pop(p);
        endif;
      endfor;
      assert beat_slot = read_slot & beat_offset = read_beat + 1 "beat out of order";
      read_beat := read_beat + 1;
      if read = READ then
        deliver();
        progress := true;
      endif;
      if read_beat = length(read_mask) then
        if read = READ then
          assert phase = 0 "epoch ends inside a logical beat";
        endif;
        stop_read();
      endif;
    endif;
  endif;
end;

-- Lane side

procedure take_am(p : lane_t);
begin
  if open then
    assert open_slot = lane[p].slot "AM of another epoch while one is open";
    lane[p].voted := true;
    lane[p].writes := true;
  elsif !isundefined(decided_slot) & lane[p].slot <= decided_slot then
    -- late for an epoch whose map is decided
    lane[p].writes := false;
  else
    open := true;
    open_slot := lane[p].slot;
    lane[p].voted := true;
    lane[p].writes := true;
  endif;
end;

procedure write(p : lane_t);
begin
  -- Every lane here keeps within the skew limit, so an overflow would take
  -- the lock of a lane that is not at fault.
  if lane[p].count = DEPTH then
    error "buffer of a lane within the skew limit overflows";
  endif;
  if lane[p].count = 0 then
    lane[p].head_slot := lane[p].slot;
    lane[p].head_offset := lane[p].offset;
  endif;
  lane[p].count := lane[p].count + 1;
end;

procedure lane_input(p : lane_t; i : input_t);
begin
  switch i
  case GAP:

  case LOST:
    -- The watchdog runs in verify as well as in locked.
    if lane[p].dark < SIGNAL_LOSS then
      lane[p].dark := lane[p].dark + 1;
      if lane[p].dark = SIGNAL_LOSS then
        lane[p].verifying := false;
        if lane[p].locked then
          lose(p);
        endif;
      endif;
    endif;
    advance(p);

  else
    lane[p].dark := 0;

    -- At an AM position an EVENT is a good AM to a lane in search or verify
    -- and a lost AM to a locked lane. One verify step stands for the two good
    -- AMs that the design needs there, and a plain beat ends it.
    if lane[p].offset = 0 then
      if i = EVENT & lane[p].locked then
        lose(p);
      elsif i = EVENT & !lane[p].verifying & !lane[p].locked then
        lane[p].verifying := true;
      elsif i = BEAT & lane[p].verifying then
        lane[p].verifying := false;
      elsif i = EVENT | lane[p].locked then
        lane[p].verifying := false;
        if !lane[p].locked & !READ_SET_FIXED & read != IDLE then
          lane[p].reading := true;
        endif;
        lane[p].locked := true;
        take_am(p);
        if !READ_SET_FIXED then
          lane[p].writes := true;
        endif;
      endif;
    elsif lane[p].locked & lane[p].writes then
      write(p);
    endif;
    advance(p);
  endswitch;
end;

-- Epoch window

procedure shift();
begin
  if exists p : lane_t do
       lane[p].slot = 0 | (lane[p].count > 0 & lane[p].head_slot = 0)
     endexists
     | (open & open_slot = 0)
     | (decided & next_slot = 0)
     | (read != IDLE & read_slot = 0) then
    return;
  endif;

  for s : slot_t do
    if s = SLOTS - 1 | isundefined(sent[s + 1]) then
      undefine sent[s];
    else
      sent[s] := sent[s + 1];
    endif;
  endfor;
  for p : lane_t do
    lane[p].slot := lane[p].slot - 1;
    if lane[p].count > 0 then
      lane[p].head_slot := lane[p].head_slot - 1;
    endif;
  endfor;
  if open then
    open_slot := open_slot - 1;
  endif;
  if decided then
    next_slot := next_slot - 1;
  endif;
  if read != IDLE then
    read_slot := read_slot - 1;
  endif;
  if !isundefined(decided_slot) then
    if decided_slot = 0 then
      undefine decided_slot;
    else
      decided_slot := decided_slot - 1;
    endif;
  endif;
  if !isundefined(last_slot) then
    if last_slot = -1 then
      undefine last_slot;
    else
      last_slot := last_slot - 1;
    endif;
  endif;
end;

-- Inputs

function input_ok(p : lane_t; i : input_t) : boolean;
begin
  switch i
  case GAP:
    return lane[p].dark = 0;
  case BEAT:
    return lane[p].dark = 0 | lane[p].dark = SIGNAL_LOSS;
  case EVENT:
    return (lane[p].dark = 0 | lane[p].dark = SIGNAL_LOSS)
      & lane[p].offset = 0
      & !(calm & lane[p].locked);
  else
    return !calm;
  endswitch;
end;

function choice_ok(c : choice_t) : boolean;
begin
  return c = 0
    | exists p : lane_t do lane[p].offset = 0 & isundefined(sent[lane[p].slot]) endexists;
end;

-- Start

startstate "link idle"
  for p : lane_t do
    lane[p].slot := 0;
    lane[p].offset := 0;
    lane[p].dark := 0;
    lane[p].verifying := false;
    lane[p].locked := false;
    lane[p].writes := false;
    lane[p].voted := false;
    lane[p].count := 0;
    lane[p].reading := false;
    lane[p].next := false;
  endfor;
  open := false;
  decided := false;
  read := IDLE;
  phase := 0;
  fill := 0;
  owed := true;
  calm := false;
  progress := false;
end;

-- One core clock cycle

ruleset i0 : input_t; i1 : input_t; i2 : input_t; c : choice_t do
rule "cycle"
  input_ok(0, i0) & input_ok(1, i1) & input_ok(2, i2) & choice_ok(c)
==>
var inputs : array[lane_t] of input_t;
var incoming : array[lane_t] of boolean;
begin
  inputs[0] := i0;
  inputs[1] := i1;
  inputs[2] := i2;
  progress := false;

  -- partner picks the mask with the first AM of an epoch
  for p : lane_t do
    if inputs[p] != GAP & lane[p].offset = 0 & isundefined(sent[lane[p].slot]) then
      sent[lane[p].slot] := chosen(c);
    endif;
  endfor;

  for p : lane_t do
    incoming[p] := (inputs[p] = BEAT | inputs[p] = EVENT) & lane[p].offset != 0
                   & lane[p].locked & lane[p].writes;
  endfor;
  read_cycle(incoming);

  for p : lane_t do
    lane_input(p, inputs[p]);
  endfor;

  if map_complete() then
    decide();
  endif;

  shift();
end;
endruleset;

rule "lanes keep sending"
  !calm & forall p : lane_t do lane[p].dark = 0 | lane[p].dark = SIGNAL_LOSS endforall
==>
begin
  calm := true;
end;

assume "lanes within the skew limit" skew_ok();

liveness "read progresses" progress;

cover "abort fill" fill = 1;
cover "lane read after losing lock"
  exists p : lane_t do lane[p].reading & !lane[p].locked endexists;
cover "width changes between epochs"
  read = READ & decided & width(read_mask) != width(next_mask);
cover "lane locks while an epoch is read"
  read = READ & exists p : lane_t do lane[p].voted & !lane[p].reading endexists;
cover "epoch dropped" read = DROP;
cover "verifying lane dark"
  exists p : lane_t do lane[p].verifying & lane[p].dark > 0 endexists;
