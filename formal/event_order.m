const
  SLOTS : 3;
  BUCKETS : 2;
  QPS : 3;
  BATCH_EVENTS : 2;
  PIPELINE_BATCHES : 2;
  CPL_FIFO_DEPTH : 1;

  -- hazard switches, true in the design
  SLOT_CLEARS_LAST_QP : true;
  RESERVE_FOR_BATCHES_AHEAD : true;

type
  slot_t : scalarset(SLOTS);
  bucket_t : 0..BUCKETS-1;
  qp_t : 0..QPS-1;
  kind_t : enum { ACK, CPL };
  tag_t : enum { UNTAGGED, FIRST, SECOND };
  place_t : enum { ABSENT, SENT, READ, APPLIED };
  count_t : 0..SLOTS;
  size_t : 0..BATCH_EVENTS;

  event_t : record
    qp : qp_t;
    kind : kind_t;
    tag : tag_t;
  end;

  link_t : record
    next : slot_t;
    next_qp : qp_t;
  end;

  bucket_state_t : record
    head : slot_t;
    tail : slot_t;
    head_qp : qp_t;
    count : count_t;
  end;

  batch_t : record
    qp : qp_t;
    bucket : bucket_t;
    size : size_t;
    ends : boolean;
    has_first : boolean;
    has_second : boolean;
    completion : tag_t;
  end;

var
  -- filing
  free : array [slot_t] of boolean;
  bucket : array [bucket_t] of bucket_state_t;
  event_ram : array [slot_t] of event_t;
  link_ram : array [slot_t] of link_t;

  -- batch former and context loop
  batch_valid : boolean;
  batch : batch_t;
  next_bucket : bucket_t;
  last_qp : qp_t;
  pipeline : array [0..PIPELINE_BATCHES-1] of batch_t;
  pipeline_count : 0..PIPELINE_BATCHES;

  -- completion FIFO
  cpl_fifo : array [0..CPL_FIFO_DEPTH-1] of tag_t;
  cpl_fifo_count : 0..CPL_FIFO_DEPTH;

  -- two tracked events of one QP
  tracked_qp : qp_t;
  first_at : place_t;
  second_at : place_t;
  second_due : boolean;
  closed : boolean;

function bucket_of(q : qp_t) : bucket_t;
begin
  if q = QPS - 1 then
    return 1;
  end;
  return 0;
end;

-- tracked events: one event and the next event of its QP, chosen freely
procedure first_leaves();
begin
  first_at := ABSENT;
  second_due := false;
  undefine tracked_qp;
end;

procedure note_read(t : tag_t);
begin
  if t = FIRST then
    assert first_at = SENT "first tracked event read out of turn";
    first_at := READ;
  elsif t = SECOND then
    assert second_at = SENT "second tracked event read out of turn";
    assert first_at != SENT "second tracked event read before the first";
    second_at := READ;
  end;
end;

procedure note_applied(b : batch_t);
var
  record_tag : tag_t;
begin
  record_tag := UNTAGGED;
  if !isundefined(b.completion) then
    record_tag := b.completion;
  end;
  if b.has_first then
    assert first_at = READ "first tracked event applied out of turn";
    if record_tag = FIRST then
      first_at := APPLIED;
    else
      first_leaves();
    end;
  end;
  if b.has_second then
    assert second_at = READ "second tracked event applied out of turn";
    assert first_at != SENT & first_at != READ "second tracked event applied before the first";
    if record_tag = SECOND then
      second_at := APPLIED;
    else
      second_at := ABSENT;
    end;
  end;
end;

procedure note_delivered(t : tag_t);
begin
  if t = FIRST then
    assert first_at = APPLIED "first tracked record out of turn";
    first_leaves();
  elsif t = SECOND then
    assert second_at = APPLIED "second tracked record out of turn";
    assert first_at = ABSENT "second tracked record ahead of the first";
    second_at := ABSENT;
  end;
end;

startstate "reset"
begin
  for s : slot_t do
    free[s] := true;
  end;
  for b : bucket_t do
    undefine bucket[b];
    bucket[b].count := 0;
  end;
  undefine event_ram;
  undefine link_ram;

  batch_valid := false;
  undefine batch;
  next_bucket := 0;
  undefine last_qp;
  undefine pipeline;
  pipeline_count := 0;

  undefine cpl_fifo;
  cpl_fifo_count := 0;

  undefine tracked_qp;
  first_at := ABSENT;
  second_at := ABSENT;
  second_due := false;
  closed := false;
end;

-- event arrives and is filed
ruleset q : qp_t; k : kind_t; t : tag_t; s : slot_t do
  rule "slice files event"
    !closed & free[s]
    & (t != UNTAGGED | !(second_due & q = tracked_qp))
    & (t != FIRST | (first_at = ABSENT & second_at = ABSENT))
    & (t != SECOND | (second_due & q = tracked_qp))
  ==>
  var
    b : bucket_t;
  begin
    if t = FIRST then
      tracked_qp := q;
      first_at := SENT;
      second_due := true;
    elsif t = SECOND then
      second_at := SENT;
      second_due := false;
      undefine tracked_qp;
    end;

    b := bucket_of(q);
    free[s] := false;
    event_ram[s].qp := q;
    event_ram[s].kind := k;
    event_ram[s].tag := t;
    if bucket[b].count = 0 then
      bucket[b].head := s;
      bucket[b].head_qp := q;
    else
      link_ram[bucket[b].tail].next := s;
      link_ram[bucket[b].tail].next_qp := q;
    end;
    bucket[b].tail := s;
    bucket[b].count := bucket[b].count + 1;
  end;
end;

-- batch former
function batch_can_grow() : boolean;
begin
  if batch.ends then
    return false;
  end;
  if bucket[batch.bucket].count = 0 then
    return false;
  end;
  return bucket[batch.bucket].head_qp = batch.qp;
end;

function any_bucket_filled() : boolean;
begin
  return exists b : bucket_t do bucket[b].count > 0 end;
end;

function round_robin_choice(b : bucket_t) : boolean;
begin
  for i := 0 to BUCKETS - 1 do
    if bucket[(next_bucket + i) % BUCKETS].count > 0 then
      return (next_bucket + i) % BUCKETS = b;
    end;
  end;
  return false;
end;

ruleset b : bucket_t do
  rule "former reads event"
    (batch_valid & b = batch.bucket & batch_can_grow())
    | (!batch_valid & round_robin_choice(b))
  ==>
  var
    s : slot_t;
    e : event_t;
  begin
    s := bucket[b].head;
    e := event_ram[s];
    assert e.qp = bucket[b].head_qp "head QP differs from the head event";
    bucket[b].count := bucket[b].count - 1;
    if bucket[b].count = 0 then
      undefine bucket[b];
      bucket[b].count := 0;
    else
      bucket[b].head := link_ram[s].next;
      bucket[b].head_qp := link_ram[s].next_qp;
    end;
    undefine event_ram[s];
    undefine link_ram[s];
    free[s] := true;

    if !batch_valid then
      next_bucket := (b + 1) % BUCKETS;
      batch_valid := true;
      batch.qp := e.qp;
      batch.bucket := b;
      batch.size := 0;
      batch.has_first := false;
      batch.has_second := false;
      undefine batch.completion;
    end;
    assert e.qp = batch.qp "event of another QP joined the batch";
    note_read(e.tag);
    batch.size := batch.size + 1;
    batch.has_first := batch.has_first | e.tag = FIRST;
    batch.has_second := batch.has_second | e.tag = SECOND;
    if e.kind = CPL then
      batch.completion := e.tag;
    end;
    batch.ends := e.kind = CPL | batch.size = BATCH_EVENTS;
  end;
end;

function completions_ahead() : 0..CPL_FIFO_DEPTH + PIPELINE_BATCHES;
var
  n : 0..CPL_FIFO_DEPTH + PIPELINE_BATCHES;
begin
  n := cpl_fifo_count;
  for i := 0 to PIPELINE_BATCHES - 1 do
    if RESERVE_FOR_BATCHES_AHEAD & i < pipeline_count then
      if !isundefined(pipeline[i].completion) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function room_for_batch() : boolean;
begin
  if isundefined(batch.completion) then
    return true;
  end;
  return completions_ahead() < CPL_FIFO_DEPTH;
end;

function same_qp_as_last() : boolean;
begin
  if isundefined(last_qp) then
    return false;
  end;
  return last_qp = batch.qp;
end;

rule "former issues batch"
  batch_valid & !batch_can_grow() & pipeline_count < PIPELINE_BATCHES
  & room_for_batch() & !same_qp_as_last()
==>
begin
  pipeline[pipeline_count] := batch;
  pipeline_count := pipeline_count + 1;
  last_qp := batch.qp;
  batch_valid := false;
  undefine batch;
end;

rule "issue slot passes empty"
  SLOT_CLEARS_LAST_QP & batch_valid & same_qp_as_last()
==>
begin
  undefine last_qp;
end;

-- context read-modify-write, record pushed
rule "context applies batch"
  pipeline_count > 0
==>
var
  b : batch_t;
begin
  b := pipeline[0];
  for i := 0 to PIPELINE_BATCHES - 1 do
    if i > 0 & i < pipeline_count then
      pipeline[i - 1] := pipeline[i];
    end;
  end;
  pipeline_count := pipeline_count - 1;
  undefine pipeline[pipeline_count];

  note_applied(b);
  if !isundefined(b.completion) then
    assert cpl_fifo_count < CPL_FIFO_DEPTH "completion FIFO overrun";
    cpl_fifo[cpl_fifo_count] := b.completion;
    cpl_fifo_count := cpl_fifo_count + 1;
  end;
end;

-- the host takes a record whenever it is ready
rule "host takes completion"
  cpl_fifo_count > 0
==>
begin
  note_delivered(cpl_fifo[0]);
  for i := 0 to CPL_FIFO_DEPTH - 1 do
    if i > 0 & i < cpl_fifo_count then
      cpl_fifo[i - 1] := cpl_fifo[i];
    end;
  end;
  cpl_fifo_count := cpl_fifo_count - 1;
  undefine cpl_fifo[cpl_fifo_count];
end;

-- slot ownership
function owners(s : slot_t) : 0..BUCKETS + 1;
var
  n : 0..BUCKETS + 1;
  cursor : slot_t;
begin
  n := 0;
  if free[s] then
    n := n + 1;
  end;
  for b : bucket_t do
    if bucket[b].count > 0 then
      cursor := bucket[b].head;
      for i := 1 to bucket[b].count do
        if cursor = s then
          n := n + 1;
        end;
        if i < bucket[b].count then
          cursor := link_ram[cursor].next;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every slot owned by the free list or by exactly one bucket"
  forall s : slot_t do owners(s) = 1 end;

function drained() : boolean;
begin
  return !any_bucket_filled()
    & !batch_valid & pipeline_count = 0
    & cpl_fifo_count = 0;
end;

-- the host resumes only once the slice has drained, so a stuck state is a deadlock
rule "host stops sending"
  !closed
==>
begin
  closed := true;
end;

rule "host resumes sending"
  closed & drained()
==>
begin
  closed := false;
end;

invariant "tracked events gone once drained"
  drained() -> first_at = ABSENT & second_at = ABSENT;
