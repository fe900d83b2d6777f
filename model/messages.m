-- Wuppertal-SQF message model
--
-- Left out: the host keeps at most two entries outstanding, so a read carries
-- one or two entries (with three, 800 million states were not enough). The bank
-- pipeline and the flag rows are in pipeline.m, so a tail update, a grant and
-- a plan are single steps here. The two release records of a 64x64 row are
-- one record for each buffer row, as the write mask keeps them apart. A
-- four-entry ring never meets a 4 KiB boundary, the host rings no bad
-- doorbell, and reset and sweep are one step.

const
  RING_ENTRIES : 4;
  SEQUENCE_RANGE : 8;
  BUFFER_ROWS : 4;
  SLOT_COUNT : 2;
  PLAN_DEPTH : 2;
  HOST_OUTSTANDING : 2;
  MAX_READ : HOST_OUTSTANDING;

type
  queue_t : scalarset(2);
  tag_t : scalarset(2);
  index_t : 0..RING_ENTRIES-1;
  sequence_t : 0..SEQUENCE_RANGE-1;
  row_t : 0..BUFFER_ROWS-1;
  length_t : 1..MAX_READ;
  beat_t : 0..2*MAX_READ-1;
  half_t : 0..1;

  -- one 64-byte entry, with its sequence number since the queue was created
  entry_t : record
    queue : queue_t;
    sequence : sequence_t;
  end;

  life_t : enum { DELETED, LIVE, DELETING };

  -- host view of one submission queue
  host_t : record
    life : life_t;
    sequence : sequence_t;
    used : 0..HOST_OUTSTANDING;
    unrung : 0..HOST_OUTSTANDING;
  end;

  -- queue state and arbiter flag of one queue
  queue_state_t : record
    enabled : boolean;
    head : index_t;
    tail : index_t;
    flag : boolean;
    granted : boolean;
  end;

  slot_t : record
    queue : queue_t;
    tail : index_t;
  end;

  plan_t : record
    queue : queue_t;
    start : index_t;
    length : length_t;
    head : index_t;
  end;

  tag_entry_t : record
    busy : boolean;
    row : row_t;
    length : length_t;
    received : 0..2*MAX_READ;
  end;

  -- a read as the PCIe controller holds it
  read_t : record
    valid : boolean;
    queue : queue_t;
    start : index_t;
    length : length_t;
    sent : array[beat_t] of boolean;
  end;

  half_row_t : record
    valid : boolean;
    entry : entry_t;
  end;

  buffer_row_t : record
    owned : boolean;
    half : array[half_t] of half_row_t;
  end;

  release_record_t : record
    valid : boolean;
    queue : queue_t;
    head : index_t;
    length : length_t;
  end;

  dispatch_t : record
    active : boolean;
    queue : queue_t;
    head : index_t;
    left : length_t;
  end;

  phase_t : enum { SLOTS_PHASE, PLANS_PHASE, ROWS_PHASE };

  command_t : record
    active : boolean;
    queue : queue_t;
    phase : phase_t;
    count : 0..BUFFER_ROWS;
  end;

var
  host : array[queue_t] of host_t;
  expect : array[queue_t] of sequence_t;
  queues : array[queue_t] of queue_state_t;
  slots : array[0..SLOT_COUNT-1] of slot_t;
  slot_count : 0..SLOT_COUNT;
  plans : array[0..PLAN_DEPTH-1] of plan_t;
  plan_count : 0..PLAN_DEPTH;
  tags : array[tag_t] of tag_entry_t;
  reads : array[tag_t] of read_t;
  rows : array[row_t] of buffer_row_t;
  records : array[row_t] of release_record_t;
  allocate : row_t;
  outstanding : 0..BUFFER_ROWS;
  dispatch : dispatch_t;
  command : command_t;
  quiet : boolean;
  stopped : boolean;

-- host memory

-- Return the newest entry written at the index. A slot not written since the
-- queue was created reads as the lap before sequence 0, which no check accepts.
function ring_entry(q : queue_t; index : index_t) : entry_t;
var
  entry : entry_t;
  back : 0..RING_ENTRIES-1;
begin
  entry.queue := q;
  back := (host[q].sequence + SEQUENCE_RANGE - 1 - index) % RING_ENTRIES;
  entry.sequence := (host[q].sequence + SEQUENCE_RANGE - 1 - back) % SEQUENCE_RANGE;
  return entry;
end;

function host_head(q : queue_t) : index_t;
begin
  return (host[q].sequence + SEQUENCE_RANGE - host[q].used) % RING_ENTRIES;
end;

function release_row() : row_t;
begin
  return (allocate + BUFFER_ROWS - outstanding) % BUFFER_ROWS;
end;

function grants_out() : 0..2;
var
  count : 0..2;
begin
  count := 0;
  for q : queue_t do
    if queues[q].granted then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_host(q : queue_t);
begin
  host[q].life := DELETED;
  undefine host[q].sequence;
  undefine host[q].used;
  undefine host[q].unrung;
  undefine expect[q];
end;

procedure delete_state(q : queue_t);
begin
  queues[q].enabled := false;
  undefine queues[q].head;
  undefine queues[q].tail;
  queues[q].flag := false;
end;

-- delete fence: slots, then planner, then buffer rows

procedure fence_advance();
var
  q : queue_t;
begin
  while command.active & command.count = 0 do
    switch command.phase
    case SLOTS_PHASE:
      command.phase := PLANS_PHASE;
      command.count := plan_count;
    case PLANS_PHASE:
      command.phase := ROWS_PHASE;
      command.count := outstanding;
    case ROWS_PHASE:
      q := command.queue;
      clear_host(q);
      undefine command;
      command.active := false;
    end;
  end;
end;

procedure fence_count(phase : phase_t);
begin
  if command.active then
    if command.phase = phase then
      command.count := command.count - 1;
      fence_advance();
    end;
  end;
end;

-- host

ruleset q : queue_t do

  rule "host writes an entry"
    !quiet & host[q].life = LIVE & host[q].used < HOST_OUTSTANDING
  ==>
  begin
    host[q].sequence := (host[q].sequence + 1) % SEQUENCE_RANGE;
    host[q].used := host[q].used + 1;
    host[q].unrung := host[q].unrung + 1;
  end;

  -- merge into the queue's slot, newest tail wins
  rule "doorbell"
    !quiet & host[q].life = LIVE & host[q].unrung > 0
  ==>
  var
    tail : index_t;
    merged : boolean;
  begin
    tail := host[q].sequence % RING_ENTRIES;
    host[q].unrung := 0;
    merged := false;
    for s := 0 to SLOT_COUNT - 1 do
      if s < slot_count then
        if slots[s].queue = q then
          slots[s].tail := tail;
          merged := true;
        end;
      end;
    end;
    if !merged then
      assert slot_count < SLOT_COUNT "coalescer has no free slot";
      slots[slot_count].queue := q;
      slots[slot_count].tail := tail;
      slot_count := slot_count + 1;
    end;
  end;

  rule "delete queue"
    !quiet & host[q].life = LIVE & !command.active
  ==>
  begin
    delete_state(q);
    host[q].life := DELETING;
    command.active := true;
    command.queue := q;
    command.phase := SLOTS_PHASE;
    command.count := slot_count;
    fence_advance();
  end;

  rule "create queue"
    !quiet & host[q].life = DELETED & !command.active
  ==>
  begin
    if queues[q].flag then
      error "create finds the flag of the deleted queue set";
    end;
    queues[q].enabled := true;
    queues[q].head := 0;
    queues[q].tail := 0;
    host[q].life := LIVE;
    host[q].sequence := 0;
    host[q].used := 0;
    host[q].unrung := 0;
    expect[q] := 0;
  end;

end;

-- coalescer drain and tail update

rule "drain"
  slot_count > 0
==>
var
  slot : slot_t;
begin
  slot := slots[0];
  for s := 0 to SLOT_COUNT - 2 do
    slots[s] := slots[s + 1];
  end;
  slot_count := slot_count - 1;
  for s := 0 to SLOT_COUNT - 1 do
    if s >= slot_count then
      undefine slots[s];
    end;
  end;
  fence_count(SLOTS_PHASE);

  -- drop a doorbell to a disabled queue
  if queues[slot.queue].enabled then
    queues[slot.queue].tail := slot.tail;
    if slot.tail != queues[slot.queue].head then
      queues[slot.queue].flag := true;
    end;
  end;
end;

-- arbiter and fetch plan

ruleset q : queue_t do

  rule "grant"
    queues[q].flag & !queues[q].granted
    & PLAN_DEPTH - plan_count > grants_out()
  ==>
  begin
    queues[q].granted := true;
  end;

  rule "plan"
    queues[q].granted
  ==>
  var
    available : 0..RING_ENTRIES-1;
    count : 0..RING_ENTRIES;
    head : index_t;
  begin
    queues[q].granted := false;
    if !queues[q].enabled then
      queues[q].flag := false;
    elsif queues[q].head = queues[q].tail then
      queues[q].flag := false;
    else
      available := (queues[q].tail + RING_ENTRIES - queues[q].head) % RING_ENTRIES;
      count := RING_ENTRIES - queues[q].head;
      if available < count then
        count := available;
      end;
      head := (queues[q].head + count) % RING_ENTRIES;
      assert plan_count < PLAN_DEPTH "planner queue overflow";
      plans[plan_count].queue := q;
      plans[plan_count].start := queues[q].head;
      plans[plan_count].length := count;
      plans[plan_count].head := head;
      plan_count := plan_count + 1;
      queues[q].head := head;
      queues[q].flag := head != queues[q].tail;
    end;
  end;

end;

-- read issue: tag, buffer rows and release record

ruleset t : tag_t do

  rule "issue read"
    plan_count > 0 & !tags[t].busy
    & BUFFER_ROWS - outstanding >= plans[0].length
  ==>
  var
    plan : plan_t;
    row : row_t;
  begin
    plan := plans[0];
    for p := 0 to PLAN_DEPTH - 2 do
      plans[p] := plans[p + 1];
    end;
    undefine plans[PLAN_DEPTH - 1];
    plan_count := plan_count - 1;

    -- reserve the rows in issue order
    for i := 0 to MAX_READ - 1 do
      if i < plan.length then
        row := (allocate + i) % BUFFER_ROWS;
        if rows[row].owned then
          error "buffer row allocated twice";
        end;
        rows[row].owned := true;
        for h : half_t do
          rows[row].half[h].valid := false;
          undefine rows[row].half[h].entry;
        end;
      end;
    end;

    -- write the release record at the first row
    if records[allocate].valid then
      error "release record overwritten before its read was released";
    end;
    records[allocate].valid := true;
    records[allocate].queue := plan.queue;
    records[allocate].head := plan.head;
    records[allocate].length := plan.length;

    tags[t].busy := true;
    tags[t].row := allocate;
    tags[t].length := plan.length;
    tags[t].received := 0;

    -- send the read to the PCIe controller
    if reads[t].valid then
      error "read issued on a tag that the PCIe controller still holds";
    end;
    reads[t].valid := true;
    reads[t].queue := plan.queue;
    reads[t].start := plan.start;
    reads[t].length := plan.length;
    for b : beat_t do
      reads[t].sent[b] := false;
    end;

    allocate := (allocate + plan.length) % BUFFER_ROWS;
    outstanding := outstanding + plan.length;

    -- count the plan once its rows are outstanding
    fence_count(PLANS_PHASE);
  end;

end;

-- completion beats in any order

ruleset t : tag_t; b : beat_t do

  rule "beat"
    reads[t].valid & b < 2 * reads[t].length & !reads[t].sent[b]
  ==>
  var
    entry : entry_t;
    row : row_t;
    half : half_t;
    done : boolean;
  begin
    entry := ring_entry(reads[t].queue, (reads[t].start + b / 2) % RING_ENTRIES);
    reads[t].sent[b] := true;
    done := true;
    for i : beat_t do
      if i < 2 * reads[t].length & !reads[t].sent[i] then
        done := false;
      end;
    end;
    if done then
      undefine reads[t];
      reads[t].valid := false;
    end;

    -- look up the tag
    if !tags[t].busy then
      error "beat for a tag that is not in flight";
    end;
    row := (tags[t].row + b / 2) % BUFFER_ROWS;
    half := b % 2;
    if !rows[row].owned then
      error "beat written into a free buffer row";
    end;
    if rows[row].half[half].valid then
      error "half row written twice";
    end;
    rows[row].half[half].valid := true;
    rows[row].half[half].entry := entry;

    -- free the tag with its last beat
    tags[t].received := tags[t].received + 1;
    if tags[t].received = 2 * tags[t].length then
      undefine tags[t];
      tags[t].busy := false;
    end;
  end;

end;

-- dispatcher

rule "load release record"
  !dispatch.active & outstanding > 0
==>
var
  row : row_t;
begin
  row := release_row();
  if !records[row].valid then
    error "no release record at the read's first row";
  end;
  dispatch.active := true;
  dispatch.queue := records[row].queue;
  dispatch.head := records[row].head;
  dispatch.left := records[row].length;
  undefine records[row];
  records[row].valid := false;
end;

rule "release entry"
  dispatch.active
  & rows[release_row()].half[0].valid & rows[release_row()].half[1].valid
==>
var
  row : row_t;
  entry : entry_t;
  q : queue_t;
  advance : 0..RING_ENTRIES-1;
begin
  row := release_row();
  entry := rows[row].half[0].entry;
  q := dispatch.queue;
  if entry != rows[row].half[1].entry then
    error "the two halves of a row hold different entries";
  end;

  -- deliver to the command processor
  if host[q].life = DELETED then
    error "entry released for a deleted queue";
  end;
  if entry.queue != q then
    error "entry released with another queue's data";
  end;
  if entry.sequence != expect[q] then
    error "entry released out of order, lost or repeated";
  end;
  expect[q] := (expect[q] + 1) % SEQUENCE_RANGE;

  -- free the row
  undefine rows[row];
  rows[row].owned := false;
  outstanding := outstanding - 1;

  -- report the head after the read's last entry
  if dispatch.left > 1 then
    dispatch.left := dispatch.left - 1;
  else
    if host[q].life = DELETED then
      error "head report for a deleted queue";
    end;
    advance := (dispatch.head + RING_ENTRIES - host_head(q)) % RING_ENTRIES;
    if advance = 0 | advance > host[q].used - host[q].unrung then
      error "head report beyond the rung entries";
    end;
    if dispatch.head != expect[q] % RING_ENTRIES then
      error "head report ahead of the released entries";
    end;
    host[q].used := host[q].used - advance;
    undefine dispatch;
    dispatch.active := false;
  end;

  -- count the row once its head report is out
  fence_count(ROWS_PHASE);
end;

-- core reset and sweep

rule "core reset"
  !quiet
==>
begin
  for q : queue_t do
    clear_host(q);
    delete_state(q);
    queues[q].granted := false;
  end;
  undefine slots;
  slot_count := 0;
  undefine plans;
  plan_count := 0;

  -- the PCIe controller drops its outstanding reads
  for t : tag_t do
    undefine tags[t];
    tags[t].busy := false;
    undefine reads[t];
    reads[t].valid := false;
  end;
  for r : row_t do
    undefine rows[r];
    rows[r].owned := false;
    undefine records[r];
    records[r].valid := false;
  end;
  allocate := 0;
  outstanding := 0;
  undefine dispatch;
  dispatch.active := false;
  undefine command;
  command.active := false;
end;

-- host stops for good, and the block drains

function drained() : boolean;
begin
  return slot_count = 0 & plan_count = 0 & outstanding = 0
    & !dispatch.active & !command.active
    & forall t : tag_t do !tags[t].busy & !reads[t].valid end
    & forall q : queue_t do
        !queues[q].granted & !queues[q].flag
        & (host[q].life = LIVE ->
             host[q].used = host[q].unrung
             & expect[q] = (host[q].sequence + SEQUENCE_RANGE - host[q].unrung) % SEQUENCE_RANGE)
      end;
end;

rule "host stops"
  !quiet
==>
begin
  quiet := true;
end;

-- Toggle a bit once everything has drained, so that deadlock detection
-- reports only a block that stops with work left.
rule "idle"
  quiet & drained()
==>
begin
  stopped := !stopped;
end;

startstate
begin
  for q : queue_t do
    clear_host(q);
    delete_state(q);
    queues[q].granted := false;
  end;
  undefine slots;
  slot_count := 0;
  undefine plans;
  plan_count := 0;
  for t : tag_t do
    undefine tags[t];
    tags[t].busy := false;
    undefine reads[t];
    reads[t].valid := false;
  end;
  for r : row_t do
    undefine rows[r];
    rows[r].owned := false;
    undefine records[r];
    records[r].valid := false;
  end;
  allocate := 0;
  outstanding := 0;
  undefine dispatch;
  dispatch.active := false;
  undefine command;
  command.active := false;
  quiet := false;
  stopped := false;
end;

-- ownership

invariant "one owner for every buffer row"
  forall r : row_t do
    rows[r].owned = ((r + BUFFER_ROWS - release_row()) % BUFFER_ROWS < outstanding)
  end;

invariant "a tag is busy exactly while the PCIe controller holds its read"
  forall t : tag_t do tags[t].busy = reads[t].valid end;

invariant "no grant beyond the planner's free entries"
  plan_count + grants_out() <= PLAN_DEPTH;

-- no lost set

invariant "a queue with entries has its flag set or a grant"
  forall q : queue_t do
    queues[q].enabled & queues[q].head != queues[q].tail
    -> queues[q].flag | queues[q].granted
  end;

-- delete fence

invariant "a deleted queue has nothing in flight"
  forall q : queue_t do
    host[q].life = DELETED
    -> !queues[q].enabled & !queues[q].flag
       & forall s : 0..SLOT_COUNT-1 do s < slot_count -> slots[s].queue != q end
       & forall p : 0..PLAN_DEPTH-1 do p < plan_count -> plans[p].queue != q end
       & forall t : tag_t do reads[t].valid -> reads[t].queue != q end
       & forall r : row_t do records[r].valid -> records[r].queue != q end
       & (dispatch.active -> dispatch.queue != q)
  end;

