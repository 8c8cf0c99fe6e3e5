const
  SLOTS : 3;
  BUCKETS : 2;
  QPS : 3;
  BATCH_EVENTS : 2;
  CONTEXT_MOD : 4;
  LAST_STAGE : 6;
  DRAIN_CYCLES : 21;

  -- hazard switches, true in the design
  ISSUE_RULE : true;
  FORWARD : true;
  STALE_LINK_IGNORED : true;
  APPEND_CLEARS_ONE_LEFT : true;

type
  slot_t : scalarset(SLOTS);
  bucket_t : 0..BUCKETS-1;
  qp_t : 0..QPS-1;
  kind_t : enum { ACK, CPL };
  value_t : 0..CONTEXT_MOD-1;
  count_t : 0..SLOTS;
  size_t : 0..BATCH_EVENTS;
  stage_index_t : 0..LAST_STAGE;

  event_t : record
    qp : qp_t;
    kind : kind_t;
    seq : value_t;
  end;

  link_t : record
    next : slot_t;
    next_qp : qp_t;
  end;

  -- count is not in the design; it checks the two flags
  bucket_state_t : record
    head : slot_t;
    tail : slot_t;
    head_qp : qp_t;
    not_empty : boolean;
    one_left : boolean;
    count : count_t;
  end;

  batch_t : record
    valid : boolean;
    qp : qp_t;
    bucket : bucket_t;
    size : size_t;
    first_seq : value_t;
    ends : boolean;
  end;

  stage_t : record
    valid : boolean;
    qp : qp_t;
    size : size_t;
    first_seq : value_t;
    value : value_t;
  end;

var
  read_phase : boolean;
  free : array [slot_t] of boolean;
  bucket : array [bucket_t] of bucket_state_t;
  event_ram : array [slot_t] of event_t;
  link_ram : array [slot_t] of link_t;
  next_bucket : bucket_t;
  choice : bucket_t;

  -- read in flight from a read slot to the next write slot
  read_valid : boolean;
  read_from : slot_t;
  read_bucket : bucket_t;
  read_last : boolean;
  read_event : event_t;
  read_link : link_t;

  batch : batch_t;
  last_qp : qp_t;
  stage : array [stage_index_t] of stage_t;
  context_ram : array [qp_t] of value_t;
  filed : array [qp_t] of value_t;
  quiet_cycles : 0..DRAIN_CYCLES;

function bucket_of(q : qp_t) : bucket_t;
begin
  if q = QPS - 1 then
    return 1;
  end;
  return 0;
end;

procedure clear_stage(i : stage_index_t);
begin
  undefine stage[i];
  stage[i].valid := false;
end;

procedure clear_batch();
begin
  undefine batch;
  batch.valid := false;
end;

procedure clear_read();
begin
  undefine read_from;
  undefine read_bucket;
  undefine read_last;
  undefine read_event;
  undefine read_link;
  read_valid := false;
end;

procedure clear_bucket(b : bucket_t);
begin
  undefine bucket[b];
  bucket[b].not_empty := false;
  bucket[b].count := 0;
end;

-- context loop, one cycle
procedure step_context(issue : boolean; q : qp_t; size : size_t; first_seq : value_t);
begin
  if stage[LAST_STAGE].valid then
    assert !read_phase "context write-back outside the write slot";
    context_ram[stage[LAST_STAGE].qp] := stage[LAST_STAGE].value;
  end;

  if stage[2].valid then
    if FORWARD & stage[LAST_STAGE].valid then
      if stage[LAST_STAGE].qp = stage[2].qp then
        cover "forward from C6 to C2" true;
        stage[2].value := stage[LAST_STAGE].value;
      end;
    end;
    assert stage[2].value = stage[2].first_seq "context in C2 differs from serial application";
    undefine stage[2].first_seq;
  end;

  if stage[5].valid then
    stage[5].value := (stage[5].value + stage[5].size) % CONTEXT_MOD;
    undefine stage[5].size;
  end;

  -- shift
  for i := LAST_STAGE to 3 by -1 do
    stage[i] := stage[i - 1];
  end;
  stage[2] := stage[1];
  if stage[1].valid then
    assert read_phase "context read outside the read slot";
    stage[2].value := context_ram[stage[1].qp];
  end;
  stage[1] := stage[0];

  if issue then
    stage[0].valid := true;
    stage[0].qp := q;
    stage[0].size := size;
    stage[0].first_seq := first_seq;
    undefine stage[0].value;
  else
    clear_stage(0);
  end;
end;

-- round-robin choice, registered in the write slot
procedure choose_bucket();
var
  found : boolean;
begin
  found := false;
  undefine choice;
  for i := 0 to BUCKETS - 1 do
    if !found & bucket[(next_bucket + i) % BUCKETS].not_empty then
      choice := (next_bucket + i) % BUCKETS;
      found := true;
    end;
  end;
end;

-- read data joins the batch
procedure take_read_data();
var
  e : event_t;
begin
  e := read_event;
  if batch.valid then
    assert e.qp = batch.qp "event of another QP joined the batch";
    assert e.seq = (batch.first_seq + batch.size) % CONTEXT_MOD "event out of order, lost or repeated";
    batch.size := batch.size + 1;
  else
    batch.valid := true;
    batch.qp := e.qp;
    batch.bucket := read_bucket;
    batch.size := 1;
    batch.first_seq := e.seq;
  end;
  batch.ends := (e.kind = CPL) | (batch.size = BATCH_EVENTS);
end;

procedure file_event(q : qp_t; k : kind_t; s : slot_t);
var
  b : bucket_t;
begin
  b := bucket_of(q);

  assert free[s] "slot taken twice";
  free[s] := false;
  event_ram[s].qp := q;
  event_ram[s].kind := k;
  event_ram[s].seq := filed[q];
  filed[q] := (filed[q] + 1) % CONTEXT_MOD;

  if bucket[b].not_empty then
    link_ram[bucket[b].tail].next := s;
    link_ram[bucket[b].tail].next_qp := q;
    bucket[b].one_left := false;
  else
    if read_valid then
      if read_bucket = b then
        cover "append to a bucket emptied by the read before" true;
      end;
    end;
    bucket[b].head := s;
    bucket[b].head_qp := q;
    bucket[b].not_empty := true;
    bucket[b].one_left := true;
  end;
  bucket[b].tail := s;
  bucket[b].count := bucket[b].count + 1;
end;

function holds_qp(q : qp_t) : boolean;
begin
  for s : slot_t do
    if !free[s] & !isundefined(event_ram[s].qp) then
      if event_ram[s].qp = q then
        return true;
      end;
    end;
  end;
  if read_valid then
    if read_event.qp = q then
      return true;
    end;
  end;
  if batch.valid then
    if batch.qp = q then
      return true;
    end;
  end;
  for i : stage_index_t do
    if stage[i].valid then
      if stage[i].qp = q then
        return true;
      end;
    end;
  end;
  return false;
end;

-- an idle QP restarts its count at zero, so the absolute count is not state
procedure settle_idle_contexts();
begin
  for q : qp_t do
    if !holds_qp(q) then
      assert context_ram[q] = filed[q] "idle context differs from serial application";
      context_ram[q] := 0;
      filed[q] := 0;
    end;
  end;
end;

function drained() : boolean;
begin
  if read_valid | batch.valid then
    return false;
  end;
  for b : bucket_t do
    if bucket[b].count > 0 then
      return false;
    end;
  end;
  for i : stage_index_t do
    if stage[i].valid then
      return false;
    end;
  end;
  return true;
end;

-- drain bound: empty within DRAIN_CYCLES of the last event or hold
procedure count_quiet(active : boolean);
begin
  settle_idle_contexts();
  if active | drained() then
    quiet_cycles := 0;
  else
    quiet_cycles := quiet_cycles + 1;
    assert quiet_cycles < DRAIN_CYCLES "slice did not drain";
  end;
end;

-- write slot: read data returns, filing, context write-back
procedure write_slot(arrive : boolean; q : qp_t; k : kind_t; var s : slot_t);
var
  b : bucket_t;
  at_tail : boolean;
  same_bucket : boolean;
begin
  choose_bucket();

  same_bucket := false;
  if read_valid then
    b := read_bucket;
    same_bucket := arrive & bucket_of(q) = b;
    take_read_data();
    if !read_last then
      at_tail := read_link.next = bucket[b].tail;
      bucket[b].head := read_link.next;
      bucket[b].head_qp := read_link.next_qp;
    end;
  end;

  if arrive then
    file_event(q, k, s);
  end;

  -- an append to the same bucket wins over the returning link entry
  if read_valid then
    if !read_last then
      if !same_bucket | !APPEND_CLEARS_ONE_LEFT then
        bucket[b].one_left := at_tail;
      end;
    else
      if same_bucket & !STALE_LINK_IGNORED then
        bucket[b].head := read_link.next;
        bucket[b].head_qp := read_link.next_qp;
      end;
      if !bucket[b].not_empty then
        undefine bucket[b].head;
        undefine bucket[b].head_qp;
        undefine bucket[b].tail;
        undefine bucket[b].one_left;
      end;
    end;
    free[read_from] := true;
  end;
  clear_read();

  step_context(false, 0, 0, 0);
  read_phase := true;
  count_quiet(arrive);
end;

function batch_can_grow() : boolean;
begin
  if batch.ends | !bucket[batch.bucket].not_empty then
    return false;
  end;
  return bucket[batch.bucket].head_qp = batch.qp;
end;

-- read slot: issue decision, then one event and its link entry read
procedure read_slot(hold : boolean);
var
  blocked : boolean;
  issue : boolean;
  issue_qp : qp_t;
  issue_size : size_t;
  issue_seq : value_t;
  reading : boolean;
  b : bucket_t;
  s : slot_t;
begin
  issue := false;
  reading := false;
  if batch.valid then
    if batch_can_grow() then
      reading := true;
      b := batch.bucket;
    else
      blocked := hold;
      if ISSUE_RULE & !isundefined(last_qp) then
        if last_qp = batch.qp then
          cover "batch held by the issue rule" true;
          blocked := true;
        end;
      end;
      if !blocked then
        issue := true;
        issue_qp := batch.qp;
        issue_size := batch.size;
        issue_seq := batch.first_seq;
        clear_batch();
      end;
    end;
  end;

  if !batch.valid & !isundefined(choice) then
    reading := true;
    b := choice;
    next_bucket := (choice + 1) % BUCKETS;
  end;
  undefine choice;

  if reading then
    assert bucket[b].not_empty "read of an empty bucket";
    s := bucket[b].head;
    read_valid := true;
    read_from := s;
    read_bucket := b;
    read_last := bucket[b].one_left;
    read_event := event_ram[s];
    read_link := link_ram[s];
    if bucket[b].one_left then
      bucket[b].not_empty := false;
    end;
    bucket[b].count := bucket[b].count - 1;
    undefine event_ram[s];
    undefine link_ram[s];
  end;

  if issue then
    last_qp := issue_qp;
    step_context(true, issue_qp, issue_size, issue_seq);
  else
    undefine last_qp;
    step_context(false, 0, 0, 0);
  end;

  read_phase := false;
  count_quiet(hold);
end;

startstate "reset"
begin
  read_phase := false;
  for s : slot_t do
    free[s] := true;
  end;
  for b : bucket_t do
    clear_bucket(b);
  end;
  undefine event_ram;
  undefine link_ram;
  next_bucket := 0;
  undefine choice;
  clear_read();
  clear_batch();
  undefine last_qp;
  for i : stage_index_t do
    clear_stage(i);
  end;
  for q : qp_t do
    context_ram[q] := 0;
    filed[q] := 0;
  end;
  quiet_cycles := 0;
end;

-- filing may take any free slot, which covers the lowest-first search
ruleset q : qp_t; k : kind_t; s : slot_t do
  rule "write slot, event filed"
    !read_phase & free[s]
  ==>
  var
    slot : slot_t;
  begin
    slot := s;
    write_slot(true, q, k, slot);
  end;
end;

rule "write slot, no event"
  !read_phase
==>
var
  slot : slot_t;
begin
  undefine slot;
  write_slot(false, 0, ACK, slot);
end;

-- hold stands for a completion or credit FIFO without room
ruleset hold : boolean do
  rule "read slot"
    read_phase & (!hold | (batch.valid & !batch_can_grow()))
  ==>
  begin
    read_slot(hold);
  end;
end;

-- slot ownership
function owners(s : slot_t) : 0..BUCKETS + 2;
var
  n : 0..BUCKETS + 2;
  cursor : slot_t;
begin
  n := 0;
  if free[s] then
    n := n + 1;
  end;
  if read_valid then
    if read_from = s then
      n := n + 1;
    end;
  end;
  for b : bucket_t do
    if bucket[b].count > 0 then
      cursor := bucket[b].head;
      if read_valid & read_bucket = b then
        cursor := read_link.next;
      end;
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

invariant "every slot owned by the free list, the read in flight or exactly one bucket"
  forall s : slot_t do owners(s) = 1 end;

-- list shape: flags match the count, links and head QP match the events
function list_sound(b : bucket_t) : boolean;
var
  cursor : slot_t;
  cursor_qp : qp_t;
begin
  if bucket[b].not_empty != (bucket[b].count > 0) then
    return false;
  end;
  if bucket[b].count = 0 then
    return true;
  end;
  if read_valid & read_bucket = b then
    cursor := read_link.next;
    cursor_qp := read_link.next_qp;
  else
    if bucket[b].one_left != (bucket[b].count = 1) then
      return false;
    end;
    cursor := bucket[b].head;
    cursor_qp := bucket[b].head_qp;
  end;
  for i := 1 to bucket[b].count do
    if free[cursor] | event_ram[cursor].qp != cursor_qp | bucket_of(cursor_qp) != b then
      return false;
    end;
    if i < bucket[b].count then
      cursor_qp := link_ram[cursor].next_qp;
      cursor := link_ram[cursor].next;
    end;
  end;
  return cursor = bucket[b].tail;
end;

invariant "bucket lists sound"
  forall b : bucket_t do list_sound(b) end;
