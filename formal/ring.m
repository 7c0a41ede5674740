-- ============================================================================
-- ring.m : echo ring message model of the corner turn
-- ============================================================================

const
  ROWS         : 3;
  SLOTS        : 2;
  MAX_LENGTH   : 2;
  QUEUE_DEPTH  : 2;
  STREAM_DEPTH : 2;
  IDS          : 3;

  -- 1 enables the SRAM-domain reset
  RESETS       : 1;

  -- Rule variants kept for their counterexamples (0 is the design):
  -- 1 frees a burst's rows when its last column read is issued,
  -- 2 opens a burst for reading when its last write is accepted,
  -- 3 frees a dropped burst once its queued writes have left,
  -- 4 reads a burst before the bursts ahead of it are freed,
  -- 5 writes a row without waiting for the burst that still holds it.
  VARIANT      : 0;

type
  row_t        : 0..ROWS-1;
  slot_t       : 0..SLOTS-1;
  echo_t       : 0..MAX_LENGTH-1;
  length_t     : 1..MAX_LENGTH;
  count_t      : 0..MAX_LENGTH;
  id_t         : 0..IDS-1;
  depth_t      : 0..QUEUE_DEPTH;
  stream_t     : 0..STREAM_DEPTH;
  population_t : 0..SLOTS;
  span_t       : 0..SLOTS * MAX_LENGTH;

  slot_state_t : enum { FREE, OPEN, WRITTEN, READING, DONE, DROPPED };
  source_t     : enum { SOURCE_IDLE, SOURCE_ACTIVE };

  slot_r : record
    state     : slot_state_t;
    id        : id_t;
    base      : row_t;
    length    : length_t;
    seen      : count_t;
    committed : count_t;
  end;

  word_r : record
    id   : id_t;
    echo : echo_t;
  end;

  bin_r : record
    slot : slot_t;
    echo : echo_t;
    id   : id_t;
  end;

  write_r : record
    row  : row_t;
    slot : slot_t;
    id   : id_t;
    echo : echo_t;
  end;

  read_r : record
    row   : row_t;
    slot  : slot_t;
    echo  : echo_t;
    valid : boolean;
  end;

  response_r : record
    slot  : slot_t;
    echo  : echo_t;
    valid : boolean;
    data  : word_r;
  end;

var
  -- corner turn
  slots          : array [slot_t] of slot_r;
  owner          : array [row_t] of slot_t;
  row_valid      : array [row_t] of boolean;
  head_row       : row_t;
  next_slot      : slot_t;
  oldest_slot    : slot_t;
  active         : population_t;
  next_id        : id_t;

  -- column reader
  reader_busy    : boolean;
  reader_slot    : slot_t;
  reader_id      : id_t;
  reader_length  : length_t;
  reader_issued  : count_t;
  reader_got     : count_t;

  -- burst source and bin stream
  source         : source_t;
  source_slot    : slot_t;
  source_length  : length_t;
  source_echo    : count_t;
  source_count   : count_t;
  flush_pending  : boolean;
  stream         : array [0..STREAM_DEPTH-1] of bin_r;
  stream_count   : stream_t;

  -- controller queues and SRAM
  write_queue    : array [0..QUEUE_DEPTH-1] of write_r;
  write_count    : depth_t;
  read_queue     : array [0..QUEUE_DEPTH-1] of read_r;
  read_count     : depth_t;
  response_queue : array [0..QUEUE_DEPTH-1] of response_r;
  response_count : depth_t;
  sram           : array [row_t] of word_r;

-- ============================================================================
-- Helpers
-- ============================================================================

function pending_writes(s : slot_t) : depth_t;
  var n : depth_t;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function next_readable() : slot_t;
  var s : slot_t;
begin
  s := oldest_slot;
  for i : 0..SLOTS-1 do
    if i < active then
      if slots[s].state != DROPPED & slots[s].state != DONE then
        return s;
      end;
      s := (s + 1) % SLOTS;
    end;
  end;
  return s;
end;

function readable_exists() : boolean;
  var s : slot_t;
begin
  s := oldest_slot;
  for i : 0..SLOTS-1 do
    if i < active then
      if slots[s].state != DROPPED & slots[s].state != DONE then
        return true;
      end;
      s := (s + 1) % SLOTS;
    end;
  end;
  return false;
end;

-- rows of the bursts ahead of s that are not yet freed
function rows_ahead(s : slot_t) : span_t;
  var n : span_t;
      t : slot_t;
begin
  n := 0;
  t := oldest_slot;
  for i : 0..SLOTS-1 do
    if i < active & t != s then
      n := n + slots[t].length;
      t := (t + 1) % SLOTS;
    end;
  end;
  return n;
end;

-- echo e of burst s may take its row once no burst ahead still holds it
function row_free(s : slot_t; e : echo_t) : boolean;
begin
  if slots[s].state != OPEN then
    return true;
  end;
  return rows_ahead(s) + e < ROWS | VARIANT = 5;
end;

procedure clear_slot(s : slot_t);
begin
  slots[s].state := FREE;
  undefine slots[s].id;
  undefine slots[s].base;
  undefine slots[s].length;
  undefine slots[s].seen;
  undefine slots[s].committed;
end;

procedure push_bin(s : slot_t; e : echo_t; i : id_t);
begin
  stream[stream_count].slot := s;
  stream[stream_count].echo := e;
  stream[stream_count].id   := i;
  stream_count := stream_count + 1;
end;

procedure pop_stream();
begin
  for i : 0..STREAM_DEPTH-2 do
    stream[i] := stream[i + 1];
  end;
  undefine stream[STREAM_DEPTH-1];
  stream_count := stream_count - 1;
end;

procedure pop_writes();
begin
  for i : 0..QUEUE_DEPTH-2 do
    write_queue[i] := write_queue[i + 1];
  end;
  undefine write_queue[QUEUE_DEPTH-1];
  write_count := write_count - 1;
end;

procedure pop_reads();
begin
  for i : 0..QUEUE_DEPTH-2 do
    read_queue[i] := read_queue[i + 1];
  end;
  undefine read_queue[QUEUE_DEPTH-1];
  read_count := read_count - 1;
end;

procedure pop_responses();
begin
  for i : 0..QUEUE_DEPTH-2 do
    response_queue[i] := response_queue[i + 1];
  end;
  undefine response_queue[QUEUE_DEPTH-1];
  response_count := response_count - 1;
end;

procedure reader_idle();
begin
  reader_busy := false;
  undefine reader_slot;
  undefine reader_id;
  undefine reader_length;
  undefine reader_issued;
  undefine reader_got;
end;

-- burst end and drop messages from the burst timing unit
procedure end_message(s : slot_t; c : count_t);
begin
  if slots[s].state = OPEN | slots[s].state = DROPPED then
    if !isundefined(slots[s].committed) then
      error "second end or drop message for one burst";
    end;
    slots[s].committed := c;
  else
    error "end message for a slot that is not open";
  end;
end;

procedure drop_message(s : slot_t; c : count_t);
begin
  end_message(s, c);
  slots[s].state := DROPPED;
end;

procedure source_idle();
begin
  source := SOURCE_IDLE;
  undefine source_slot;
  undefine source_length;
  undefine source_echo;
  undefine source_count;
end;

-- ============================================================================
-- Burst source
-- ============================================================================

-- open at the first good echo index
ruleset length : length_t; first : echo_t do
  rule "burst start"
    source = SOURCE_IDLE & first < length & stream_count < STREAM_DEPTH
    & active < SLOTS & slots[next_slot].state = FREE
  ==>
  begin
    slots[next_slot].state     := OPEN;
    slots[next_slot].id        := next_id;
    slots[next_slot].base      := head_row;
    slots[next_slot].length    := length;
    slots[next_slot].seen      := 0;
    undefine slots[next_slot].committed;
    head_row  := (head_row + length) % ROWS;
    active    := active + 1;

    source        := SOURCE_ACTIVE;
    source_slot   := next_slot;
    source_length := length;
    source_echo   := first + 1;
    source_count  := 1;
    push_bin(next_slot, first, next_id);

    next_slot := (next_slot + 1) % SLOTS;
    next_id   := (next_id + 1) % IDS;
  end;
end;

rule "echo committed"
  source = SOURCE_ACTIVE & source_echo < source_length
  & stream_count < STREAM_DEPTH
==>
begin
  push_bin(source_slot, source_echo, slots[source_slot].id);
  source_echo  := source_echo + 1;
  source_count := source_count + 1;
end;

rule "echo replaced"
  source = SOURCE_ACTIVE & source_echo < source_length
==>
begin
  source_echo := source_echo + 1;
end;

rule "burst end"
  source = SOURCE_ACTIVE & source_echo = source_length
==>
begin
  end_message(source_slot, source_count);
  source_idle();
end;

-- rejoin happens at the next burst start
rule "link lost"
  source = SOURCE_ACTIVE
==>
begin
  drop_message(source_slot, source_count);
  source_idle();
end;

rule "ring flush seen"
  flush_pending
==>
begin
  if source = SOURCE_ACTIVE then
    drop_message(source_slot, source_count);
    source_idle();
  end;
  flush_pending := false;
end;

-- ============================================================================
-- Corner turn
-- ============================================================================

rule "bin arrives"
  stream_count > 0
  & (slots[stream[0].slot].state != OPEN | write_count < QUEUE_DEPTH)
  & row_free(stream[0].slot, stream[0].echo)
==>
  var b : bin_r;
      r : row_t;
begin
  b := stream[0];
  switch slots[b.slot].state
  case OPEN:
    if slots[b.slot].id != b.id then
      error "bin of an older burst under a reused tag";
    end;
    r := (slots[b.slot].base + b.echo) % ROWS;
    if !isundefined(owner[r]) then
      error "row taken while another burst holds it";
    end;
    owner[r] := b.slot;
    write_queue[write_count].row  := r;
    write_queue[write_count].slot := b.slot;
    write_queue[write_count].id   := b.id;
    write_queue[write_count].echo := b.echo;
    write_count  := write_count + 1;
    row_valid[r] := true;
    slots[b.slot].seen := slots[b.slot].seen + 1;
  case DROPPED:
    if slots[b.slot].id != b.id then
      error "bin of an older burst under a reused tag";
    end;
    slots[b.slot].seen := slots[b.slot].seen + 1;
  else
    error "bin for a slot that is not open";
  end;
  pop_stream();
end;

ruleset s : slot_t do
  rule "burst written"
    slots[s].state = OPEN & !isundefined(slots[s].committed)
    & slots[s].seen = slots[s].committed
    & (pending_writes(s) = 0 | VARIANT = 2)
  ==>
  begin
    slots[s].state := WRITTEN;
  end;

  rule "dropped burst closed"
    slots[s].state = DROPPED
    & ((!isundefined(slots[s].committed) & slots[s].seen = slots[s].committed)
       | VARIANT = 3)
    & pending_writes(s) = 0
  ==>
  begin
    slots[s].state := DONE;
  end;
end;

-- rows are freed in allocation order
rule "rows freed"
  active > 0 & slots[oldest_slot].state = DONE
==>
  var r : row_t;
begin
  for i : 0..MAX_LENGTH-1 do
    if i < slots[oldest_slot].length then
      r := (slots[oldest_slot].base + i) % ROWS;
      if !isundefined(owner[r]) then
        if owner[r] != oldest_slot then
          error "freed row held by a later burst";
        end;
      end;
      row_valid[r] := false;
      undefine owner[r];
      undefine sram[r];
    end;
  end;
  clear_slot(oldest_slot);
  oldest_slot := (oldest_slot + 1) % SLOTS;
  active      := active - 1;
end;

-- ============================================================================
-- Column reader
-- ============================================================================

rule "read start"
  !reader_busy & readable_exists()
  & slots[next_readable()].state = WRITTEN
  & (next_readable() = oldest_slot | VARIANT = 4)
==>
  var s : slot_t;
begin
  s := next_readable();
  slots[s].state := READING;
  reader_busy    := true;
  reader_slot    := s;
  reader_id      := slots[s].id;
  reader_length  := slots[s].length;
  reader_issued  := 0;
  reader_got     := 0;
end;

rule "read issued"
  reader_busy & reader_issued < reader_length
  & read_count + response_count < QUEUE_DEPTH
==>
  var r : row_t;
begin
  r := (slots[reader_slot].base + reader_issued) % ROWS;
  read_queue[read_count].row   := r;
  read_queue[read_count].slot  := reader_slot;
  read_queue[read_count].echo  := reader_issued;
  read_queue[read_count].valid := row_valid[r];
  read_count    := read_count + 1;
  reader_issued := reader_issued + 1;
  if VARIANT = 1 & reader_issued = reader_length then
    slots[reader_slot].state := DONE;
  end;
end;

rule "response returned"
  response_count > 0
==>
  var p : response_r;
begin
  p := response_queue[0];
  if !reader_busy then
    error "read response with no column read in progress";
  end;
  if p.slot != reader_slot | p.echo != reader_got then
    error "read response out of order";
  end;
  if p.valid then
    if isundefined(p.data.id) then
      error "valid row read back unwritten";
    end;
    if p.data.id != reader_id | p.data.echo != p.echo then
      error "column read returned another burst's row";
    end;
  end;
  pop_responses();
  reader_got := reader_got + 1;
  if reader_got = reader_length then
    if VARIANT != 1 then
      slots[reader_slot].state := DONE;
    end;
    reader_idle();
  end;
end;

-- ============================================================================
-- Controller and SRAM
-- ============================================================================

-- queues are served in any order, which covers every batch schedule
rule "write leaves controller"
  write_count > 0
==>
  var w : write_r;
begin
  w := write_queue[0];
  if isundefined(owner[w.row]) then
    error "write into a free row";
  end;
  if owner[w.row] != w.slot | slots[w.slot].id != w.id then
    error "write into a row owned by another burst";
  end;
  if slots[w.slot].state != OPEN & slots[w.slot].state != DROPPED then
    error "write into a row of a finished burst";
  end;
  sram[w.row].id   := w.id;
  sram[w.row].echo := w.echo;
  pop_writes();
end;

rule "read leaves controller"
  read_count > 0 & response_count < QUEUE_DEPTH
==>
  var q : read_r;
begin
  q := read_queue[0];
  response_queue[response_count].slot  := q.slot;
  response_queue[response_count].echo  := q.echo;
  response_queue[response_count].valid := q.valid;
  response_queue[response_count].data  := sram[q.row];
  response_count := response_count + 1;
  pop_reads();
end;

-- SRAM domain reset alone: queues restart, every ring burst is dropped
rule "sram reset"
  RESETS = 1
==>
begin
  undefine write_queue;
  undefine read_queue;
  undefine response_queue;
  write_count    := 0;
  read_count     := 0;
  response_count := 0;
  for s : slot_t do
    if slots[s].state = OPEN | slots[s].state = WRITTEN
       | slots[s].state = READING then
      slots[s].state := DROPPED;
    end;
  end;
  reader_idle();
  flush_pending := true;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

startstate "empty ring"
begin
  for s : slot_t do
    clear_slot(s);
  end;
  for r : row_t do
    undefine owner[r];
    row_valid[r] := false;
    undefine sram[r];
  end;
  head_row    := 0;
  next_slot   := 0;
  oldest_slot := 0;
  active      := 0;
  next_id     := 0;
  reader_idle();
  source_idle();
  flush_pending := false;
  undefine stream;
  stream_count := 0;
  undefine write_queue;
  undefine read_queue;
  undefine response_queue;
  write_count    := 0;
  read_count     := 0;
  response_count := 0;
end;

invariant "rows lie in their own burst"
  forall r : row_t do
    isundefined(owner[r])
    | (r + ROWS - slots[owner[r]].base) % ROWS < slots[owner[r]].length
  endforall;

invariant "free slot owns no row"
  forall r : row_t do
    isundefined(owner[r]) | slots[owner[r]].state != FREE
  endforall;

invariant "valid rows are owned"
  forall r : row_t do
    !row_valid[r] | !isundefined(owner[r])
  endforall;

liveness "ring drains"
  active = 0 & stream_count = 0 & write_count = 0 & read_count = 0;
