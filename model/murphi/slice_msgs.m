-- ------------------------------------------------------------------------------
-- slice_msgs.m : message model of the slice read and write protocol
-- ------------------------------------------------------------------------------

-- Every send and every receive is one rule. A receive that meets a state that
-- does not expect the message stops the run with an error. The release rule
-- stands for the six-cycle window of the ordering check, which the cycle model
-- checks on its own: an entry is released only once every coherent write that
-- the slice must report by then has been reported and compared.

const
  LINES        : 2;
  ENTRIES      : 3;
  JOBS         : 3;
  PER_DESC     : 3;
  READ_CREDITS : 2;
  WRITE_CREDITS: 1;
  EPOCHS       : 3;
  REPLAY_LIMIT : 1;
  WRITES       : 2;
  REPORTS      : 2;
  RESET_CLEARS : 1;
  LOST_STALE   : 0;
  CREDIT_EARLY : 0;

type
  line_t   : scalarset(LINES);
  entry_t  : 0..ENTRIES-1;
  job_t    : 0..JOBS-1;
  jobs_t   : 0..JOBS;
  desc_t   : 0..JOBS/PER_DESC-1;
  descs_t  : 0..JOBS/PER_DESC;
  epoch_t  : 0..EPOCHS-1;
  rcred_t  : 0..READ_CREDITS;
  wcred_t  : 0..WRITE_CREDITS;
  qslot_t  : 0..JOBS-1;
  qcount_t : 0..JOBS;

  entry_state_t : enum { FREE, WAIT, DATA, REREAD, ABORT };
  job_state_t   : enum { QUEUED, READING, RELEASED, WRITING, DONE, DROPPED };
  slot_state_t  : enum { EMPTY, COMMAND, STAGED, BUSY };

  entry_r : record
    state   : entry_state_t;
    job     : job_t;
    epoch   : epoch_t;
    replays : 0..REPLAY_LIMIT;
    stale   : boolean;
  end;

  job_r : record
    state : job_state_t;
    line  : line_t;
  end;

  -- one message type serves every queue; fields a queue does not use stay undefined
  message_r : record
    entry   : entry_t;
    epoch   : epoch_t;
    stale   : boolean;
    after_w : boolean;
    line    : line_t;
    due     : boolean;
    job     : job_t;
    discard : boolean;
  end;

  queue_t : array [qslot_t] of message_r;

var
  -- reset state of the engine and of the slice's engine-facing ends
  in_reset : boolean;

  -- engine: jobs, in-flight table, request FIFO, credits
  job         : array [job_t] of job_r;
  next_read   : jobs_t;
  next_rel    : jobs_t;
  next_write  : jobs_t;
  failed      : array [desc_t] of boolean;
  fail_from   : array [desc_t] of job_t;
  issued      : jobs_t;
  issued_end  : array [desc_t] of jobs_t;
  records     : descs_t;
  table       : array [entry_t] of entry_r;
  fifo        : queue_t;
  fifo_count  : qcount_t;
  read_credit : rcred_t;
  write_credit: wcred_t;
  grant_due   : wcred_t;
  unordered   : jobs_t;

  -- slice read side
  reads       : queue_t;
  read_count  : qcount_t;
  responses   : queue_t;
  resp_count  : qcount_t;
  rcred_fly   : rcred_t;
  rcred_free  : rcred_t;

  -- slice write side
  wbuf        : queue_t;
  wbuf_count  : qcount_t;
  wcred_fly   : wcred_t;
  wcred_free  : wcred_t;
  ordered     : array [job_t] of boolean;

  -- coherent writer and the report channel
  write_pend  : boolean;
  write_line  : line_t;
  write_due   : boolean;
  write_lost  : boolean;
  writes_left : 0..WRITES;
  report      : queue_t;
  report_count: qcount_t;

  -- lane: staging slots per job and the answer channel
  slot        : array [job_t] of slot_state_t;
  answer      : queue_t;
  answer_count: qcount_t;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

procedure clear_entry(i : entry_t);
begin
  table[i].state := FREE;
  undefine table[i].job;
  undefine table[i].epoch;
  undefine table[i].replays;
  undefine table[i].stale;
end;

procedure pop(var queue : queue_t; var count : qcount_t);
begin
  for k : qslot_t do
    if k + 1 < count then
      queue[k] := queue[k + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
end;

function entry_of(j : job_t) : entry_t;
var
  found : entry_t;
begin
  for i : entry_t do
    if table[i].state != FREE & table[i].job = j then
      found := i;
    end;
  end;
  return found;
end;

function has_entry(j : job_t) : boolean;
begin
  return exists i : entry_t do table[i].state != FREE & table[i].job = j end;
end;

function outstanding(i : entry_t) : boolean;
begin
  return exists k : qslot_t do k < fifo_count & fifo[k].entry = i end;
end;

function desc_of(j : job_t) : desc_t;
begin
  return j / PER_DESC;
end;

function free_entry() : boolean;
begin
  return exists i : entry_t do table[i].state = FREE end;
end;

function any_free() : entry_t;
var
  found : entry_t;
begin
  for i : entry_t do
    if table[i].state = FREE then
      found := i;
    end;
  end;
  return found;
end;

-- a write whose report the slice owes before the window closes
function report_owed() : boolean;
begin
  return (write_pend & write_due)
       | exists k : qslot_t do k < report_count & report[k].due end;
end;

-- a read may miss only a write ordered before it and not yet reported
function may_omit(l : line_t) : boolean;
begin
  return write_pend & write_line = l & (!write_lost | LOST_STALE = 1);
end;

procedure clear_batch();
begin
  for d : desc_t do
    failed[d] := false;
    undefine fail_from[d];
    undefine issued_end[d];
  end;
  next_read := 0;
  next_rel := 0;
  next_write := 0;
  records := 0;
  issued := 0;
end;

procedure pass_write();
begin
  next_write := next_write + 1;
  if next_write % PER_DESC = 0 then
    issued_end[desc_of(next_write - 1)] := issued;
  end;
end;

procedure engine_reset();
begin
  for j : job_t do
    job[j].state := QUEUED;
    undefine job[j].line;
    slot[j] := EMPTY;
  end;
  for i : entry_t do
    clear_entry(i);
  end;
  clear_batch();
  undefine fifo;
  fifo_count := 0;
  read_credit := 0;
  write_credit := 0;
  grant_due := WRITE_CREDITS;
  unordered := 0;
  undefine answer;
  answer_count := 0;
end;

procedure clear_slice_ends();
begin
  undefine reads;
  read_count := 0;
  undefine responses;
  resp_count := 0;
  rcred_fly := 0;
  rcred_free := READ_CREDITS;
  undefine report;
  report_count := 0;
end;

-- ------------------------------------------------------------------------------
-- Engine: read issue, replay and response
-- ------------------------------------------------------------------------------

ruleset l : line_t; stale : boolean do
rule "engine issues a read"
  !in_reset & next_read < JOBS & read_credit > 0 & free_entry()
  & !(failed[desc_of(next_read)] & next_read >= fail_from[desc_of(next_read)])
  & (stale -> may_omit(l))
==>
var
  i : entry_t;
begin
  i := any_free();
  job[next_read].state := READING;
  job[next_read].line := l;
  table[i].state := WAIT;
  table[i].job := next_read;
  table[i].epoch := 0;
  table[i].replays := 0;
  assert slot[next_read] = EMPTY "line command for a slot in use";
  slot[next_read] := COMMAND;
  assert fifo_count < READ_CREDITS "request FIFO overflow";
  fifo[fifo_count].entry := i;
  fifo[fifo_count].epoch := 0;
  fifo_count := fifo_count + 1;
  read_credit := read_credit - 1;

  -- the slice orders the request as it takes it
  assert read_count < READ_CREDITS "read request without a slice buffer";
  reads[read_count].stale := stale;
  reads[read_count].after_w := write_pend;
  read_count := read_count + 1;
  next_read := next_read + 1;
end;
end;

-- a failed descriptor reads none of its remaining lines
rule "engine skips a line of a failed descriptor"
  !in_reset & next_read < JOBS
  & failed[desc_of(next_read)] & next_read >= fail_from[desc_of(next_read)]
==>
begin
  job[next_read].state := DROPPED;
  next_read := next_read + 1;
end;

ruleset i : entry_t; stale : boolean do
rule "engine re-reads a hit line"
  !in_reset & table[i].state = REREAD & read_credit > 0
  & (stale -> may_omit(job[table[i].job].line))
==>
begin
  table[i].state := WAIT;
  assert fifo_count < READ_CREDITS "request FIFO overflow";
  fifo[fifo_count].entry := i;
  fifo[fifo_count].epoch := table[i].epoch;
  fifo_count := fifo_count + 1;
  read_credit := read_credit - 1;
  assert read_count < READ_CREDITS "re-read without a slice buffer";
  reads[read_count].stale := stale;
  reads[read_count].after_w := write_pend;
  read_count := read_count + 1;
end;
end;

rule "engine takes a response"
  resp_count > 0
==>
var
  i : entry_t;
  j : job_t;
begin
  assert !in_reset "response delivered during reset";
  assert fifo_count > 0 "response with no outstanding read";
  i := fifo[0].entry;
  assert table[i].state != FREE "response for a free entry";
  j := table[i].job;
  assert !(table[i].state = DATA & table[i].epoch = fifo[0].epoch) "second response for one epoch";
  if table[i].state = WAIT & table[i].epoch = fifo[0].epoch then
    assert slot[j] = COMMAND | slot[j] = STAGED "beat for a slot that is not staging";
    slot[j] := STAGED;
    table[i].state := DATA;
    table[i].stale := responses[0].stale;
  end;
  pop(fifo, fifo_count);
  pop(responses, resp_count);
  if CREDIT_EARLY = 0 then
    rcred_fly := rcred_fly + 1;
  end;
end;

rule "engine compares a report"
  report_count > 0
==>
begin
  assert !in_reset "report delivered during reset";
  for i : entry_t do
    if table[i].state = WAIT | table[i].state = DATA then
      if job[table[i].job].line = report[0].line then
        undefine table[i].stale;
        if table[i].replays = REPLAY_LIMIT then
          table[i].state := ABORT;
          if !failed[desc_of(table[i].job)] | table[i].job < fail_from[desc_of(table[i].job)] then
            fail_from[desc_of(table[i].job)] := table[i].job;
          end;
          failed[desc_of(table[i].job)] := true;
        else
          table[i].replays := table[i].replays + 1;
          table[i].epoch := (table[i].epoch + 1) % EPOCHS;
          table[i].state := REREAD;
        end;
      end;
    end;
  end;
  pop(report, report_count);
end;

rule "engine takes a read credit"
  rcred_fly > 0
==>
begin
  assert !in_reset "read credit during reset";
  assert read_credit < READ_CREDITS "read credit beyond the slice's buffers";
  read_credit := read_credit + 1;
  rcred_fly := rcred_fly - 1;
end;

rule "engine takes a write credit"
  wcred_fly > 0
==>
begin
  assert !in_reset "write credit during reset";
  assert write_credit < WRITE_CREDITS "write credit beyond the slice's buffers";
  write_credit := write_credit + 1;
  wcred_fly := wcred_fly - 1;
  if grant_due > 0 then
    grant_due := grant_due - 1;
  else
    assert unordered > 0 "write credit with no write outstanding";
    unordered := unordered - 1;
  end;
end;

-- ------------------------------------------------------------------------------
-- Engine: release, lane answers, writes and records
-- ------------------------------------------------------------------------------

rule "engine releases the next line"
  !in_reset & next_rel < JOBS & !report_owed()
  & (job[next_rel].state = DROPPED
     | (has_entry(next_rel) & table[entry_of(next_rel)].state = DATA)
     | (has_entry(next_rel) & table[entry_of(next_rel)].state = ABORT
        & !outstanding(entry_of(next_rel))))
==>
var
  i       : entry_t;
  discard : boolean;
begin
  if job[next_rel].state = DROPPED then
    next_rel := next_rel + 1;
  else
    i := entry_of(next_rel);
    discard := table[i].state = ABORT
             | (failed[desc_of(next_rel)] & next_rel >= fail_from[desc_of(next_rel)]);
    if !discard then
      assert !table[i].stale "released line misses a coherent write ordered before its read";
    end;
    assert slot[next_rel] = STAGED | (discard & slot[next_rel] = COMMAND) "release of a slot that is not staged";
    slot[next_rel] := BUSY;
    answer[answer_count].job := next_rel;
    answer[answer_count].discard := discard;
    answer_count := answer_count + 1;
    job[next_rel].state := RELEASED;
    clear_entry(i);
    next_rel := next_rel + 1;
  end;
end;

rule "engine takes a lane result"
  answer_count > 0 & !in_reset
==>
var
  j : job_t;
begin
  j := answer[0].job;
  assert job[j].state = RELEASED "lane result for a line not released";
  assert slot[j] = BUSY "lane result for an idle slot";
  slot[j] := EMPTY;
  if answer[0].discard then
    job[j].state := DROPPED;
  else
    job[j].state := WRITING;
  end;
  pop(answer, answer_count);
end;

rule "engine issues a write"
  !in_reset & next_write < JOBS & write_credit > 0 & job[next_write].state = WRITING
==>
begin
  assert wbuf_count < WRITE_CREDITS "write without a slice buffer";
  wbuf[wbuf_count].job := next_write;
  wbuf_count := wbuf_count + 1;
  write_credit := write_credit - 1;
  unordered := unordered + 1;
  issued := issued + 1;
  job[next_write].state := DONE;
  pass_write();
end;

rule "engine passes a dropped line"
  !in_reset & next_write < JOBS & job[next_write].state = DROPPED
==>
begin
  pass_write();
end;

rule "engine posts a record"
  !in_reset & records < JOBS / PER_DESC
  & next_write >= (records + 1) * PER_DESC
  & next_rel >= (records + 1) * PER_DESC
  & issued - unordered >= issued_end[records]
==>
begin
  for j : job_t do
    if desc_of(j) = records & job[j].state = DONE then
      assert ordered[j] "record posted before its write was ordered";
    end;
  end;
  records := records + 1;
end;

rule "engine starts the next batch"
  !in_reset & records = JOBS / PER_DESC & answer_count = 0
==>
begin
  for j : job_t do
    job[j].state := QUEUED;
    undefine job[j].line;
    assert slot[j] = EMPTY "slot left busy at the end of a batch";
  end;
  clear_batch();
end;

-- ------------------------------------------------------------------------------
-- Slice
-- ------------------------------------------------------------------------------

rule "slice returns a read"
  read_count > 0 & !in_reset
==>
begin
  responses[resp_count].stale := reads[0].stale;
  resp_count := resp_count + 1;
  if reads[0].after_w & write_pend then
    write_due := true;
  end;
  for k : qslot_t do
    if k < report_count then
      report[k].due := true;
    end;
  end;
  pop(reads, read_count);
  if CREDIT_EARLY = 1 then
    rcred_fly := rcred_fly + 1;
  end;
end;

rule "slice grants a read credit"
  rcred_free > 0 & !in_reset
==>
begin
  rcred_free := rcred_free - 1;
  rcred_fly := rcred_fly + 1;
end;

rule "slice orders a write"
  wbuf_count > 0
==>
begin
  ordered[wbuf[0].job] := true;
  pop(wbuf, wbuf_count);
  if in_reset then
    wcred_free := wcred_free + 1;
  else
    wcred_fly := wcred_fly + 1;
  end;
end;

rule "slice grants a write credit"
  wcred_free > 0 & !in_reset
==>
begin
  wcred_free := wcred_free - 1;
  wcred_fly := wcred_fly + 1;
end;

ruleset l : line_t do
rule "core writes a line coherently"
  !write_pend & writes_left > 0
==>
begin
  write_pend := true;
  write_line := l;
  write_due := false;
  write_lost := false;
  writes_left := writes_left - 1;
end;
end;

rule "slice reports the coherent write"
  write_pend & !write_lost & report_count < REPORTS & !in_reset
==>
begin
  report[report_count].line := write_line;
  report[report_count].due := write_due;
  report_count := report_count + 1;
  write_pend := false;
  undefine write_line;
  write_due := false;
  for k : qslot_t do
    if k < read_count then
      reads[k].after_w := false;
    end;
  end;
end;

rule "coherent write completes unreported"
  write_pend & write_lost
==>
begin
  write_pend := false;
  undefine write_line;
  write_due := false;
  write_lost := false;
end;

rule "next coherent batch"
  writes_left = 0 & !write_pend & report_count = 0 & next_read = 0 & records = 0
==>
begin
  writes_left := WRITES;
end;

-- ------------------------------------------------------------------------------
-- Reset of the engine with the slice's engine-facing ends
-- ------------------------------------------------------------------------------

ruleset keep : boolean do
rule "reset asserted"
  !in_reset & (keep -> write_pend)
==>
begin
  in_reset := true;
  engine_reset();

  if RESET_CLEARS = 1 then
    -- outstanding reads, responses, credits and reports on the way are dropped
    clear_slice_ends();
    wcred_free := WRITE_CREDITS - wbuf_count;
    wcred_fly := 0;
  end;

  -- a write whose report is dropped must be seen by every later read
  if write_pend & !keep then
    write_lost := true;
    write_due := false;
  end;
end;
end;

rule "reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- ------------------------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  in_reset := false;
  engine_reset();
  clear_slice_ends();
  undefine wbuf;
  wbuf_count := 0;
  wcred_fly := 0;
  wcred_free := WRITE_CREDITS;
  for j : job_t do
    ordered[j] := false;
  end;
  write_pend := false;
  undefine write_line;
  write_due := false;
  write_lost := false;
  writes_left := WRITES;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

invariant "read credits are conserved"
  in_reset | (read_credit + read_count + rcred_fly + rcred_free
              + (CREDIT_EARLY = 0 ? resp_count : 0) = READ_CREDITS);

invariant "every outstanding read is in the slice"
  in_reset | (read_count + resp_count = fifo_count);

invariant "write credits are conserved"
  write_credit + wbuf_count + wcred_fly + wcred_free = WRITE_CREDITS;

invariant "an outstanding read owns a live entry"
  forall k : qslot_t do
    k < fifo_count -> table[fifo[k].entry].state != FREE
  end;

invariant "one entry per line in flight"
  forall i : entry_t do
    forall m : entry_t do
      (i != m & table[i].state != FREE & table[m].state != FREE) -> table[i].job != table[m].job
    end
  end;

liveness "every batch completes"
  records = JOBS / PER_DESC;
