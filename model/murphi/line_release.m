-- ------------------------------------------------------------------------------
-- line_release.m : cycle model of the line release and failure marks
-- ------------------------------------------------------------------------------

-- One rule firing is one clock cycle. Registers are read at the start of the
-- cycle and written at its end. A batch is two two-source descriptors with the
-- reference stream rotated, at REPLAY_LIMIT 0. The in-flight entries are kept
-- as a queue in allocation order. Data arrives in that order, and an entry
-- with data may be released in any later cycle, which stands for the release
-- age and every hit that only delays it.

const
  LANES         : 2;
  SLOTS         : 2;
  ENTRIES       : 3;
  FIRST_LINES   : 3;
  SECOND_LINES  : 1;
  TABLE         : 4;
  MARKER_CLEARS : 0;
  DISCARD_REST  : 1;

  -- 1 replaces the marks by a table of TABLE failed entries, one per entry,
  -- that holds every in-flight release while it is full
  FAIL_TABLE    : 0;

  QUEUE         : LANES * SLOTS + 2;

type
  lane_t   : 0..LANES-1;
  slot_t   : 0..SLOTS-1;
  desc_t   : 0..1;
  step_t   : 0..FIRST_LINES + SECOND_LINES;
  entry_t  : 0..ENTRIES-1;
  count_t  : 0..ENTRIES;
  queue_t  : 0..QUEUE-1;
  table_t  : 0..TABLE-1;
  mode_t   : enum { RUN, REF, EXTRA, CLOSE, MARK, DONE };
  status_t : enum { OK, XLAT_FAULT, REPLAY_LIMIT };

  read_r : record
    close  : 0..1;
    lane   : lane_t;
    slot   : slot_t;
  end;

  entry_r : record
    close  : 0..1;
    lane   : lane_t;
    slot   : slot_t;
    failed : boolean;
  end;

  line_r : record
    marker : boolean;
    lane   : lane_t;
    slot   : slot_t;
    desc   : desc_t;
    last   : boolean;
    status : status_t;
    failed : boolean;
  end;

  fail_r : record
    valid : boolean;
    lane  : lane_t;
    slot  : slot_t;
  end;

var
  -- sequencer
  mode        : mode_t;
  desc        : desc_t;
  step        : step_t;
  stop        : boolean;
  status      : status_t;
  lane        : lane_t;
  alloc       : array [lane_t] of slot_t;
  slots_used  : array [lane_t] of 0..SLOTS;
  cur_slot    : slot_t;
  prev_lane   : lane_t;
  prev_slot   : slot_t;

  -- held reference read
  held_valid  : boolean;
  held_guard  : boolean;
  held_passed : boolean;
  held        : read_r;

  -- in-flight entries, oldest first
  inflight    : array [entry_t] of entry_r;
  used        : count_t;
  arrived     : count_t;

  -- issued lines, oldest first
  lines       : array [queue_t] of line_r;
  line_count  : 0..QUEUE;
  closable    : 0..LANES * SLOTS;
  rslot       : array [lane_t] of slot_t;
  desc_failed : boolean;

  -- failure bookkeeping
  marks       : array [lane_t] of array [slot_t] of boolean;
  table       : array [table_t] of fail_r;

  -- descriptors that had a failed entry
  desc_hit    : array [desc_t] of boolean;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

function lines_of(d : desc_t) : step_t;
begin
  return d = 0 ? FIRST_LINES : SECOND_LINES;
end;

function table_full() : boolean;
begin
  return forall f : table_t do table[f].valid end;
end;

function table_match(l : lane_t; s : slot_t) : boolean;
begin
  return exists f : table_t do table[f].valid & table[f].lane = l & table[f].slot = s end;
end;

procedure push_line(marker : boolean; last : boolean);
begin
  lines[line_count].marker := marker;
  lines[line_count].desc := desc;
  lines[line_count].last := last;
  lines[line_count].failed := false;
  if marker then
    lines[line_count].lane := 0;
    lines[line_count].status := status;
  else
    lines[line_count].lane := lane;
    lines[line_count].slot := alloc[lane];
  end;
  line_count := line_count + 1;
end;

procedure pop_line();
begin
  for k : queue_t do
    if k + 1 < line_count then
      lines[k] := lines[k + 1];
    end;
  end;
  line_count := line_count - 1;
  undefine lines[line_count];
end;

procedure pop_entry();
begin
  for k : entry_t do
    if k + 1 < used then
      inflight[k] := inflight[k + 1];
    end;
  end;
  used := used - 1;
  undefine inflight[used];
end;

-- Failed lines and descriptors, kept for the properties only
procedure fail_line(l : lane_t; s : slot_t);
begin
  for k : queue_t do
    if k < line_count & !lines[k].marker & lines[k].lane = l & lines[k].slot = s then
      lines[k].failed := true;
      desc_hit[lines[k].desc] := true;
    end;
  end;
end;

procedure next_descriptor();
begin
  step := 0;
  stop := false;
  status := OK;
  undefine cur_slot;
  undefine prev_lane;
  undefine prev_slot;
  if desc = 0 then
    desc := 1;
    mode := RUN;
  else
    mode := DONE;
  end;
end;

-- ------------------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------------------

ruleset offer : boolean; credit : boolean; respond : boolean; ripe : boolean;
        hit : 0..ENTRIES; fault : boolean; hold : boolean do
rule "cycle"
  -- choices that make no difference are left out
  (offer -> mode != DONE)
  & (fault -> (offer & mode = RUN))
  & (credit -> (held_valid | mode = RUN))
  & (respond -> arrived < used)
  & (ripe -> (arrived > 0 & hit != 0 & !(FAIL_TABLE = 1 & table_full())))
  & (hit < ENTRIES -> (hit < used & !inflight[hit].failed))
  & (hold -> (line_count > 0 & (lines[0].marker | closable > 0)))
==>
var
  defer       : boolean;
  offered     : boolean;
  read        : read_r;
  room        : boolean;
  held_free   : boolean;
  ready       : boolean;
  take        : boolean;
  capture     : boolean;
  take_new    : boolean;
  take_held   : boolean;
  issue       : boolean;
  issued      : read_r;
  entry_go    : boolean;
  entry       : entry_r;
  release_go  : boolean;
  rec         : line_r;
  matched     : boolean;
  discard     : boolean;
  token       : status_t;
  abort_valid : boolean;
  abort_desc  : desc_t;
  last_step   : boolean;
  free_slot   : 0..TABLE;
begin
  -- line release, from the registered close count and marks
  release_go := false;
  abort_valid := false;
  if line_count > 0 & !hold then
    rec := lines[0];
    release_go := rec.marker | closable > 0;
  end;
  if release_go then
    if rec.marker then
      matched := false;
    elsif FAIL_TABLE = 1 then
      matched := table_match(rec.lane, rslot[rec.lane]);
    else
      matched := marks[rec.lane][rslot[rec.lane]];
    end;
    discard := (DISCARD_REST = 1 & desc_failed) | matched;
    if discard then
      token := REPLAY_LIMIT;
    elsif rec.marker then
      token := rec.status;
    else
      token := OK;
    end;
    abort_valid := matched & !desc_failed & !rec.last;
    abort_desc := rec.desc;

    if !rec.marker then
      assert !(rec.failed & token = OK) "a line whose entry failed is released as OK";
    end;
    if rec.last then
      assert !(desc_hit[rec.desc] & token != REPLAY_LIMIT)
        "a descriptor with a failed line ends without REPLAY_LIMIT";
    end;
  end;

  -- in-flight release, held by a full table under the table rule
  entry_go := ripe & !(hit = 0) & !(FAIL_TABLE = 1 & table_full());
  if entry_go then
    entry := inflight[0];
  end;

  -- failing hit at REPLAY_LIMIT 0
  if hit < ENTRIES then
    inflight[hit].failed := true;
    fail_line(inflight[hit].lane, inflight[hit].slot);
  end;

  -- read offered by the sequencer
  offered := false;
  defer := false;
  last_step := step + 1 = lines_of(desc);
  if offer then
    switch mode
    case RUN:
      if !(stop | fault) & slots_used[lane] < SLOTS then
        offered := true;
        read.close := 0;
        read.lane := lane;
        read.slot := alloc[lane];
      end;
    case REF:
      offered := true;
      defer := true;
      read.close := step = 0 ? 0 : 1;
      if step = 0 then
        read.lane := lane;
        read.slot := cur_slot;
      else
        read.lane := prev_lane;
        read.slot := prev_slot;
      end;
    case EXTRA:
      offered := true;
      defer := true;
      read.close := 1;
      read.lane := lane;
      read.slot := cur_slot;
    case CLOSE:
      offered := true;
      defer := true;
      read.close := 1;
      read.lane := prev_lane;
      read.slot := prev_slot;
    else
    end;
  end;

  -- order unit: deferred reference read and issue
  room := credit & used < ENTRIES;
  held_free := held_valid & room & (!held_guard | arrived = used);
  ready := false;
  if offered & defer then
    ready := !held_valid | held_free;
  elsif offered then
    ready := room & !(held_valid & (read.close != 0 | held_passed));
  end;
  take := offered & ready;
  capture := take & defer;
  take_new := take & !defer;
  take_held := held_free & (capture | !take);
  issue := take_new | take_held;
  if take_held then
    issued := held;
  elsif take_new then
    issued := read;
  end;

  if capture then
    held_valid := true;
    held := read;
    held_guard := !issue;
    held_passed := false;
  else
    if take_held then
      held_valid := false;
      undefine held;
    end;
    if issue then
      held_guard := false;
    end;
    if take_new then
      held_passed := held_valid;
    end;
  end;

  -- sequencer step
  if mode = RUN & offer & (stop | fault) then
    status := fault ? XLAT_FAULT : REPLAY_LIMIT;
    mode := step > 0 ? CLOSE : MARK;
  elsif mode = RUN & take then
    push_line(false, last_step);
    cur_slot := alloc[lane];
    alloc[lane] := alloc[lane] + 1 = SLOTS ? 0 : alloc[lane] + 1;
    slots_used[lane] := slots_used[lane] + 1;
    mode := REF;
  elsif mode = REF & take then
    if last_step then
      mode := EXTRA;
    else
      prev_lane := lane;
      prev_slot := cur_slot;
      undefine cur_slot;
      lane := lane + 1 = LANES ? 0 : lane + 1;
      step := step + 1;
      mode := RUN;
    end;
  elsif mode = EXTRA & take then
    lane := lane + 1 = LANES ? 0 : lane + 1;
    next_descriptor();
  elsif mode = CLOSE & take then
    mode := MARK;
  elsif mode = MARK & offer then
    push_line(true, true);
    next_descriptor();
  end;

  -- data in request order
  if respond then
    arrived := arrived + 1;
  end;

  -- in-flight release and allocation
  if entry_go then
    pop_entry();
    arrived := arrived - 1;
  end;
  if issue then
    inflight[used].close := issued.close;
    inflight[used].lane := issued.lane;
    inflight[used].slot := issued.slot;
    inflight[used].failed := false;
    used := used + 1;
  end;

  -- table slot for a failed entry, as free at the start of the cycle
  free_slot := TABLE;
  for f : table_t do
    if free_slot = TABLE & !table[f].valid then
      free_slot := f;
    end;
  end;

  -- line release updates
  if release_go then
    if !rec.marker then
      marks[rec.lane][rslot[rec.lane]] := false;
      for f : table_t do
        if table[f].valid & table[f].lane = rec.lane & table[f].slot = rslot[rec.lane] then
          table[f].valid := false;
          undefine table[f].lane;
          undefine table[f].slot;
        end;
      end;
      rslot[rec.lane] := rslot[rec.lane] + 1 = SLOTS ? 0 : rslot[rec.lane] + 1;
      slots_used[rec.lane] := slots_used[rec.lane] - 1;
      closable := closable - 1;
    elsif MARKER_CLEARS = 1 then
      marks[0][rslot[0]] := false;
      for f : table_t do
        if table[f].valid & table[f].lane = 0 & table[f].slot = rslot[0] then
          table[f].valid := false;
          undefine table[f].lane;
          undefine table[f].slot;
        end;
      end;
    end;
    desc_failed := discard & !rec.last;
    pop_line();
  end;

  -- failed entry marks its first line
  if entry_go then
    closable := closable + entry.close;
    if entry.failed then
      if FAIL_TABLE = 1 then
        table[free_slot].valid := true;
        table[free_slot].lane := entry.lane;
        table[free_slot].slot := entry.slot;
      else
        marks[entry.lane][entry.slot] := true;
      end;
    end;
  end;

  -- replay-limit abort back to the sequencer
  if abort_valid & abort_desc = desc & mode != DONE then
    stop := true;
  end;

  -- next batch once everything has drained
  if mode = DONE & used = 0 & line_count = 0 & !held_valid then
    mode := RUN;
    desc := 0;
    for d : desc_t do
      desc_hit[d] := false;
    end;
  end;
end;
end;

-- ------------------------------------------------------------------------------
-- Reset state
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  mode := RUN;
  desc := 0;
  step := 0;
  stop := false;
  status := OK;
  lane := 0;
  for l : lane_t do
    alloc[l] := 0;
    slots_used[l] := 0;
    rslot[l] := 0;
    for s : slot_t do
      marks[l][s] := false;
    end;
  end;
  undefine cur_slot;
  undefine prev_lane;
  undefine prev_slot;
  held_valid := false;
  held_guard := false;
  held_passed := false;
  undefine held;
  undefine inflight;
  used := 0;
  arrived := 0;
  undefine lines;
  line_count := 0;
  closable := 0;
  desc_failed := false;
  for f : table_t do
    table[f].valid := false;
    undefine table[f].lane;
    undefine table[f].slot;
  end;
  for d : desc_t do
    desc_hit[d] := false;
  end;
end;

-- ------------------------------------------------------------------------------
-- Properties
-- ------------------------------------------------------------------------------

liveness "every batch completes"
  mode = RUN & desc = 0 & step = 0 & used = 0 & line_count = 0;
