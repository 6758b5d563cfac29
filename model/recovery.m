-- PARAMETERS
-- The coarse clock stands for local time bits 29:16 and wraps like them.
const
  FRAMES: 4;
  WINDOW: 32;
  SEQ_SPAN: 65536;
  HALF_SPAN: 32768;
  HISTORY_MASK: 4294967295;
  CLOCK: 3;
  TIMEOUT: 2;
  LATE_COPIES: false;  -- true lets time pass with copies still on a path

type
  frame_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  epoch_t: 0..FRAMES;
  seq_t: 0..SEQ_SPAN-1;
  history_t: 0..HISTORY_MASK;
  time_t: 0..CLOCK-1;
  gap_t: 0..2;
  offset_t: -SEQ_SPAN..SEQ_SPAN;
  path_t: enum { PATH_A, PATH_B };
  route_t: enum { ROUTE_A, ROUTE_B, ROUTE_BOTH };
  result_t: enum { ACCEPT, DUPLICATE, ROGUE };

  queue_t: record
    count: count_t;
    slot: array [frame_t] of frame_t;
  end;

var
  -- TALKER AND PATHS
  sent: count_t;
  next_seq: seq_t;
  first_seq: seq_t;
  epoch: epoch_t;
  frame_seq: array [frame_t] of seq_t;
  frame_epoch: array [frame_t] of epoch_t;
  delivered: array [frame_t] of boolean;
  path: array [path_t] of queue_t;

  -- RECOVERY ENTRY
  rec_seq: seq_t;
  rec_history: history_t;
  take_any: boolean;
  accept_time: time_t;
  now: time_t;

  -- SEQUENTIAL VIEW
  -- synced: the entry follows sync_epoch since its last take-any acceptance,
  -- top is the latest frame of that epoch accepted since then.
  synced: boolean;
  sync_epoch: epoch_t;
  top: frame_t;
  since_sync: array [frame_t] of boolean;

-- SEQUENCE ARITHMETIC
function offset(a: seq_t; b: seq_t): offset_t;
var
  d: offset_t;
begin
  d := (a - b + SEQ_SPAN) % SEQ_SPAN;
  if d >= HALF_SPAN then
    d := d - SEQ_SPAN;
  end;
  return d;
end;

function history_bit(i: offset_t): boolean;
begin
  return ((rec_history >> i) & 1) = 1;
end;

-- RECOVERY RULES
procedure drop_tracking();
begin
  undefine rec_seq;
  undefine rec_history;
  undefine accept_time;
end;

function recover(s: seq_t): result_t;
var
  d: offset_t;
begin
  if take_any then
    take_any := false;
    rec_seq := s;
    rec_history := 1;
    accept_time := now;
    return ACCEPT;
  end;

  d := offset(s, rec_seq);
  if d > 0 & d < WINDOW then
    rec_history := ((rec_history << d) & HISTORY_MASK) | 1;
    rec_seq := s;
    accept_time := now;
    return ACCEPT;
  elsif d > -WINDOW & d <= 0 then
    if history_bit(0 - d) then
      return DUPLICATE;
    end;
    rec_history := (rec_history + 0) | (1 << (0 - d));
    accept_time := now;
    return ACCEPT;
  end;
  return ROGUE;
end;

procedure sweep_entry();
begin
  if !take_any & TIMEOUT != 0 & (now - accept_time + CLOCK) % CLOCK >= TIMEOUT then
    take_any := true;
    drop_tracking();
  end;
end;

-- PATHS
procedure push(p: path_t; f: frame_t);
begin
  path[p].slot[path[p].count] := f;
  path[p].count := path[p].count + 1;
end;

procedure pop(p: path_t);
begin
  for i: frame_t do
    if i + 1 < path[p].count then
      path[p].slot[i] := path[p].slot[i + 1];
    end;
  end;
  path[p].count := path[p].count - 1;
  undefine path[p].slot[path[p].count];
end;

procedure send(s: seq_t; r: route_t);
var
  f: frame_t;
begin
  f := sent;
  frame_seq[f] := s;
  frame_epoch[f] := epoch;
  delivered[f] := false;
  since_sync[f] := false;
  if r != ROUTE_B then
    push(PATH_A, f);
  end;
  if r != ROUTE_A then
    push(PATH_B, f);
  end;
  sent := sent + 1;
  next_seq := (s + 1) % SEQ_SPAN;
end;

function in_window(f: frame_t): boolean;
var
  d: offset_t;
begin
  d := offset(frame_seq[f], frame_seq[top]);
  return d > -WINDOW & d < WINDOW;
end;

-- START
ruleset start: 0..1 do
  startstate "cleared entry"
    sent := 0;
    if start = 0 then
      next_seq := 0;
    else
      next_seq := SEQ_SPAN - 2;
    end;
    first_seq := next_seq;
    epoch := 0;
    undefine frame_seq;
    undefine frame_epoch;
    undefine delivered;
    for p: path_t do
      path[p].count := 0;
      undefine path[p].slot;
    end;
    take_any := true;
    drop_tracking();
    now := 0;
    synced := false;
    undefine sync_epoch;
    undefine top;
    undefine since_sync;
  end;
end;

-- TALKER
-- A gap of 31 or 32 stands for frames lost on both paths.
ruleset gap: gap_t; r: route_t do
  rule "send"
    sent < FRAMES
  ==>
  var
    step: 0..WINDOW;
  begin
    if gap = 0 then
      step := 0;
    elsif gap = 1 then
      step := WINDOW - 2;
    else
      step := WINDOW - 1;
    end;
    send((next_seq + step) % SEQ_SPAN, r);
  end;
end;

ruleset r: route_t do
  rule "talker restarts"
    sent < FRAMES & epoch < FRAMES
  ==>
  begin
    epoch := epoch + 1;
    send(first_seq, r);
  end;
end;

-- RECEIVER
ruleset p: path_t do
  rule "copy arrives"
    path[p].count > 0
  ==>
  var
    f: frame_t;
    was_any: boolean;
    tracked: boolean;
    expected: result_t;
    result: result_t;
  begin
    f := path[p].slot[0];
    pop(p);
    was_any := take_any;
    tracked := synced & !take_any & frame_epoch[f] = sync_epoch;
    if tracked then
      if !in_window(f) then
        expected := ROGUE;
      elsif delivered[f] then
        expected := DUPLICATE;
      else
        expected := ACCEPT;
      end;
    end;

    result := recover(frame_seq[f]);
    if tracked then
      assert result = expected "outcome differs from the sequential view";
    end;
    if result = ACCEPT then
      assert !delivered[f] "copy of a delivered frame accepted";
    end;

    if result = ACCEPT then
      delivered[f] := true;
      if was_any then
        synced := true;
        sync_epoch := frame_epoch[f];
        for g: frame_t do
          if g < sent then
            since_sync[g] := false;
          end;
        end;
        top := f;
      elsif synced & frame_epoch[f] != sync_epoch then
        synced := false;
        undefine sync_epoch;
        undefine top;
      elsif synced & f > top then
        top := f;
      end;
      since_sync[f] := true;
    end;
  end;
end;

-- TIME AND SWEEP
rule "coarse tick"
  LATE_COPIES | (path[PATH_A].count = 0 & path[PATH_B].count = 0)
==>
begin
  now := (now + 1) % CLOCK;
end;

rule "sweep visits"
  true
==>
begin
  sweep_entry();
end;

-- PROPERTIES
invariant "tracked sequence is the latest accepted frame"
  synced -> (!take_any -> rec_seq = frame_seq[top]);

invariant "history bits match accepted frames"
  (synced & !take_any) ->
    forall i: 0..WINDOW-1 do
      history_bit(i) =
        exists g: frame_t do
          g < sent & since_sync[g] & frame_epoch[g] = sync_epoch &
          offset(rec_seq, frame_seq[g]) = i
        end
    end;

liveness "stream is accepted again after a break"
  take_any | (synced & sync_epoch = epoch);
