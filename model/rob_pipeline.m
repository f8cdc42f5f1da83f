-- Slice pipeline S1 to S7 cycle by cycle, with its tables at a tiny size.

-- SIZES
const
  FLOWS: 1;                 -- two flows only with an arrival budget or a script
  SEGMENTS: 2;
  SLOTS: 4;                 -- offsets 1..SLOTS-1 are held
  PSN_SPACE: 8;             -- 16 with a scripted sender
  JOB_DEPTH: 6;             -- release and spill jobs waiting for the reader
  WRITE_DEPTH: 6;           -- bank write buffer entries
  ACCEPT_JOBS: 6;           -- job_accept_ok needs this many free jobs
  ACCEPT_WRITES: 6;         -- and this many free write entries
  ARRIVAL_BUDGET: 0;        -- arrivals in one run, 0 for no limit
  SCRIPT: 0;                -- 0 free sender, 1 three visits of a slot, 2 eight releases
  SCRIPT_LENGTH: 8;

-- WEAKENED VARIANTS
  BYPASS_DEPTH: 4;          -- results compared at S3, S4 included
  BUSY_BIT_ONLY: false;     -- a write waits only for the busy bit of its slot
  FREE_AT_DETACH: false;    -- a detached segment returns at S4
  SLOT_ORDER_ONLY: true;    -- a write waits only when a release read of its slot is pending
  SEARCH_READER: true;      -- the slot search covers the job that the reader is working on

type
  flow_t: 0..FLOWS-1;
  segment_t: 0..SEGMENTS-1;
  slot_t: 0..SLOTS-1;
  psn_t: 0..PSN_SPACE-1;
  offset_t: 0..PSN_SPACE-1;
  run_t: 0..SLOTS-1;
  bitmap_t: array [slot_t] of boolean;
  op_kind_t: enum { arrival_op, evict_op };
  job_kind_t: enum { release_job, spill_one_job, spill_segment_job };

  context_t: record
    head: psn_t;
    seg_valid: boolean;
    seg: segment_t;
  end;

  -- S1..S4 register; context and bitmap are filled from S2 on
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    flow: flow_t;
    psn: psn_t;             -- arrival only
    seg: segment_t;         -- eviction only
    context: context_t;
    bitmap: bitmap_t;
  end;

  -- S4 result in the context write register or behind it
  result_t: record
    valid: boolean;
    flow: flow_t;
    context: context_t;
    bitmap: bitmap_t;
  end;

  job_t: record
    kind: job_kind_t;
    flow: flow_t;
    psn: psn_t;             -- carried PSN, spilled PSN or head before eviction
    seg: segment_t;
    run: run_t;
    mask: bitmap_t;
    detach: boolean;
  end;

  write_t: record
    seg: segment_t;
    slot: slot_t;
    psn: psn_t;
    wait: 0..JOB_DEPTH+1;   -- older jobs whose reads have not all issued
  end;

  segment_state_t: enum { listed, attached, draining };

  pool_entry_t: record
    state: segment_state_t;
    owner: flow_t;          -- undefined unless attached
    bitmap: bitmap_t;
    busy: bitmap_t;         -- busy-bit variant only
  end;

  host_t: record
    next: psn_t;            -- next PSN the host accepts on release
    owed: array [psn_t] of boolean;
  end;

var
  -- front end
  offer_valid: boolean;     -- input FIFO head
  offer_flow: flow_t;
  offer_psn: psn_t;
  command_valid: boolean;   -- eviction from the wheel
  command_flow: flow_t;
  command_seg: segment_t;
  stage: array [1..4] of op_t;
  context_ram: array [flow_t] of context_t;
  result: array [1..3] of result_t;   -- 1 is the write register, 2 and 3 are written
  pool: array [segment_t] of pool_entry_t;
  free_list: array [segment_t] of segment_t;   -- entry 0 is the registered head
  free_count: 0..SEGMENTS;
  accept_ok: boolean;

  -- back end
  jobs: array [0..JOB_DEPTH-1] of job_t;
  job_count: 0..JOB_DEPTH;
  reader_busy: boolean;
  reader_job: job_t;
  reader_step: 0..SLOTS;
  writes: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  bank: array [segment_t] of array [slot_t] of psn_t;   -- undefined once read

  host: array [flow_t] of host_t;
  arrivals: 0..ARRIVAL_BUDGET;
  script_step: 0..SCRIPT_LENGTH;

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

function bitmap_empty(bitmap: bitmap_t): boolean;
begin
  for i: slot_t do
    if bitmap[i] then return false; end;
  end;
  return true;
end;

procedure clear_bitmap(var bitmap: bitmap_t);
begin
  for i: slot_t do bitmap[i] := false; end;
end;

function job_has_reads(job: job_t): boolean;
begin
  return (job.kind = release_job & job.run > 0) |
         (job.kind = spill_segment_job & !bitmap_empty(job.mask));
end;

-- Jobs that still owe a read, oldest first: the reader, then the queue
function reads_pending(): 0..JOB_DEPTH+1;
var count: 0..JOB_DEPTH+1;
begin
  count := 0;
  if reader_busy & job_has_reads(reader_job) then count := count + 1; end;
  for i: 0..JOB_DEPTH-1 do
    if i < job_count then
      if job_has_reads(jobs[i]) then count := count + 1; end;
    end;
  end;
  return count;
end;

-- A segment may be listed free only when no queued or running job reads it
function segment_read_pending(s: segment_t): boolean;
begin
  if reader_busy & job_has_reads(reader_job) & reader_job.seg = s then return true; end;
  for i: 0..JOB_DEPTH-1 do
    if i < job_count then
      if job_has_reads(jobs[i]) & jobs[i].seg = s then return true; end;
    end;
  end;
  return false;
end;

-- A release read of the slot that a write is about to fill, not issued yet
function slot_read_pending(s: segment_t; slot: slot_t): boolean;
var first: 0..SLOTS;
begin
  if SEARCH_READER & reader_busy & reader_job.kind = release_job & reader_job.run > 0 & reader_job.seg = s then
    first := reader_step;
    if first = 0 then first := 1; end;
    for k := 1 to SLOTS - 1 do
      if k >= first & k <= reader_job.run then
        if slot_of(add(reader_job.psn, k)) = slot then return true; end;
      end;
    end;
  end;
  for i: 0..JOB_DEPTH-1 do
    if i < job_count then
      if jobs[i].kind = release_job & jobs[i].run > 0 & jobs[i].seg = s then
        for k := 1 to SLOTS - 1 do
          if k <= jobs[i].run then
            if slot_of(add(jobs[i].psn, k)) = slot then return true; end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure list_free(s: segment_t);
begin
  assert free_count < SEGMENTS "free list overflow";
  pool[s].state := listed;
  undefine pool[s].owner;
  clear_bitmap(pool[s].bitmap);
  free_list[free_count] := s;
  free_count := free_count + 1;
end;

-- HOST CHECKS
procedure host_release(f: flow_t; psn: psn_t);
begin
  assert host[f].owed[psn] "release of a PSN that is not owed";
  assert psn = host[f].next "release out of order";
  host[f].owed[psn] := false;
  host[f].next := add(psn, 1);
end;

procedure host_spill(f: flow_t; psn: psn_t; evicted: boolean);
begin
  assert host[f].owed[psn] "spill of a PSN that is not owed";
  host[f].owed[psn] := false;
  if offset(psn, host[f].next) >= PSN_SPACE / 2 then
    assert !evicted "eviction spill behind the head";
  elsif evicted then
    assert offset(psn, host[f].next) < SLOTS "eviction spill out of order";
    host[f].next := add(psn, 1);
  end;
end;

-- S4: CLASSIFY, ADVANCE, ALLOCATE, DETACH
procedure push_job(job: job_t);
begin
  assert job_count < JOB_DEPTH "job queue overflow";
  jobs[job_count] := job;
  job_count := job_count + 1;
end;

procedure push_write(s: segment_t; psn: psn_t);
begin
  assert write_count < WRITE_DEPTH "write buffer overflow";
  writes[write_count].seg := s;
  writes[write_count].slot := slot_of(psn);
  writes[write_count].psn := psn;
  if SLOT_ORDER_ONLY & !slot_read_pending(s, slot_of(psn)) then
    writes[write_count].wait := 0;
  else
    writes[write_count].wait := reads_pending();
  end;
  write_count := write_count + 1;
end;

procedure detach(var context: context_t; var bitmap: bitmap_t; var job: job_t);
var s: segment_t;
begin
  s := context.seg;
  job.detach := true;
  context.seg_valid := false;
  undefine context.seg;
  clear_bitmap(bitmap);
  if FREE_AT_DETACH then
    list_free(s);
  else
    pool[s].state := draining;
    undefine pool[s].owner;
    clear_bitmap(pool[s].bitmap);
  end;
end;

-- Computes the S4 result into new_result and applies its pool and job side effects
procedure stage4(var new_result: result_t);
var op: op_t;
    context: context_t;
    bitmap: bitmap_t;
    job: job_t;
    emit: boolean;
    distance: offset_t;
    run: run_t;
    next: psn_t;
    s: segment_t;
begin
  op := stage[4];
  undefine new_result;
  new_result.valid := op.valid;
  if !op.valid then return; end;

  context := op.context;
  bitmap := op.bitmap;
  undefine job;
  job.flow := op.flow;
  job.detach := false;
  clear_bitmap(job.mask);
  job.run := 0;
  emit := false;

  if op.kind = arrival_op then
    distance := offset(op.psn, context.head);

    if distance >= SLOTS then
      -- beyond window, or late behind an eviction or a release
      job.kind := spill_one_job;
      job.psn := op.psn;
      emit := true;

    elsif distance = 0 then
      -- in order
      run := 0;
      next := add(op.psn, 1);
      if context.seg_valid then
        while run < SLOTS - 1 & bitmap[slot_of(next)] do
          bitmap[slot_of(next)] := false;
          if BUSY_BIT_ONLY then pool[context.seg].busy[slot_of(next)] := true; end;
          run := run + 1;
          next := add(next, 1);
        end;
      end;
      job.kind := release_job;
      job.psn := op.psn;
      job.run := run;
      if context.seg_valid then job.seg := context.seg; end;
      context.head := next;
      if context.seg_valid & bitmap_empty(bitmap) then
        detach(context, bitmap, job);
      end;
      emit := true;

    else
      -- out of order
      assert !(context.seg_valid & bitmap[slot_of(op.psn)]) "duplicate held";
      if !context.seg_valid & free_count > 0 then
        s := free_list[0];
        for i: segment_t do
          if i + 1 < free_count then free_list[i] := free_list[i + 1]; end;
        end;
        free_count := free_count - 1;
        undefine free_list[free_count];
        assert pool[s].state = listed "allocated a segment that is not free";
        pool[s].state := attached;
        pool[s].owner := op.flow;
        context.seg_valid := true;
        context.seg := s;
        clear_bitmap(bitmap);
      end;
      if context.seg_valid then
        bitmap[slot_of(op.psn)] := true;
        push_write(context.seg, op.psn);
      else
        job.kind := spill_one_job;
        job.psn := op.psn;
        emit := true;
      end;
    end;

  else
    -- eviction, a no-op when the flow moved to another segment
    if context.seg_valid & context.seg = op.seg then
      job.kind := spill_segment_job;
      job.psn := context.head;
      job.seg := op.seg;
      job.mask := bitmap;
      for k := 1 to SLOTS - 1 do
        if bitmap[slot_of(add(job.psn, k))] then
          context.head := add(job.psn, k + 1);
          if BUSY_BIT_ONLY then pool[op.seg].busy[slot_of(add(job.psn, k))] := true; end;
        end;
      end;
      detach(context, bitmap, job);
      emit := true;
    end;
  end;

  if context.seg_valid then
    pool[context.seg].bitmap := bitmap;
  end;
  if emit then push_job(job); end;
  new_result.flow := op.flow;
  new_result.context := context;
  new_result.bitmap := bitmap;
end;

-- S3 BYPASS
-- Takes the newest of the S4 result and the BYPASS_DEPTH-1 results behind it
procedure bypass(var op: op_t; s4_result: result_t);
var found: boolean;
begin
  found := false;
  if BYPASS_DEPTH >= 1 & s4_result.valid then
    if s4_result.flow = op.flow then
      op.context := s4_result.context;
      op.bitmap := s4_result.bitmap;
      found := true;
    end;
  end;
  for i := 1 to 3 do
    if !found & BYPASS_DEPTH >= i + 1 & result[i].valid then
      if result[i].flow = op.flow then
        op.context := result[i].context;
        op.bitmap := result[i].bitmap;
        found := true;
      end;
    end;
  end;
end;

-- S5..S7: READER AND BANK
-- Reads issue in job order. The read result is checked at issue, since S6 and S7
-- only carry it to the output register in the same order.
procedure retire_reader_job();
begin
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count & job_has_reads(reader_job) then
      if writes[i].wait > 0 then writes[i].wait := writes[i].wait - 1; end;
    end;
  end;
  if reader_job.detach & !FREE_AT_DETACH then
    list_free(reader_job.seg);
  end;
  reader_busy := false;
  undefine reader_job;
  reader_step := 0;
end;

-- Returns the data for a read: newest older write of the word, else the bank
procedure read_slot(s: segment_t; slot: slot_t; var data: psn_t);
var found: boolean;
    forwarded: 0..WRITE_DEPTH-1;
begin
  found := false;
  undefine data;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if writes[i].wait = 0 & writes[i].seg = s & writes[i].slot = slot &
         !isundefined(writes[i].psn) then
        data := writes[i].psn;
        found := true;
        forwarded := i;
      end;
    end;
  end;
  -- the descriptor is read once, so its copies are dropped to keep states apart
  if found then
    undefine writes[forwarded].psn;
  else
    assert !isundefined(bank[s][slot]) "read of a slot that holds no descriptor";
    data := bank[s][slot];
    undefine bank[s][slot];
  end;
end;

-- Issues at most one reader step; returns true when it used the bank port
function reader_cycle(release_ready: boolean): boolean;
var psn: psn_t;
    data: psn_t;
    slot: slot_t;
    used: boolean;
    k: 0..SLOTS;
begin
  used := false;
  if !reader_busy then return false; end;

  switch reader_job.kind
  case spill_one_job:
    host_spill(reader_job.flow, reader_job.psn, false);
    retire_reader_job();

  case release_job:
    if release_ready then
      psn := add(reader_job.psn, reader_step);
      if reader_step = 0 then
        host_release(reader_job.flow, psn);
      else
        slot := slot_of(psn);
        read_slot(reader_job.seg, slot, data);
        assert data = psn "slot data is not the descriptor its read expects";
        used := true;
        if BUSY_BIT_ONLY then pool[reader_job.seg].busy[slot] := false; end;
        host_release(reader_job.flow, psn);
      end;
      if reader_step = reader_job.run then
        retire_reader_job();
      else
        reader_step := reader_step + 1;
      end;
    end;

  case spill_segment_job:
    -- reader_step is the offset of the last slot read, in PSN order from head+1
    k := reader_step + 1;
    while k < SLOTS & !reader_job.mask[slot_of(add(reader_job.psn, k))] do
      k := k + 1;
    end;
    if k < SLOTS then
      psn := add(reader_job.psn, k);
      slot := slot_of(psn);
      read_slot(reader_job.seg, slot, data);
      assert data = psn "slot data is not the descriptor its read expects";
      used := true;
      if BUSY_BIT_ONLY then pool[reader_job.seg].busy[slot] := false; end;
      host_spill(reader_job.flow, psn, true);
      reader_step := k;
      k := k + 1;
      while k < SLOTS & !reader_job.mask[slot_of(add(reader_job.psn, k))] do
        k := k + 1;
      end;
    end;
    if k >= SLOTS then
      retire_reader_job();
    end;

  else
    error "reader holds an unknown job";
  end;
  return used;
end;

procedure write_cycle();
var entry: write_t;
    ready: boolean;
begin
  if write_count = 0 then return; end;
  entry := writes[0];
  if BUSY_BIT_ONLY then
    ready := !pool[entry.seg].busy[entry.slot];
  else
    ready := entry.wait = 0;
  end;
  if ready then
    if isundefined(entry.psn) then
      undefine bank[entry.seg][entry.slot];
    else
      bank[entry.seg][entry.slot] := entry.psn;
    end;
    for i: 0..WRITE_DEPTH-1 do
      if i < WRITE_DEPTH - 1 then writes[i] := writes[i + 1]; end;
    end;
    undefine writes[WRITE_DEPTH - 1];
    write_count := write_count - 1;
  end;
end;

-- CLOCK EDGE
procedure clock(release_ready: boolean; command_first: boolean);
var s4_result: result_t;
    next_stage: array [1..4] of op_t;
    used: boolean;
    ok_next: boolean;
    pending: boolean;
    moved: boolean;
    before_writes: 0..WRITE_DEPTH;
    before_step: 0..SLOTS;
    before_busy: boolean;
begin
  -- back-end occupancy seen by the registered accept flag
  ok_next := JOB_DEPTH - job_count >= ACCEPT_JOBS & WRITE_DEPTH - write_count >= ACCEPT_WRITES;

  -- back end
  pending := reader_busy | job_count > 0 | write_count > 0;
  before_writes := write_count;
  before_step := reader_step;
  before_busy := reader_busy;
  used := reader_cycle(release_ready);
  if !used then write_cycle(); end;
  moved := used | write_count != before_writes | reader_step != before_step |
           reader_busy != before_busy;
  if !reader_busy & job_count > 0 then
    reader_busy := true;
    reader_job := jobs[0];
    reader_step := 0;
    for i: 0..JOB_DEPTH-1 do
      if i < JOB_DEPTH - 1 then jobs[i] := jobs[i + 1]; end;
    end;
    undefine jobs[JOB_DEPTH - 1];
    job_count := job_count - 1;
    moved := true;
  end;
  assert !(release_ready & pending) | moved "back end makes no progress";

  -- S4
  stage4(s4_result);

  -- S3 to S4 with bypass
  next_stage[4] := stage[3];
  if stage[3].valid then
    bypass(next_stage[4], s4_result);
  end;

  -- S2 to S3: pool read by the pointer from the context read
  next_stage[3] := stage[2];
  if stage[2].valid then
    if stage[2].context.seg_valid then
      next_stage[3].bitmap := pool[stage[2].context.seg].bitmap;
    else
      clear_bitmap(next_stage[3].bitmap);
    end;
  end;

  -- S1 to S2: context read sampled at the edge, so it misses the write that lands on it
  next_stage[2] := stage[1];
  if stage[1].valid then
    next_stage[2].context := context_ram[stage[1].flow];
  end;
  if result[1].valid then
    context_ram[result[1].flow] := result[1].context;
  end;

  -- S1 takes an eviction or an arrival
  undefine next_stage[1];
  next_stage[1].valid := false;
  if accept_ok then
    if command_valid & (command_first | !offer_valid) then
      next_stage[1].valid := true;
      next_stage[1].kind := evict_op;
      next_stage[1].flow := command_flow;
      next_stage[1].seg := command_seg;
      command_valid := false;
      undefine command_flow;
      undefine command_seg;
    elsif offer_valid then
      next_stage[1].valid := true;
      next_stage[1].kind := arrival_op;
      next_stage[1].flow := offer_flow;
      next_stage[1].psn := offer_psn;
      offer_valid := false;
      undefine offer_flow;
      undefine offer_psn;
    end;
  end;

  stage := next_stage;
  result[3] := result[2];
  result[2] := result[1];
  result[1] := s4_result;

  -- drop results that no op in S2 or S3 can still need
  if result[3].valid & !(stage[3].valid & stage[3].flow = result[3].flow) then
    result[3].valid := false;
  end;
  if result[2].valid & !(stage[3].valid & stage[3].flow = result[2].flow) &
     !(stage[2].valid & stage[2].flow = result[2].flow) then
    result[2].valid := false;
  end;
  for i := 1 to 3 do
    if !result[i].valid then undefine result[i]; result[i].valid := false; end;
  end;
  for i := 1 to 4 do
    if !stage[i].valid then undefine stage[i]; stage[i].valid := false; end;
  end;
  accept_ok := ok_next;
end;

-- RESET
startstate
begin
  undefine offer_flow;
  undefine offer_psn;
  offer_valid := false;
  undefine command_flow;
  undefine command_seg;
  command_valid := false;
  for i := 1 to 4 do undefine stage[i]; stage[i].valid := false; end;
  for i := 1 to 3 do undefine result[i]; result[i].valid := false; end;
  for f: flow_t do
    undefine context_ram[f];
    context_ram[f].head := 0;
    context_ram[f].seg_valid := false;
    undefine host[f];
    host[f].next := 0;
    for p: psn_t do host[f].owed[p] := false; end;
  end;
  undefine pool;
  undefine free_list;
  free_count := 0;
  for s: segment_t do
    for i: slot_t do pool[s].busy[i] := false; end;
    list_free(s);
  end;
  accept_ok := true;
  undefine jobs;
  job_count := 0;
  reader_busy := false;
  undefine reader_job;
  reader_step := 0;
  undefine writes;
  write_count := 0;
  undefine bank;
  arrivals := 0;
  script_step := 0;
end;

-- SENDER
-- Any PSN that is not outstanding, inside the window of the newest written head
-- and less than half the PSN space ahead of what the host has taken, so the
-- offset at S4 never aliases. A PSN that is never sent was lost upstream.
function written_head(f: flow_t): psn_t;
begin
  if result[1].valid & result[1].flow = f then
    return result[1].context.head;
  end;
  return context_ram[f].head;
end;

ruleset f: flow_t; k: slot_t do
  rule "arrival offered"
    SCRIPT = 0 & !offer_valid & !host[f].owed[add(written_head(f), k)] &
    offset(add(written_head(f), k), host[f].next) < PSN_SPACE / 2 &
    (ARRIVAL_BUDGET = 0 | arrivals < ARRIVAL_BUDGET)
  ==>
  begin
    if ARRIVAL_BUDGET > 0 then arrivals := arrivals + 1; end;
    offer_valid := true;
    offer_flow := f;
    offer_psn := add(written_head(f), k);
    host[f].owed[offer_psn] := true;
  end;
end;

-- Fixed PSN sequences, with every timing of offers, credits and evictions
function script_flow(step: 0..SCRIPT_LENGTH-1): flow_t;
begin
  if SCRIPT = 2 & FLOWS > 1 & (step < 2 | step >= 6) then return 1; end;
  return 0;
end;

function script_psn(step: 0..SCRIPT_LENGTH-1): psn_t;
begin
  if SCRIPT = 1 then
    switch step
    case 0: return 1;
    case 1: return 3;
    case 2: return 0;
    case 3: return 5;
    case 4: return 2;
    case 5: return 7;
    case 6: return 4;
    else return 9;
    end;
  end;
  switch step
  case 0: return 0;
  case 1: return 1;
  case 2: return 0;
  case 3: return 1;
  case 4: return 2;
  case 5: return 3;
  case 6: return 2;
  else return 3;
  end;
end;

rule "scripted arrival offered"
  SCRIPT > 0 & !offer_valid & script_step < SCRIPT_LENGTH
==>
begin
  offer_valid := true;
  offer_flow := script_flow(script_step);
  offer_psn := script_psn(script_step);
  host[offer_flow].owed[offer_psn] := true;
  script_step := script_step + 1;
end;

-- TIMER WHEEL AND LOW WATER
ruleset s: segment_t do
  rule "eviction queued"
    pool[s].state = attached & !command_valid
  ==>
  begin
    command_valid := true;
    command_flow := pool[s].owner;
    command_seg := s;
  end;
end;

ruleset release_ready: boolean; command_first: boolean do
  rule "clock"
    true
  ==>
  begin
    clock(release_ready, command_first);
  end;
end;

-- OWNERSHIP
-- The newest context of a flow is in the write register or in the array
function owns(f: flow_t; s: segment_t): boolean;
begin
  if result[1].valid & result[1].flow = f then
    return result[1].context.seg_valid & result[1].context.seg = s;
  end;
  return context_ram[f].seg_valid & context_ram[f].seg = s;
end;

invariant "a segment is owned by at most one flow"
  forall s: segment_t do
    forall f: flow_t do forall g: flow_t do
      (f != g & owns(f, s)) -> !owns(g, s)
    end end
  end;

invariant "an owned segment is attached to its owner"
  forall f: flow_t do forall s: segment_t do
    owns(f, s) -> (pool[s].state = attached & pool[s].owner = f)
  end end;

invariant "an attached segment is the context of its owner"
  forall s: segment_t do
    pool[s].state = attached -> owns(pool[s].owner, s)
  end;

invariant "a listed segment has no read pending"
  forall i: segment_t do
    i < free_count -> !segment_read_pending(free_list[i])
  end;

-- NO DEADLOCK
-- The clock rule asserts that the back end moves on every edge with release
-- credit while it holds work, and the accept flag follows its occupancy.
