-- PARAMETERS
-- Stages are numbered in cycles from launch. CHK (7) drives the read
-- addresses, the macros read at the even edge that ends it and write at the
-- odd edge that ends VER. Only a few operations follow clearing, which keeps
-- the state count small and still puts three of them in flight.
const
  MRD: 8;
  UPD1: 9;
  UPD2: 10;
  UPD3: 11;
  VER: 12;
  LAST_STAGE: 14;
  VERSIONS: 3;
  OPERATIONS: 4;  -- frames, sweeps and accesses after clearing

type
  handle_t: scalarset(2);
  stage_t: MRD..LAST_STAGE;
  time_t: 0..2;
  version_t: 0..VERSIONS-1;
  select_t: 0..1;
  kind_t: enum { IDLE, FRAME, READ, WRITE, SWEEP };
  table_t: enum { METER_TABLE, RECOVERY_TABLE };
  request_t: enum { NO_REQUEST, WAITING, ISSUED };
  owner_t: enum { OWNER_FRAME, OWNER_ACCESS };

  -- LAST, the two buckets as one version and FULL
  meter_t: record
    last: time_t;
    buckets: version_t;
    full: boolean;
  end;

  -- SEQ with HISTORY as one version, and TAKE_ANY
  recovery_t: record
    history: version_t;
    take_any: boolean;
  end;

  op_t: record
    kind: kind_t;
    meter_on: boolean;
    meter: handle_t;
    recovery_on: boolean;
    recovery: handle_t;
    time: time_t;           -- frame timestamp
    pass: boolean;          -- colour the meter gives this frame
    data: select_t;         -- write data choice
    meter_expect: meter_t;  -- what the sequential reference saw
    recovery_expect: recovery_t;
    ref_last: time_t;       -- UPD1 result
    ref_full: boolean;
    meter_in: meter_t;      -- loop input at UPD2
    meter_out: meter_t;     -- loop result, visible from VER
    recovery_in: recovery_t;
    recovery_new: recovery_t;
    recovery_keep: recovery_t;  -- what VER writes and the second slot forwards
  end;

var
  phase: 0..1;
  issued: 0..OPERATIONS;
  pipe: array [stage_t] of op_t;

  -- MEMORIES AND PIN REGISTERS
  meter_sram: array [handle_t] of meter_t;
  meter_rdata: meter_t;
  meter_capture: meter_t;
  recovery_sram: array [handle_t] of recovery_t;
  recovery_rdata: recovery_t;
  recovery_capture: recovery_t;
  config_rdata: owner_t;
  config_capture: owner_t;
  meter_pass: boolean;

  -- ACCESS TOKEN
  request: request_t;
  request_kind: kind_t;
  request_table: table_t;
  request_index: handle_t;
  request_data: select_t;

  -- SEQUENTIAL REFERENCE
  meter_ref: array [handle_t] of meter_t;
  recovery_ref: array [handle_t] of recovery_t;

-- VALUES
function written_meter(s: select_t): meter_t;
var
  m: meter_t;
begin
  if s = 0 then
    m.last := 0;
    m.buckets := 1;
    m.full := false;
  else
    m.last := 2;
    m.buckets := 2;
    m.full := true;
  end;
  return m;
end;

function written_recovery(s: select_t): recovery_t;
var
  r: recovery_t;
begin
  r.history := s + 1;
  r.take_any := s = 1;
  return r;
end;

-- A frame's result depends on every field it read, so a wrong input also
-- shows in the entries that later frames see.
function frame_meter(m: meter_t; t: time_t): meter_t;
var
  n: meter_t;
begin
  if m.full | t > m.last then
    n.last := t;
  else
    n.last := m.last;
  end;
  n.buckets := (m.buckets + 1) % VERSIONS;
  n.full := false;
  return n;
end;

-- A stored LAST of 0 stands for one between 2^30 and 2^31 ns old.
function sweep_meter(m: meter_t): meter_t;
var
  n: meter_t;
begin
  n := m;
  n.full := m.full | m.last = 0;
  return n;
end;

function frame_recovery(r: recovery_t): recovery_t;
var
  n: recovery_t;
begin
  n.history := (r.history + 1) % VERSIONS;
  n.take_any := false;
  return n;
end;

-- A history version of 0 stands for an entry past REC_TIMEOUT.
function sweep_recovery(r: recovery_t): recovery_t;
var
  n: recovery_t;
begin
  n := r;
  n.take_any := r.take_any | r.history = 0;
  return n;
end;

function apply_meter(o: op_t; m: meter_t): meter_t;
begin
  switch o.kind
  case FRAME:
    return frame_meter(m, o.time);
  case WRITE:
    return written_meter(o.data);
  case SWEEP:
    return sweep_meter(m);
  else
    return m;
  end;
end;

function apply_recovery(o: op_t; r: recovery_t): recovery_t;
begin
  switch o.kind
  case FRAME:
    if o.pass then
      return frame_recovery(r);
    end;
    return r;
  case WRITE:
    return written_recovery(o.data);
  case SWEEP:
    return sweep_recovery(r);
  else
    return r;
  end;
end;

-- FORWARDING MATCH
function meter_match(o: op_t; h: handle_t): boolean;
begin
  return o.kind != IDLE & o.meter_on & o.meter = h;
end;

function recovery_match(o: op_t; h: handle_t): boolean;
begin
  return o.kind != IDLE & o.recovery_on & o.recovery = h;
end;

-- STAGE ACTIONS
-- UPD1: reference time and FULL from the op in UPD3, else the op one slot
-- further on, else the pins.
procedure update1(var o: op_t);
var
  last: time_t;
  full: boolean;
begin
  if !o.meter_on then
    return;
  end;
  if o.kind = FRAME then
    assert config_capture = OWNER_FRAME "meter configuration capture taken by an access";
  end;
  if meter_match(pipe[UPD3], o.meter) then
    last := pipe[UPD3].meter_out.last;
    full := pipe[UPD3].meter_out.full;
  elsif meter_match(pipe[UPD3 + 2], o.meter) then
    last := pipe[UPD3 + 2].meter_out.last;
    full := pipe[UPD3 + 2].meter_out.full;
  else
    last := meter_capture.last;
    full := meter_capture.full;
  end;
  assert last = o.meter_expect.last "reference time differs from the sequential view";
  assert full = o.meter_expect.full "FULL at UPD1 differs from the sequential view";
  o.ref_last := last;
  o.ref_full := full;
end;

-- UPD2: bucket and recovery inputs from VER, else the slot after VER, else
-- the pins. The recovery entry from VER is chosen by the registered meter pass.
procedure update2(var o: op_t);
var
  b: version_t;
  r: recovery_t;
begin
  if o.meter_on then
    if meter_match(pipe[VER], o.meter) then
      b := pipe[VER].meter_out.buckets;
    elsif meter_match(pipe[VER + 2], o.meter) then
      b := pipe[VER + 2].meter_out.buckets;
    else
      b := meter_capture.buckets;
    end;
    o.meter_in.last := o.ref_last;
    o.meter_in.full := o.ref_full;
    o.meter_in.buckets := b;
    assert o.meter_in = o.meter_expect "meter entry differs from the sequential view";
    o.meter_out := apply_meter(o, o.meter_in);
    undefine o.ref_last;
    undefine o.ref_full;
  end;

  if o.recovery_on then
    if recovery_match(pipe[VER], o.recovery) then
      if meter_pass then
        r := pipe[VER].recovery_new;
      else
        r := pipe[VER].recovery_in;
      end;
    elsif recovery_match(pipe[VER + 2], o.recovery) then
      r := pipe[VER + 2].recovery_keep;
    else
      r := recovery_capture;
    end;
    assert r = o.recovery_expect "recovery entry differs from the sequential view";
    o.recovery_in := r;
    if o.kind = FRAME then
      o.recovery_new := frame_recovery(r);
    else
      o.recovery_new := apply_recovery(o, r);
    end;
  end;
end;

-- VER: colour and recovery result out, write-back driven for the odd edge.
procedure verdict(var o: op_t);
begin
  if o.recovery_on then
    if o.kind != FRAME | meter_pass then
      o.recovery_keep := o.recovery_new;
    else
      o.recovery_keep := o.recovery_in;
    end;
    if o.kind = FRAME then
      assert meter_pass = o.pass "meter pass belongs to another frame";
    end;
  end;

  if o.kind = READ then
    if o.meter_on then
      assert o.meter_in = o.meter_expect "token read data differs from the sequential view";
    else
      assert o.recovery_in = o.recovery_expect "token read data differs from the sequential view";
    end;
  end;

  if (o.kind = READ | o.kind = WRITE) then
    assert request = ISSUED "token done without an access";
    request := NO_REQUEST;
    undefine request_kind;
    undefine request_table;
    undefine request_index;
    undefine request_data;
  end;
end;

-- CLOCK EDGES
-- The capture registers load at every edge. A write leaves the macro output
-- at the last read word, so the capture holds a slot's read data through
-- UPD1 and UPD2.
procedure capture();
begin
  meter_capture := meter_rdata;
  recovery_capture := recovery_rdata;
  config_capture := config_rdata;
end;

procedure shift(incoming: op_t);
begin
  for s := LAST_STAGE to MRD + 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  pipe[MRD] := incoming;

  -- fields that no stage after this one reads
  if pipe[UPD3].kind != IDLE then
    undefine pipe[UPD3].time;
    undefine pipe[UPD3].data;
  end;
  if pipe[VER + 1].kind != IDLE then
    undefine pipe[VER + 1].pass;
    undefine pipe[VER + 1].meter_expect;
    undefine pipe[VER + 1].recovery_expect;
    undefine pipe[VER + 1].meter_in;
    undefine pipe[VER + 1].recovery_in;
    undefine pipe[VER + 1].recovery_new;
  end;
end;

procedure idle_op(var o: op_t);
begin
  undefine o;
  o.kind := IDLE;
end;

-- REFERENCE
procedure reference(var o: op_t);
begin
  if o.meter_on then
    o.meter_expect := meter_ref[o.meter];
    meter_ref[o.meter] := apply_meter(o, meter_ref[o.meter]);
  end;
  if o.recovery_on then
    o.recovery_expect := recovery_ref[o.recovery];
    recovery_ref[o.recovery] := apply_recovery(o, recovery_ref[o.recovery]);
  end;
end;

-- PHASE 1 CYCLE
-- UPD1 forms the reference time, then the even edge registers the meter
-- pass from UPD3, reads both macros for the op in CHK and moves every stage.
procedure phase1_cycle(incoming: op_t);
var
  o: op_t;
begin
  o := incoming;
  if o.kind != IDLE then
    reference(o);
  end;

  if pipe[UPD1].kind != IDLE then
    update1(pipe[UPD1]);
  end;

  if pipe[UPD3].kind != IDLE then
    meter_pass := !pipe[UPD3].meter_on | pipe[UPD3].kind != FRAME | pipe[UPD3].pass;
  else
    undefine meter_pass;
  end;
  capture();
  if o.kind != IDLE then
    if o.meter_on then
      meter_rdata := meter_sram[o.meter];
    end;
    if o.recovery_on then
      recovery_rdata := recovery_sram[o.recovery];
    end;
    if o.kind = FRAME & o.meter_on then
      config_rdata := OWNER_FRAME;
    end;
  end;
  shift(o);
  phase := 0;
end;

-- PHASE 0 CYCLE
-- UPD2 takes the loop inputs, VER decides and drives the write-back, and
-- the odd edge writes both macros. A configuration access may read its
-- macro at the same edge, because frames read it only at even edges.
procedure phase0_cycle(access_read: boolean);
var
  v: op_t;
  empty: op_t;
begin
  if pipe[UPD2].kind != IDLE then
    update2(pipe[UPD2]);
  end;
  if pipe[VER].kind != IDLE then
    verdict(pipe[VER]);
  end;

  capture();
  v := pipe[VER];
  if v.kind != IDLE & v.kind != READ & v.meter_on then
    meter_sram[v.meter] := v.meter_out;
  end;
  if v.kind != IDLE & v.kind != READ & v.recovery_on then
    recovery_sram[v.recovery] := v.recovery_keep;
  end;
  if access_read then
    config_rdata := OWNER_ACCESS;
  end;
  idle_op(empty);
  shift(empty);
  phase := 1;
end;

-- STARTUP AFTER CLEARING
startstate "cleared"
  phase := 1;
  issued := 0;
  for s: stage_t do
    idle_op(pipe[s]);
  end;
  for h: handle_t do
    meter_sram[h].last := 0;
    meter_sram[h].buckets := 0;
    meter_sram[h].full := true;
    recovery_sram[h].history := 0;
    recovery_sram[h].take_any := true;
    meter_ref[h] := meter_sram[h];
    recovery_ref[h] := recovery_sram[h];
  end;
  undefine meter_rdata;
  undefine meter_capture;
  undefine recovery_rdata;
  undefine recovery_capture;
  config_rdata := OWNER_ACCESS;
  config_capture := OWNER_ACCESS;
  undefine meter_pass;
  request := NO_REQUEST;
  undefine request_kind;
  undefine request_table;
  undefine request_index;
  undefine request_data;
end;

-- RULES
ruleset access_read: boolean do
  rule "phase 0 cycle"
    phase = 0
  ==>
  begin
    phase0_cycle(access_read);
  end;
end;

ruleset meter_on: boolean; meter: handle_t; recovery_on: boolean; recovery: handle_t;
        time: time_t; pass: boolean do
  rule "frame in CHK"
    phase = 1 & issued < OPERATIONS & time > 0 & (meter_on | (time = 1 & pass)) & (recovery_on | pass)
  ==>
  var
    o: op_t;
  begin
    idle_op(o);
    issued := issued + 1;
    o.kind := FRAME;
    o.meter_on := meter_on;
    o.recovery_on := recovery_on;
    if meter_on then
      o.meter := meter;
      o.time := time;
    end;
    if recovery_on then
      o.recovery := recovery;
    end;
    o.pass := pass;
    phase1_cycle(o);
  end;
end;

-- An idle CHK slot carries the waiting access, else a sweep while the
-- budget of operations lasts.
ruleset index: handle_t do
  rule "idle slot in CHK"
    phase = 1
  ==>
  var
    o: op_t;
  begin
    idle_op(o);
    if request = WAITING then
      o.kind := request_kind;
      o.meter_on := request_table = METER_TABLE;
      o.recovery_on := request_table = RECOVERY_TABLE;
      if o.meter_on then
        o.meter := request_index;
      else
        o.recovery := request_index;
      end;
      if o.kind = WRITE then
        o.data := request_data;
      end;
      request := ISSUED;
    elsif issued < OPERATIONS then
      issued := issued + 1;
      o.kind := SWEEP;
      o.meter_on := true;
      o.meter := index;
      o.recovery_on := true;
      o.recovery := index;
    end;
    phase1_cycle(o);
  end;
end;

ruleset kind: kind_t; table: table_t; index: handle_t; data: select_t do
  rule "access request"
    request = NO_REQUEST & issued < OPERATIONS & (kind = READ | kind = WRITE)
    & (kind = WRITE | data = 0)
  ==>
  begin
    issued := issued + 1;
    request := WAITING;
    request_kind := kind;
    request_table := table;
    request_index := index;
    if kind = WRITE then
      request_data := data;
    end;
  end;
end;

-- PROPERTIES
invariant "drained pipeline leaves the reference in the tables"
  (forall s: stage_t do pipe[s].kind = IDLE end) ->
    (forall h: handle_t do
       meter_sram[h] = meter_ref[h] & recovery_sram[h] = recovery_ref[h]
     end);

liveness "every access completes"
  request = NO_REQUEST;
