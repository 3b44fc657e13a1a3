-- ------------------------------------------------------------------------------
-- order_pipe.m : cycle model of the ordering-check pipeline
-- ------------------------------------------------------------------------------

-- One rule firing is one clock cycle. Engine registers are read at the start
-- of the cycle and written at its end; the slice and the coherent writer choose
-- their port values through the ruleset parameters.

const
  LINES        : 2;
  ENTRIES      : 3;
  CREDITS      : 3;
  LAT_MIN      : 2;
  LAT_MAX      : 4;
  REPORT_MAX   : 4;
  RELEASE_AGE  : 6;
  EPOCHS       : 3;
  REPLAY_LIMIT : 1;
  READS        : 4;
  WRITES       : 2;
  HIT_BYPASS   : 1;
  ENTRY_LATE   : 0;

type
  line_t   : 0..LINES-1;
  entry_t  : 0..ENTRIES-1;
  count_t  : 0..ENTRIES;
  epoch_t  : 0..EPOCHS-1;
  credit_t : 0..CREDITS;
  fifo_t   : 0..CREDITS-1;
  state_t  : enum { FREE, WAIT, DATA, REREAD, ABORT };

  entry_r : record
    state   : state_t;
    line    : line_t;
    epoch   : epoch_t;
    age     : 0..RELEASE_AGE;
    stale   : boolean;
    replays : 0..REPLAY_LIMIT;
    hidden  : 0..ENTRY_LATE;
  end;

  hits_t : array [entry_t] of boolean;

  -- request FIFO and slice queue share one message type
  message_r : record
    entry   : entry_t;
    epoch   : epoch_t;
    line    : line_t;
    age     : 0..LAT_MAX;
    stale   : boolean;
    after_w : boolean;
  end;

  queue_t : array [fifo_t] of message_r;

var
  -- engine tables
  table      : array [entry_t] of entry_r;
  head       : entry_t;
  tail       : entry_t;
  used       : count_t;
  fifo       : queue_t;
  fifo_count : credit_t;
  credits    : credit_t;
  reads_left : 0..READS;

  -- engine port and pipeline registers
  req_valid  : boolean;
  req_line   : line_t;
  rsp_valid  : boolean;
  rsp_stale  : boolean;
  credit_in  : boolean;
  cwr_valid  : boolean;
  cwr_line   : line_t;
  hit        : hits_t;

  -- slice read queue
  queue       : queue_t;
  queue_count : credit_t;

  -- coherent writer and its report
  write_pend  : boolean;
  write_line  : line_t;
  write_bound : boolean;
  write_left  : 0..REPORT_MAX;
  writes_left : 0..WRITES;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

procedure clear_entry(i : entry_t);
begin
  table[i].state := FREE;
  undefine table[i].line;
  undefine table[i].epoch;
  undefine table[i].age;
  undefine table[i].stale;
  undefine table[i].replays;
  undefine table[i].hidden;
end;

procedure push_tag(i : entry_t);
begin
  assert fifo_count < CREDITS "request FIFO overflow";
  fifo[fifo_count].entry := i;
  fifo[fifo_count].epoch := table[i].epoch;
  fifo_count := fifo_count + 1;
end;

procedure pop(var items : queue_t; var count : credit_t);
begin
  for k : fifo_t do
    if k + 1 < count then
      items[k] := items[k + 1];
    end;
  end;
  count := count - 1;
  undefine items[count];
end;

function outstanding(i : entry_t) : boolean;
begin
  return exists k : fifo_t do k < fifo_count & fifo[k].entry = i end;
end;

function current_reads(i : entry_t) : 0..CREDITS;
var
  n : 0..CREDITS;
begin
  n := 0;
  for k : fifo_t do
    if k < fifo_count & fifo[k].entry = i & fifo[k].epoch = table[i].epoch then
      n := n + 1;
    end;
  end;
  return n;
end;

function idle() : boolean;
begin
  return reads_left = 0 & used = 0 & fifo_count = 0 & queue_count = 0
       & !req_valid & !rsp_valid & !credit_in & !cwr_valid & !write_pend
       & forall i : entry_t do !hit[i] end;
end;

-- ------------------------------------------------------------------------------
-- Engine steps within one cycle
-- ------------------------------------------------------------------------------

procedure take_response();
var
  i : entry_t;
begin
  assert fifo_count > 0 "response with no outstanding read";
  i := fifo[0].entry;
  assert table[i].state != FREE "response for a free entry";
  assert !(table[i].state = DATA & table[i].epoch = fifo[0].epoch) "second response for one epoch";
  if table[i].state = WAIT & table[i].epoch = fifo[0].epoch then
    table[i].state := DATA;
    table[i].age := 1;
    table[i].stale := rsp_stale;
  end;
  pop(fifo, fifo_count);
end;

procedure apply_hits(now : hits_t);
begin
  for i : entry_t do
    if now[i] then
      switch table[i].state
      case WAIT, DATA:
        if table[i].replays = REPLAY_LIMIT then
          table[i].state := ABORT;
        else
          table[i].replays := table[i].replays + 1;
          table[i].epoch := (table[i].epoch + 1) % EPOCHS;
          table[i].state := REREAD;
        end;
        undefine table[i].age;
        undefine table[i].stale;
      else
        -- free (released in the compare cycle), re-read not yet issued, or aborted
      end;
    end;
  end;
end;

procedure release_head();
begin
  if used > 0 then
    if table[head].state = DATA & table[head].age >= RELEASE_AGE then
      assert !table[head].stale "released line misses a coherent write ordered before its read";
      clear_entry(head);
      head := (head + 1) % ENTRIES;
      used := used - 1;
    elsif table[head].state = ABORT & !outstanding(head) then
      clear_entry(head);
      head := (head + 1) % ENTRIES;
      used := used - 1;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------------------

ruleset new_write : 0..LINES; report : boolean; respond : boolean;
        stale : boolean; next_line : line_t do
rule "cycle"
  -- writer: at most one write awaiting its report
  (new_write < LINES -> (!write_pend & writes_left > 0))

  -- report: only of an ordered write, and by its deadline
  & (report -> (write_pend | new_write < LINES))
  & ((write_pend & write_bound & write_left = 0) -> report)

  -- response: in order, between LAT_MIN and LAT_MAX cycles after the request
  & (respond -> (queue_count > 0 & queue[0].age >= LAT_MIN))
  & ((queue_count > 0 & queue[0].age = LAT_MAX) -> respond)

  -- stale data only for a write ordered before the read and not reported earlier
  & (stale -> (req_valid & ((write_pend & write_line = req_line) | new_write = req_line)))

  -- line choice matters only when a new read can be issued
  & (next_line != 0 -> (reads_left > 0 & used < ENTRIES))
==>
var
  hit_next   : hits_t;
  hit_now    : hits_t;
  issue      : boolean;
  replay     : boolean;
  pick       : entry_t;
  resp_next  : boolean;
  stale_next : boolean;
  cwr_next   : boolean;
  line_next  : line_t;
begin
  -- compare the registered report against the table
  for i : entry_t do
    hit_next[i] := cwr_valid & table[i].state != FREE & table[i].line = cwr_line
                 & table[i].hidden = 0;
    hit_now[i] := hit[i];
    if table[i].state != FREE & table[i].hidden > 0 then
      table[i].hidden := table[i].hidden - 1;
    end;
  end;

  -- registered response
  if rsp_valid then
    take_response();
  end;

  -- registered hit, then release of the head entry
  if HIT_BYPASS = 1 then
    apply_hits(hit_now);
    release_head();
  else
    release_head();
    apply_hits(hit_now);
  end;

  -- issue: a re-read first, else a new line
  issue := false;
  replay := false;
  if credits > 0 then
    for k : 0..ENTRIES-1 do
      if !replay & k < used & table[(head + k) % ENTRIES].state = REREAD then
        replay := true;
        pick := (head + k) % ENTRIES;
      end;
    end;
    if replay then
      table[pick].state := WAIT;
      issue := true;
    elsif reads_left > 0 & used < ENTRIES then
      pick := tail;
      table[pick].state := WAIT;
      table[pick].line := next_line;
      table[pick].epoch := 0;
      table[pick].replays := 0;
      table[pick].hidden := ENTRY_LATE;
      tail := (tail + 1) % ENTRIES;
      used := used + 1;
      reads_left := reads_left - 1;
      issue := true;
    end;
  end;

  -- slice: order a new coherent write
  if new_write < LINES then
    write_pend := true;
    write_line := new_write;
    write_bound := false;
    undefine write_left;
    writes_left := writes_left - 1;
  end;

  -- slice: order the request on the port
  if req_valid then
    assert queue_count < CREDITS "read without a credit";
    queue[queue_count].line := req_line;
    queue[queue_count].age := 0;
    queue[queue_count].stale := stale;
    queue[queue_count].after_w := write_pend;
    queue_count := queue_count + 1;
  end;

  -- slice: response and credit
  resp_next := false;
  stale_next := false;
  if respond then
    resp_next := true;
    stale_next := queue[0].stale;
    if queue[0].after_w & write_pend then
      if !write_bound | write_left > REPORT_MAX then
        write_left := REPORT_MAX;
      end;
      write_bound := true;
    end;
    pop(queue, queue_count);
  end;

  -- slice: coherent-write report
  cwr_next := false;
  if report then
    cwr_next := true;
    line_next := write_line;
    write_pend := false;
    undefine write_line;
    write_bound := false;
    undefine write_left;
    for k : fifo_t do
      if k < queue_count then
        queue[k].after_w := false;
      end;
    end;
  end;

  -- end of cycle: deadlines and ages
  if write_pend & write_bound then
    write_left := write_left - 1;
  end;
  for k : fifo_t do
    if k < queue_count & queue[k].age < LAT_MAX then
      queue[k].age := queue[k].age + 1;
    end;
  end;
  for i : entry_t do
    if table[i].state = DATA & table[i].age < RELEASE_AGE then
      table[i].age := table[i].age + 1;
    end;
  end;

  -- end of cycle: credit counter and request FIFO
  if credit_in then
    credits := credits + 1;
  end;
  if issue then
    credits := credits - 1;
    push_tag(pick);
  end;

  -- end of cycle: registers
  req_valid := issue;
  if issue then
    req_line := table[pick].line;
  else
    undefine req_line;
  end;
  rsp_valid := resp_next;
  rsp_stale := stale_next;
  credit_in := resp_next;
  cwr_valid := cwr_next;
  if cwr_next then
    cwr_line := line_next;
  else
    undefine cwr_line;
  end;
  hit := hit_next;

  -- next batch once everything has drained
  if idle() then
    reads_left := READS;
    writes_left := WRITES;
  end;
end;
end;

-- ------------------------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  for i : entry_t do
    clear_entry(i);
    hit[i] := false;
  end;
  head := 0;
  tail := 0;
  used := 0;
  undefine fifo;
  fifo_count := 0;
  credits := CREDITS;
  reads_left := READS;
  req_valid := false;
  undefine req_line;
  rsp_valid := false;
  rsp_stale := false;
  credit_in := false;
  cwr_valid := false;
  undefine cwr_line;
  undefine queue;
  queue_count := 0;
  write_pend := false;
  undefine write_line;
  write_bound := false;
  undefine write_left;
  writes_left := WRITES;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "credits are conserved"
  credits + fifo_count = CREDITS;

invariant "every outstanding read is in the slice or on the port"
  queue_count + (req_valid ? 1 : 0) + (rsp_valid ? 1 : 0) = fifo_count;

invariant "an outstanding read owns a live entry"
  forall k : fifo_t do
    k < fifo_count -> table[fifo[k].entry].state != FREE
  end;

invariant "exactly one current read for a waiting entry"
  forall i : entry_t do
    (table[i].state = WAIT | table[i].state = DATA) ->
      ((table[i].state = WAIT ? 1 : 0) = current_reads(i))
  end;

invariant "entries are live in allocation order"
  forall k : 0..ENTRIES-1 do
    (k < used) = (table[(head + k) % ENTRIES].state != FREE)
  end;

liveness "the batch always drains"
  reads_left = READS & used = 0;
