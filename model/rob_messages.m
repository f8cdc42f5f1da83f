-- Reorder protocol of one slice at message level, with small windows and PSNs.

-- SIZES
const
  FLOWS: 2;
  SEGMENTS: 1;
  SLOTS: 4;                 -- offsets 1..SLOTS-1 are held
  PSN_SPACE: 16;            -- beyond window 4..7, stale 8..15
  HALF: PSN_SPACE / 2;
  COMMANDS: 2;              -- eviction and clear commands waiting for S1

-- WEAKENED VARIANT
  EVICT_CLEARS_INIT: false;  -- eviction of held descriptors clears init, so any PSN restarts the head

type
  flow_t: 0..FLOWS-1;
  segment_t: 0..SEGMENTS-1;
  slot_t: 0..SLOTS-1;
  psn_t: 0..PSN_SPACE-1;
  offset_t: 0..PSN_SPACE-1;
  run_t: 0..SLOTS-1;
  count_t: 0..COMMANDS;
  reason_t: enum { duplicate, beyond_window, stale, pool_dry, timeout, cleared };
  command_kind_t: enum { evict_command, clear_command };

  context_t: record
    head: psn_t;
    init: boolean;
    restart: boolean;
    seg_valid: boolean;
    seg: segment_t;         -- undefined while seg_valid is false
  end;

  segment_state_t: record
    attached: boolean;
    owner: flow_t;          -- undefined while free
    stuck: boolean;
    held: array [slot_t] of boolean;
    data: array [slot_t] of psn_t;    -- undefined while the slot is empty
  end;

  command_t: record
    kind: command_kind_t;
    flow: flow_t;
    seg: segment_t;         -- eviction only
    psn: psn_t;             -- clear only
  end;

  -- Host view of one flow, built only from the messages it receives
  host_t: record
    next_valid: boolean;
    next: psn_t;            -- lowest PSN that may still be released
    skip_ok: boolean;       -- an eviction since the last release lets the head jump
    owed: array [psn_t] of 0..2;
    outstanding: 0..SLOTS;
  end;

var
  context: array [flow_t] of context_t;
  pool: array [segment_t] of segment_state_t;
  queue: array [0..COMMANDS-1] of command_t;
  queued: count_t;
  host: array [flow_t] of host_t;

-- HELPERS
function offset(psn: psn_t; base: psn_t): offset_t;
begin
  return (psn + PSN_SPACE - base) % PSN_SPACE;
end;

function add(psn: psn_t; step: 0..PSN_SPACE): psn_t;
begin
  return (psn + step) % PSN_SPACE;
end;

function slot_of(psn: psn_t): slot_t;
begin
  return psn % SLOTS;
end;

function segment_empty(s: segment_t): boolean;
begin
  for i: slot_t do
    if pool[s].held[i] then return false; end;
  end;
  return true;
end;

function held_count(s: segment_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for i: slot_t do
    if pool[s].held[i] then count := count + 1; end;
  end;
  return count;
end;

procedure free_segment(s: segment_t);
begin
  undefine pool[s];
  pool[s].attached := false;
  pool[s].stuck := false;
  for i: slot_t do pool[s].held[i] := false; end;
end;

procedure detach(f: flow_t);
begin
  assert context[f].seg_valid "detach without a segment";
  free_segment(context[f].seg);
  context[f].seg_valid := false;
  undefine context[f].seg;
end;

-- Returns the first free segment, or SEGMENTS when the pool is dry
function free_segment_id(): 0..SEGMENTS;
begin
  for s: segment_t do
    if !pool[s].attached then return s; end;
  end;
  return SEGMENTS;
end;

procedure attach(f: flow_t; s: segment_t; stuck: boolean);
begin
  pool[s].attached := true;
  pool[s].owner := f;
  pool[s].stuck := stuck;
  context[f].seg_valid := true;
  context[f].seg := s;
end;

-- Shift every PSN of a flow so that its head reads 0. PSN arithmetic is
-- translation invariant, so this only merges states that differ by a rotation.
procedure normalize(f: flow_t);
var shift: psn_t;
    owed: array [psn_t] of 0..2;
    held: array [slot_t] of boolean;
    data: array [slot_t] of psn_t;
    s: segment_t;
begin
  shift := context[f].head;
  if shift != 0 then
    context[f].head := 0;
    if host[f].next_valid then
      host[f].next := offset(host[f].next, shift);
    end;
    for p: psn_t do owed[p] := host[f].owed[add(p, shift)]; end;
    host[f].owed := owed;
    if context[f].seg_valid then
      s := context[f].seg;
      undefine data;
      for i: slot_t do
        held[slot_of(offset(i, shift))] := pool[s].held[i];
        if pool[s].held[i] then
          data[slot_of(offset(i, shift))] := offset(pool[s].data[i], shift);
        end;
      end;
      pool[s].held := held;
      pool[s].data := data;
    end;
    for i: 0..COMMANDS-1 do
      if i < queued & queue[i].kind = clear_command & queue[i].flow = f then
        queue[i].psn := offset(queue[i].psn, shift);
      end;
    end;
  end;
end;

-- HOST CHECKS
procedure release(f: flow_t; psn: psn_t);
begin
  assert host[f].owed[psn] > 0 "release of a PSN that is not owed";
  if host[f].next_valid then
    assert offset(psn, host[f].next) < HALF "release behind the head";
    assert host[f].skip_ok | psn = host[f].next "release skips a PSN";
  end;
  host[f].owed[psn] := host[f].owed[psn] - 1;
  host[f].outstanding := host[f].outstanding - 1;
  host[f].next := add(psn, 1);
  host[f].next_valid := true;
  host[f].skip_ok := false;
end;

procedure spill(f: flow_t; psn: psn_t; reason: reason_t);
var distance: offset_t;
begin
  assert host[f].owed[psn] > 0 "spill of a PSN that is not owed";
  distance := offset(psn, host[f].next);
  switch reason
  case duplicate:
    assert host[f].owed[psn] = 2 "duplicate spill of a PSN not held";
  case beyond_window:
    assert host[f].next_valid & distance >= SLOTS & distance < HALF "beyond-window spill inside the window";
  case stale:
    assert host[f].next_valid & distance >= HALF "stale spill ahead of the head";
  case pool_dry:
    assert host[f].next_valid & distance >= 1 & distance < SLOTS "pool-dry spill outside the window";
  case timeout:
    assert host[f].owed[psn] = 1 "eviction spill of a PSN not held";
    assert distance < SLOTS "eviction spill out of order or outside the window";
    host[f].next := add(psn, 1);
  case cleared:
    assert host[f].owed[psn] = 1 "clear spill of a PSN not held";
  else
    error "spill with an unknown reason";
  end;
  host[f].owed[psn] := host[f].owed[psn] - 1;
  host[f].outstanding := host[f].outstanding - 1;
end;

-- Spill every held slot in PSN order from the head, then free the segment
procedure spill_segment(f: flow_t; reason: reason_t);
var s: segment_t;
    base: psn_t;
    psn: psn_t;
begin
  s := context[f].seg;
  base := context[f].head;
  for k := 1 to SLOTS - 1 do
    psn := add(base, k);
    if pool[s].held[slot_of(psn)] then
      assert pool[s].data[slot_of(psn)] = psn "slot holds a foreign PSN";
      spill(f, psn, reason);
      if reason = timeout then
        context[f].head := add(psn, 1);
      end;
    end;
  end;
  detach(f);
end;

-- CLASSIFY AND ADVANCE
procedure arrive(f: flow_t; psn: psn_t);
var distance: offset_t;
    s: 0..SEGMENTS;
    run: run_t;
    next: psn_t;
    old_head: psn_t;
    was_init: boolean;
begin
  host[f].owed[psn] := host[f].owed[psn] + 1;
  host[f].outstanding := host[f].outstanding + 1;
  distance := offset(psn, context[f].head);
  old_head := context[f].head;
  was_init := context[f].init;

  if !context[f].init & !context[f].restart then
    -- first arrival after reset
    release(f, psn);
    context[f].head := add(psn, 1);
    context[f].init := true;

  elsif !context[f].init & context[f].restart then
    -- first arrival after an eviction that held nothing
    if distance < HALF then
      release(f, psn);
      context[f].head := add(psn, 1);
      context[f].init := true;
      context[f].restart := false;
    else
      spill(f, psn, stale);
    end;

  elsif distance = 0 then
    release(f, psn);
    run := 0;
    if context[f].seg_valid then
      s := context[f].seg;
      next := add(psn, 1);
      while run < SLOTS - 1 & pool[s].held[slot_of(next)] do
        assert pool[s].data[slot_of(next)] = next "slot holds a foreign PSN";
        release(f, next);
        pool[s].held[slot_of(next)] := false;
        undefine pool[s].data[slot_of(next)];
        run := run + 1;
        next := add(next, 1);
      end;
      if segment_empty(s) then
        detach(f);
      end;
    end;
    context[f].head := add(psn, 1 + run);

  elsif distance < SLOTS then
    if context[f].seg_valid & pool[context[f].seg].held[slot_of(psn)] then
      spill(f, psn, duplicate);
    else
      if !context[f].seg_valid then
        s := free_segment_id();
        if s < SEGMENTS then
          attach(f, s, false);
        end;
      end;
      if context[f].seg_valid then
        pool[context[f].seg].held[slot_of(psn)] := true;
        pool[context[f].seg].data[slot_of(psn)] := psn;
      else
        spill(f, psn, pool_dry);
      end;
    end;

  elsif distance < HALF then
    spill(f, psn, beyond_window);
    if !context[f].seg_valid then
      s := free_segment_id();
      if s < SEGMENTS then
        attach(f, s, true);
      end;
    end;

  else
    spill(f, psn, stale);
  end;

  -- head order
  if was_init then
    assert offset(context[f].head, old_head) < HALF "head moved backwards";
  end;
end;

-- COMMANDS AT S4
procedure evict(f: flow_t; s: segment_t);
var old_head: psn_t;
begin
  host[f].skip_ok := true;
  old_head := context[f].head;
  if context[f].seg_valid & context[f].seg = s then
    assert pool[s].attached & pool[s].owner = f "eviction of a segment owned elsewhere";
    if !segment_empty(s) then
      assert context[f].init "held descriptors on a flow that is not initialised";
      spill_segment(f, timeout);
      if EVICT_CLEARS_INIT then
        context[f].init := false;
      end;
    elsif pool[s].stuck then
      context[f].init := false;
      context[f].restart := true;
      detach(f);
    else
      detach(f);
    end;
  end;
  assert offset(context[f].head, old_head) < HALF "head moved backwards";
end;

procedure clear_flow(f: flow_t; psn: psn_t);
begin
  if context[f].seg_valid then
    spill_segment(f, cleared);
  end;
  context[f].head := psn;
  context[f].init := true;
  context[f].restart := false;
  host[f].next := psn;
  host[f].next_valid := true;
  host[f].skip_ok := false;
end;

-- RESET
startstate
begin
  for f: flow_t do
    undefine context[f];
    context[f].head := 0;
    context[f].init := false;
    context[f].restart := false;
    context[f].seg_valid := false;
    undefine host[f];
    host[f].next_valid := false;
    host[f].skip_ok := true;
    for p: psn_t do host[f].owed[p] := 0; end;
    host[f].outstanding := 0;
  end;
  for s: segment_t do free_segment(s); end;
  undefine queue;
  queued := 0;
end;

-- ARRIVALS
ruleset f: flow_t; p: psn_t do
  rule "arrival"
    true
  ==>
  begin
    arrive(f, p);
    normalize(f);
  end;
end;

-- TIMER WHEEL AND LOW WATER
ruleset s: segment_t do
  rule "eviction queued"
    pool[s].attached & queued < COMMANDS
  ==>
  begin
    queue[queued].kind := evict_command;
    queue[queued].flow := pool[s].owner;
    queue[queued].seg := s;
    queued := queued + 1;
  end;
end;

-- RING CLEAR
ruleset f: flow_t; p: psn_t do
  rule "clear queued"
    queued < COMMANDS
  ==>
  begin
    queue[queued].kind := clear_command;
    queue[queued].flow := f;
    queue[queued].psn := p;
    queued := queued + 1;
  end;
end;

-- COMMAND TAKES S1
rule "command"
  queued > 0
==>
var f: flow_t;
begin
  f := queue[0].flow;
  switch queue[0].kind
  case evict_command:
    evict(queue[0].flow, queue[0].seg);
  case clear_command:
    clear_flow(queue[0].flow, queue[0].psn);
  else
    error "unexpected command";
  end;
  for i: 0..COMMANDS-1 do
    if i < COMMANDS - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[COMMANDS - 1];
  queued := queued - 1;
  normalize(f);
end;

-- OWNERSHIP
invariant "segment owned by its flow only"
  forall s: segment_t do
    pool[s].attached ->
      (context[pool[s].owner].seg_valid & context[pool[s].owner].seg = s)
  end
  &
  forall f: flow_t do
    context[f].seg_valid -> (pool[context[f].seg].attached & pool[context[f].seg].owner = f)
  end;

-- EXACTLY ONCE
invariant "every owed PSN is held in its slot"
  forall f: flow_t do
    host[f].outstanding = (context[f].seg_valid ? held_count(context[f].seg) : 0)
    &
    (context[f].seg_valid ->
      forall i: slot_t do
        pool[context[f].seg].held[i] -> host[f].owed[pool[context[f].seg].data[i]] = 1
      end)
  end;

invariant "held PSNs inside the window"
  forall f: flow_t do
    context[f].seg_valid ->
      forall i: slot_t do
        pool[context[f].seg].held[i] ->
          (offset(pool[context[f].seg].data[i], context[f].head) >= 1 &
           offset(pool[context[f].seg].data[i], context[f].head) < SLOTS)
      end
  end;

-- HEAD AGREES WITH DELIVERIES
invariant "head is the next PSN the host expects"
  forall f: flow_t do
    context[f].init -> (host[f].next_valid & host[f].next = context[f].head)
  end;

-- NO DEADLOCK
liveness "every held descriptor can leave"
  forall s: segment_t do !pool[s].attached end;
