-- ============================================================================
-- mosaic.m : mosaic read-modify-write pipeline, cycle by cycle
-- ============================================================================

const
  COLUMNS     : 2;
  SLOTS       : 2;
  LINES       : 3;
  BURSTS      : 2;
  UPDATES     : 2;
  ENTRIES     : 2;
  QUEUE_DEPTH : 2;
  PIPE_DEPTH  : 2;
  FIFO_DEPTH  : 2;

  -- most clocks that the controller's queue head or a response waits
  DELAY       : 2;
  VALUE_MAX   : 7;

  -- Clear writes after a reset, cycling over the words. Five is the fewest
  -- that outlast the controller's queue and a delay of 2, six for 3.
  CLEAR_WRITES : 5;

  -- number of chain resets and of SRAM resets (ring flushes) in one run
  RESETS      : 1;
  FLUSHES     : 0;

  -- reads in flight at most: table, line buffer and one fence read
  FLIGHT      : ENTRIES + FIFO_DEPTH + 1;

  -- Rule variants kept for their counterexamples (0 is the design):
  -- 1 merges into the entry that the compare found, even if it closed since,
  -- 2 forms a write-back in the cycle in which stage C merges into the head,
  -- 3 moves an update into stage C while stage C still acts,
  -- 4 starts a readout without waiting for the drain mark,
  -- 5 ends the clear one write early,
  -- 6 drops the slot rule for updates and line records,
  -- 7 takes an event before its write-backs are confirmed,
  -- 8 zeroes a readout word before its read has returned.
  VARIANT     : 0;

type
  line_t    : 0..LINES-1;
  bound_t   : 0..LINES;
  column_t  : 0..COLUMNS-1;
  slot_t    : 0..SLOTS-1;
  word_t    : 0..CLEAR_WRITES;
  entry_t   : 0..ENTRIES-1;
  pointer_t : 0..2*ENTRIES-1;
  value_t   : 0..VALUE_MAX;
  count_t   : 0..BURSTS;
  burst_t   : 0..BURSTS;
  sent_t    : 0..UPDATES;
  queue_t   : 0..QUEUE_DEPTH;
  pipe_t    : 0..PIPE_DEPTH;
  fifo_t    : 0..FIFO_DEPTH;
  age_t     : 0..DELAY;
  flight_t  : 0..FLIGHT;
  due_t     : 0..FLIGHT+1;
  ccount_t  : 0..COLUMNS;

  readout_t : enum { RO_IDLE, RO_HEADER, RO_LINE, RO_CONFIRM };
  event_t   : enum { EV_IDLE, EV_CHECK, EV_LOOP };

  entry_r : record
    open   : boolean;
    slot   : slot_t;
    column : column_t;
    delta  : value_t;
  end;

  request_r : record
    write   : boolean;
    slot    : slot_t;
    column  : column_t;
    data    : value_t;
    readout : boolean;
    fence   : boolean;
    entry   : entry_t;
    stale   : boolean;
  end;

  response_r : record
    data    : value_t;
    readout : boolean;
    fence   : boolean;
    entry   : entry_t;
    stale   : boolean;
  end;

  record_r : record
    looks   : count_t;
    missing : count_t;
  end;

var
  -- admission stages
  b_valid      : boolean;
  b_line       : line_t;
  b_column     : column_t;
  b_fits       : boolean;
  b_checked    : boolean;
  c_valid      : boolean;
  c_line       : line_t;
  c_column     : column_t;
  c_hit        : boolean;
  c_entry      : entry_t;

  -- in-flight table and write-back
  entries      : array [entry_t] of entry_r;
  read_data    : array [entry_t] of value_t;
  allocate_ptr : pointer_t;
  issue_ptr    : pointer_t;
  return_ptr   : pointer_t;
  head_ptr     : pointer_t;
  w_valid      : boolean;
  w_slot       : slot_t;
  w_column     : column_t;
  w_data       : value_t;

  -- request port register, and the readout requests left before a new read
  r_valid      : boolean;
  r            : request_r;
  turns        : 0..2;

  -- write confirmation, counted from the responses: reads issued and not
  -- returned, and for each target the responses still due to reach it
  outstanding  : flight_t;
  table_due    : due_t;
  zero_due     : due_t;
  clear_due    : due_t;
  settling     : boolean;

  -- line state
  started      : boolean;
  next_line    : bound_t;
  close_line   : bound_t;
  mark         : pointer_t;
  drained      : boolean;
  records      : array [slot_t] of record_r;
  clearing     : boolean;
  clear_word   : word_t;

  -- event engine
  event_state  : event_t;
  event_line   : bound_t;
  event_fits   : boolean;
  event_over   : boolean;
  ev_missing   : boolean;

  -- readout and line out
  readout      : readout_t;
  advance      : boolean;
  read_col     : ccount_t;
  ret_col      : ccount_t;
  zero_col     : ccount_t;
  h_valid      : boolean;
  h_line       : line_t;
  h_record     : record_r;
  fifo         : array [0..FIFO_DEPTH-1] of value_t;
  fifo_count   : fifo_t;
  reserved     : fifo_t;
  out_column   : column_t;

  -- focuser and control unit
  src_burst    : burst_t;
  src_sent     : sent_t;
  src_missing  : boolean;
  src_event    : boolean;
  u_valid      : boolean;
  u_line       : line_t;
  u_column     : column_t;

  -- SRAM controller and SRAM
  queue        : array [0..QUEUE_DEPTH-1] of request_r;
  queue_count  : queue_t;
  queue_age    : age_t;
  pipe         : array [0..PIPE_DEPTH-1] of response_r;
  pipe_count   : pipe_t;
  pipe_age     : age_t;
  sram         : array [slot_t] of array [column_t] of value_t;

  -- reference state
  expected     : array [line_t] of array [column_t] of value_t;
  expect_looks : array [line_t] of count_t;
  expect_miss  : array [line_t] of count_t;
  ref_started  : boolean;
  ref_next     : bound_t;
  out_next     : bound_t;
  owner        : array [slot_t] of line_t;
  tainted      : array [line_t] of boolean;
  resets_left  : 0..RESETS;
  flushes_left : 0..FLUSHES;

-- ============================================================================
-- Helpers
-- ============================================================================

function increment(p : pointer_t) : pointer_t;
begin
  return (p + 1) % (2 * ENTRIES);
end;

function in_flight() : 0..2*ENTRIES;
begin
  return (allocate_ptr + 2 * ENTRIES - head_ptr) % (2 * ENTRIES);
end;

function less_one(d : due_t) : due_t;
begin
  if d = 0 then
    return 0;
  end;
  return d - 1;
end;

function window_low(k : burst_t) : line_t;
begin
  return k;
end;

function window_high(k : burst_t) : line_t;
begin
  return k + 1;
end;

-- the last burst closes every line, standing for the bursts after it
function close_of(k : burst_t) : bound_t;
begin
  if k = BURSTS - 1 then
    return LINES;
  end;
  return k + 1;
end;

function saturate(v : 0..2*VALUE_MAX) : value_t;
begin
  if v > VALUE_MAX then
    return VALUE_MAX;
  end;
  return v;
end;

procedure claim(l : line_t);
begin
  if !isundefined(owner[l % SLOTS]) then
    if owner[l % SLOTS] != l then
      error "line uses a slot before the readout of its old line completed";
    end;
  end;
  owner[l % SLOTS] := l;
end;

procedure source_start(k : burst_t; missing : boolean);
begin
  src_burst := k;
  src_sent  := 0;
  if k = BURSTS then
    src_event := false;
    undefine src_missing;
  else
    src_missing := missing;
    src_event   := missing;
  end;
  u_valid := false;
  undefine u_line;
  undefine u_column;
end;

procedure clear_design();
begin
  b_valid := false;
  undefine b_line;
  undefine b_column;
  undefine b_fits;
  b_checked := false;
  c_valid := false;
  undefine c_line;
  undefine c_column;
  undefine c_hit;
  undefine c_entry;
  for e : entry_t do
    entries[e].open := false;
    undefine entries[e].slot;
    undefine entries[e].column;
    entries[e].delta := 0;
    undefine read_data[e];
  end;
  allocate_ptr := 0;
  issue_ptr    := 0;
  return_ptr   := 0;
  head_ptr     := 0;
  w_valid := false;
  undefine w_slot;
  undefine w_column;
  undefine w_data;
  r_valid := false;
  undefine r;
  turns   := 2;
  outstanding  := 0;
  table_due    := 0;
  zero_due     := 0;
  clear_due    := 0;
  settling     := false;
  started    := false;
  next_line  := 0;
  close_line := 0;
  mark       := 0;
  drained    := true;
  event_state := EV_IDLE;
  undefine event_line;
  undefine event_fits;
  undefine event_over;
  undefine ev_missing;
  readout := RO_IDLE;
  advance := false;
  undefine read_col;
  undefine ret_col;
  undefine zero_col;
  h_valid := false;
  undefine h_line;
  undefine h_record;
  undefine fifo;
  fifo_count := 0;
  reserved   := 0;
  out_column := 0;
  for l : line_t do
    for x : column_t do
      expected[l][x] := 0;
    end;
    expect_looks[l] := 0;
    expect_miss[l]  := 0;
    tainted[l]      := false;
  end;
  ref_started := false;
  ref_next    := 0;
  undefine out_next;
  undefine owner;
end;

-- ============================================================================
-- One dp clock
-- ============================================================================

-- pick_* are the focuser's choice of word, line_ready the packetizer, serve
-- and deliver the controller, missing the control unit at a burst start.
ruleset pick_line : 0..1; pick_column : column_t; line_ready : boolean;
        serve : boolean; deliver : boolean; missing : boolean do
rule "clock"
  true
==>
var
  update_ready  : boolean;
  update_fire   : boolean;
  event_valid   : boolean;
  event_done    : boolean;
  request_ready : boolean;
  r_free        : boolean;
  readout_want  : boolean;
  read_want     : boolean;
  r_load        : boolean;
  n             : request_r;
  w_taken       : boolean;
  merge_head    : boolean;
  hit_now       : boolean;
  c_free        : boolean;
  b_move        : boolean;
  old_head      : pointer_t;
  old_return    : pointer_t;
  old_alloc     : pointer_t;
  old_c_valid   : boolean;
  old_b_valid   : boolean;
  old_readout   : readout_t;
  old_clearing  : boolean;
  old_next      : bound_t;
  old_started   : boolean;
  old_advance   : boolean;
  old_settling  : boolean;
  old_table_due : due_t;
  old_zero_due  : due_t;
  old_clear_due : due_t;
  old_empty     : boolean;
  zero_want     : boolean;
  read_more     : boolean;
  fence_want    : boolean;
  b_hit         : boolean;
  b_entry       : entry_t;
  p             : response_r;
  q             : request_r;
  serve_now     : boolean;
  deliver_now   : boolean;
  low           : bound_t;
  sum           : 0..2*VALUE_MAX;
begin
  old_head    := head_ptr;
  old_return  := return_ptr;
  old_alloc   := allocate_ptr;
  old_c_valid := c_valid;
  old_b_valid := b_valid;
  old_readout := readout;
  old_clearing := clearing;
  old_next     := next_line;
  old_started  := started;
  old_advance  := advance;
  old_settling  := settling;
  old_table_due := table_due;
  old_zero_due  := zero_due;
  old_clear_due := clear_due;
  old_empty     := in_flight() = 0 & !w_valid;

  -- compare of stage B against the table as it stands before this edge
  b_hit := false;
  if b_valid then
    for e : entry_t do
      if entries[e].open & entries[e].slot = b_line % SLOTS
         & entries[e].column = b_column then
        b_hit   := true;
        b_entry := e;
      end;
    end;
  end;

  -- ---------------------------------------------------------------- port inputs
  event_valid   := src_event;
  request_ready := queue_count < QUEUE_DEPTH;
  update_ready  := !b_valid & !event_valid & !clearing;
  deliver_now   := pipe_count > 0 & (deliver | pipe_age = DELAY);
  serve_now     := queue_count > 0 & pipe_count < PIPE_DEPTH & (serve | queue_age = DELAY);

  -- ---------------------------------------------------------------- response in
  if deliver_now then
    p := pipe[0];
    if !clearing then
      if p.stale then
        error "response of a read from before the reset was taken";
      end;
      if outstanding = 0 then
        error "response with no read in flight";
      end;
      outstanding := outstanding - 1;
      table_due   := less_one(table_due);
      zero_due    := less_one(zero_due);
      clear_due   := less_one(clear_due);
      if p.fence then
        -- a fence read only counts
      elsif p.readout then
        if fifo_count = FIFO_DEPTH then
          error "line buffer overflow";
        end;
        fifo[fifo_count] := p.data;
        fifo_count := fifo_count + 1;
        ret_col := ret_col + 1;
      else
        if return_ptr = issue_ptr | p.entry != return_ptr % ENTRIES then
          error "read response out of order";
        end;
        read_data[p.entry] := p.data;
        return_ptr := increment(return_ptr);
      end;
    end;
  end;

  -- ---------------------------------------------------------------- stage C merge target
  hit_now := false;
  if c_valid & c_hit then
    hit_now := entries[c_entry].open | VARIANT = 1;
  end;
  merge_head := hit_now & c_entry = old_head % ENTRIES;

  -- ---------------------------------------------------------------- request port register
  r_free := !r_valid | request_ready;
  r_load := false;
  zero_want := false;
  read_more := false;
  if readout = RO_LINE then
    zero_want := zero_col < ret_col | (VARIANT = 8 & zero_col < read_col);
    read_more := read_col < COLUMNS & reserved < FIFO_DEPTH;
  end;
  readout_want := zero_want | read_more;
  read_want    := issue_ptr != allocate_ptr;
  fence_want   := (event_valid & event_state = EV_IDLE & !b_valid & !c_valid & old_empty
                   & outstanding < table_due)
                  | (readout = RO_CONFIRM & outstanding < zero_due)
                  | (settling & outstanding < clear_due);
  w_taken := false;
  undefine n;
  if r_free then
    if clearing then
      if clear_word < CLEAR_WRITES then
        n.write := true;
        n.slot := (clear_word % (SLOTS * COLUMNS)) / COLUMNS;
        n.column := clear_word % COLUMNS;
        n.data := 0; n.readout := false; n.fence := false; n.stale := false;
        r_load := true;
        clear_word := clear_word + 1;
        if clear_word = CLEAR_WRITES | (VARIANT = 5 & clear_word = CLEAR_WRITES - 1) then
          clearing  := false;
          settling  := true;
          clear_due := outstanding + 1;
          undefine clear_word;
        end;
      end;
    elsif w_valid then
      n.write := true; n.slot := w_slot; n.column := w_column; n.data := w_data;
      n.readout := false; n.fence := false; n.stale := false;
      r_load := true;
      w_taken := true;
      table_due := outstanding + 1;
    elsif readout_want & (!read_want | turns > 0) then
      if zero_want then
        n.write := true; n.slot := next_line % SLOTS; n.column := zero_col;
        n.data := 0; n.readout := true; n.fence := false; n.stale := false;
        zero_col := zero_col + 1;
        if zero_col = COLUMNS then
          zero_due := outstanding + 1;
          readout  := RO_CONFIRM;
        end;
      else
        n.write := false; n.slot := next_line % SLOTS; n.column := read_col;
        n.readout := true; n.fence := false; n.stale := false;
        reserved    := reserved + 1;
        read_col    := read_col + 1;
        outstanding := outstanding + 1;
      end;
      r_load := true;
      if turns > 0 then
        turns := turns - 1;
      end;
    elsif read_want then
      n.write := false; n.slot := entries[issue_ptr % ENTRIES].slot;
      n.column := entries[issue_ptr % ENTRIES].column;
      n.readout := false; n.fence := false; n.entry := issue_ptr % ENTRIES; n.stale := false;
      r_load := true;
      issue_ptr := increment(issue_ptr);
      outstanding := outstanding + 1;
      turns := 2;
    elsif fence_want then
      n.write := false; n.slot := 0; n.column := 0;
      n.readout := false; n.fence := true; n.stale := false;
      r_load := true;
      outstanding := outstanding + 1;
    end;
  end;

  -- ---------------------------------------------------------------- controller
  if serve_now then
    q := queue[0];
    for i : 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;
    if q.write then
      sram[q.slot][q.column] := q.data;
    else
      pipe[pipe_count].data    := sram[q.slot][q.column];
      pipe[pipe_count].readout := q.readout;
      pipe[pipe_count].fence   := q.fence;
      if q.readout | q.fence then
        undefine pipe[pipe_count].entry;
      else
        pipe[pipe_count].entry := q.entry;
      end;
      pipe[pipe_count].stale   := q.stale;
      pipe_count := pipe_count + 1;
    end;
    queue_age := 0;
  elsif queue_count > 0 then
    if queue_age < DELAY then
      queue_age := queue_age + 1;
    end;
  else
    queue_age := 0;
  end;
  if r_valid & request_ready then
    queue[queue_count] := r;
    queue_count := queue_count + 1;
  end;
  if deliver_now then
    for i : 0..PIPE_DEPTH-2 do
      pipe[i] := pipe[i + 1];
    end;
    undefine pipe[PIPE_DEPTH-1];
    pipe_count := pipe_count - 1;
    pipe_age := 0;
  elsif pipe_count > 0 then
    pipe_age := pipe_age + 1;
  else
    pipe_age := 0;
  end;
  if r_free then
    r_valid := r_load;
    r := n;
  end;

  -- ---------------------------------------------------------------- write-back
  if (!w_valid | w_taken) & old_head != old_return & (!merge_head | VARIANT = 2) then
    sum := entries[old_head % ENTRIES].delta + read_data[old_head % ENTRIES];
    w_valid  := true;
    w_slot   := entries[old_head % ENTRIES].slot;
    w_column := entries[old_head % ENTRIES].column;
    w_data   := saturate(sum);
    entries[old_head % ENTRIES].open := false;
    undefine entries[old_head % ENTRIES].slot;
    undefine entries[old_head % ENTRIES].column;
    entries[old_head % ENTRIES].delta := 0;
    undefine read_data[old_head % ENTRIES];
    head_ptr := increment(old_head);
  elsif w_taken then
    w_valid := false;
    undefine w_slot;
    undefine w_column;
    undefine w_data;
  end;

  -- ---------------------------------------------------------------- stage C
  c_free := !c_valid;
  if c_valid then
    claim(c_line);
    if hit_now then
      entries[c_entry].delta := saturate(entries[c_entry].delta + 1);
      c_free := true;
    elsif (allocate_ptr + 2 * ENTRIES - old_head) % (2 * ENTRIES) < ENTRIES then
      entries[allocate_ptr % ENTRIES].open   := true;
      entries[allocate_ptr % ENTRIES].slot   := c_line % SLOTS;
      entries[allocate_ptr % ENTRIES].column := c_column;
      entries[allocate_ptr % ENTRIES].delta  := 1;
      allocate_ptr := increment(allocate_ptr);
      c_free := true;
    end;
  end;

  -- ---------------------------------------------------------------- stage B compare
  b_move := false;
  if b_valid then
    if started & b_line < close_line then
      error "update to a closed line";
    end;
    b_move := b_checked & (b_fits | VARIANT = 6) & (!old_c_valid | (VARIANT = 3 & c_free));
  end;
  if c_free then
    c_valid := false;
    undefine c_line;
    undefine c_column;
    undefine c_hit;
    undefine c_entry;
  end;
  if b_move then
    c_valid  := true;
    c_line   := b_line;
    c_column := b_column;
    c_hit    := b_hit;
    if b_hit then
      c_entry := b_entry;
    end;
    b_valid := false;
    undefine b_line;
    undefine b_column;
    undefine b_fits;
  end;

  -- ---------------------------------------------------------------- update port
  update_fire := u_valid & update_ready;
  if update_fire then
    b_valid  := true;
    b_line   := u_line;
    b_column := u_column;
    if expected[u_line][u_column] < VALUE_MAX then
      expected[u_line][u_column] := expected[u_line][u_column] + 1;
    end;
    src_sent := src_sent + 1;
    u_valid := false;
    undefine u_line;
    undefine u_column;
    if src_sent = UPDATES then
      src_event := true;
    end;
  end;

  -- ---------------------------------------------------------------- registered slot check of stage B
  -- taken from the update that stays in stage B across this edge, with the
  -- line state before it; a newly loaded update waits one clock for it
  if b_valid & old_b_valid & !update_fire & !b_move then
    b_fits    := !old_started | b_line < old_next + SLOTS;
    b_checked := true;
  else
    undefine b_fits;
    b_checked := false;
  end;

  -- ---------------------------------------------------------------- event engine
  event_done := false;
  switch event_state
  case EV_IDLE:
    if event_valid & !old_b_valid & !old_c_valid & !old_clearing & !old_settling & old_empty
       & (old_table_due = 0 | VARIANT = 7) then
      ev_missing := src_missing;
      if !started then
        started    := true;
        next_line  := window_low(src_burst);
        close_line := window_low(src_burst);
      end;
      event_state := EV_CHECK;
      if window_low(src_burst) > close_line then
        event_line := window_low(src_burst);
      else
        event_line := close_line;
      end;
    end;
  case EV_CHECK:
    event_over  := event_line > window_high(src_burst);
    event_fits  := event_line < old_next + SLOTS;
    event_state := EV_LOOP;
  case EV_LOOP:
    if event_over then
      close_line := close_of(src_burst);
      mark       := allocate_ptr;
      drained    := false;
      event_state := EV_IDLE;
      undefine event_line;
      undefine event_fits;
      undefine event_over;
      event_done := true;
    elsif (event_fits | VARIANT = 6) & old_readout != RO_HEADER then
      claim(event_line);
      if ev_missing then
        records[event_line % SLOTS].missing := records[event_line % SLOTS].missing + 1;
      else
        records[event_line % SLOTS].looks := records[event_line % SLOTS].looks + 1;
      end;
      event_line := event_line + 1;
      event_state := EV_CHECK;
    else
      event_state := EV_CHECK;
    end;
  end;

  -- ---------------------------------------------------------------- reference of the closing
  if event_done then
    if !ref_started then
      ref_started := true;
      ref_next    := window_low(src_burst);
      out_next    := window_low(src_burst);
    end;
    if !src_missing then
      for l : line_t do
        if l >= window_low(src_burst) & l <= window_high(src_burst) then
          if l < ref_next then
            error "focused burst reaches a line that has left";
          end;
          expect_looks[l] := expect_looks[l] + 1;
        end;
      end;
      ref_next := close_of(src_burst);
    else
      for l : line_t do
        if l >= window_low(src_burst) & l >= ref_next & l <= window_high(src_burst) then
          expect_miss[l] := expect_miss[l] + 1;
        end;
      end;
      ref_next := close_of(src_burst);
    end;
    source_start(src_burst + 1, missing);
  end;

  -- ---------------------------------------------------------------- drain mark
  if !drained & !event_done & old_head = mark then
    drained := true;
  end;

  -- ---------------------------------------------------------------- readout start
  if readout = RO_HEADER then
    h_valid  := true;
    h_line   := next_line;
    h_record := records[next_line % SLOTS];
    records[next_line % SLOTS].looks   := 0;
    records[next_line % SLOTS].missing := 0;
    readout  := RO_LINE;
    read_col := 0;
    ret_col  := 0;
    zero_col := 0;
  elsif old_readout = RO_CONFIRM & old_zero_due = 0 then
    advance := true;
    readout := RO_IDLE;
    undefine read_col;
    undefine ret_col;
    undefine zero_col;
  elsif old_readout = RO_IDLE & readout = RO_IDLE & !old_advance & started & (drained | VARIANT = 4)
        & next_line < close_line & !h_valid & !old_clearing & !old_settling then
    readout := RO_HEADER;
  end;

  -- ---------------------------------------------------------------- end of the clear
  if old_settling & old_clear_due = 0 then
    settling := false;
  end;

  -- ---------------------------------------------------------------- deferred line advance
  if old_advance then
    undefine owner[next_line % SLOTS];
    next_line := next_line + 1;
    advance := false;
  end;

  -- ---------------------------------------------------------------- line out
  if h_valid & fifo_count > 0 & line_ready then
    if h_line != out_next then
      error "line out of order";
    end;
    if fifo[0] != expected[h_line][out_column] & !tainted[h_line] then
      error "line does not hold exactly the sum of its updates";
    end;
    if h_record.looks != expect_looks[h_line] | h_record.missing != expect_miss[h_line] then
      error "line header counts differ from the reference";
    end;
    for i : 0..FIFO_DEPTH-2 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      else
        undefine fifo[i];
      end;
    end;
    undefine fifo[FIFO_DEPTH-1];
    fifo_count := fifo_count - 1;
    reserved   := reserved - 1;
    if out_column = COLUMNS - 1 then
      out_column := 0;
      out_next   := out_next + 1;
      h_valid    := false;
      undefine h_line;
      undefine h_record;
    else
      out_column := out_column + 1;
    end;
  end;

  -- ---------------------------------------------------------------- focuser presents an update
  if !u_valid & !src_event & src_burst < BURSTS & src_sent < UPDATES then
    u_valid  := true;
    u_line   := window_low(src_burst) + pick_line;
    u_column := pick_column;
  end;
end;
end;

-- Chain reset: the mosaic and the focuser restart, the controller and the
-- SRAM keep running, and the port register loses its request.
rule "chain reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].stale := true;
    end;
  end;
  for i : 0..PIPE_DEPTH-1 do
    if i < pipe_count then
      pipe[i].stale := true;
    end;
  end;
  clear_design();
  for s : slot_t do
    records[s].looks   := 0;
    records[s].missing := 0;
  end;
  clearing   := true;
  clear_word := 0;
  source_start(0, false);
end;

-- SRAM reset alone (ring flush): the controller loses its queue and every
-- response, the mosaic repairs its accesses, and the focuser restarts, so a
-- burst whose event has not been taken becomes missing. Its updates that
-- were already sent may or may not be in the words of its window.
rule "ring flush"
  flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  undefine queue;
  queue_count := 0;
  queue_age   := 0;
  undefine pipe;
  pipe_count := 0;
  pipe_age   := 0;

  -- table, write-back and request register
  for e : entry_t do
    entries[e].open := false;
    undefine entries[e].slot;
    undefine entries[e].column;
    entries[e].delta := 0;
    undefine read_data[e];
  end;
  allocate_ptr := 0;
  issue_ptr    := 0;
  return_ptr   := 0;
  head_ptr     := 0;
  w_valid := false;
  undefine w_slot;
  undefine w_column;
  undefine w_data;
  r_valid := false;
  undefine r;

  -- lost reads are forgotten
  outstanding := 0;
  table_due   := 0;
  zero_due    := 0;
  clear_due   := 0;
  drained     := true;

  -- the line in readout is read again where its reads were lost and
  -- zeroed again from its first column
  if readout = RO_LINE | readout = RO_CONFIRM then
    reserved := reserved - (read_col - ret_col);
    read_col := ret_col;
    zero_col := 0;
    readout  := RO_LINE;
  end;

  -- a clear starts again
  if clearing | settling then
    clearing   := true;
    settling   := false;
    clear_word := 0;
  end;

  -- the focuser restarts
  if src_burst < BURSTS & !(src_event & event_state != EV_IDLE) then
    if src_sent > 0 & !src_missing then
      for l : line_t do
        if l >= window_low(src_burst) & l <= window_high(src_burst) then
          tainted[l] := true;
        end;
      end;
    end;
    src_missing := true;
    src_event   := true;
    u_valid     := false;
    undefine u_line;
    undefine u_column;
  end;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

ruleset first_missing : boolean do
startstate "after configuration"
begin
  clear_design();
  for s : slot_t do
    records[s].looks   := 0;
    records[s].missing := 0;
    for x : column_t do
      sram[s][x] := 0;
    end;
  end;
  clearing := false;
  undefine clear_word;
  undefine queue;
  queue_count := 0;
  queue_age   := 0;
  undefine pipe;
  pipe_count := 0;
  pipe_age   := 0;
  resets_left := RESETS;
  flushes_left := FLUSHES;
  source_start(0, first_missing);
end;
end;

invariant "table bounds"
  in_flight() <= ENTRIES;

invariant "accumulator empty when every line has left"
  (src_burst = BURSTS & !clearing & readout = RO_IDLE & !h_valid & next_line = close_line
   & in_flight() = 0 & !w_valid & !r_valid & queue_count = 0)
  -> forall s : slot_t do forall x : column_t do sram[s][x] = 0 endforall endforall;

liveness "every line leaves"
  src_burst = BURSTS & !clearing & readout = RO_IDLE & !h_valid
  & (!ref_started | out_next = LINES) & queue_count = 0 & pipe_count = 0;
