const
  CHANNELS: 2;
  SLOTS: 4;                      -- reduced window
  SEQUENCES: 16;                 -- reduced sequence space, modular compare
  HALF: 8;                       -- behind the window from here on
  CELLS: 2;
  TIMEOUT: 2;                    -- scan visits
  RESYNC: 2;                     -- consecutive late packets
  QUEUE: 5;                      -- ordered descriptor queue entries
  EXPECTED: 8;                   -- ghost list of released packets not yet handed over
  DRAIN_PROOF: false;            -- the drain proof is run on the 2-slot window only
  ZERO_CELL_TRUNCATION: false;   -- true lets a truncated packet return every cell
  WRITE_FIRST: false;            -- true pushes the write entry ahead of every release entry

type
  channel_t: scalarset(CHANNELS);
  sequence_t: 0..SEQUENCES-1;
  offset_t: 0..SLOTS-1;
  cells_t: 0..CELLS;
  mask_t: array [offset_t] of boolean;

  packet_t: record
    channel: channel_t;
    sequence: sequence_t;
    cells: 0..1;
    truncated: boolean;
  end;

  state_t: record
    synced: boolean;
    head: sequence_t;
    held: mask_t;                -- relative to head
    timer: 0..TIMEOUT;
    late: 0..RESYNC;
    passed_valid: boolean;       -- ghost, last sequence released or declared lost
    passed: sequence_t;
  end;

  slot_t: record
    full: boolean;
    packet: packet_t;
  end;

  entry_kind_t: enum { WRITE, RELEASE };

  entry_t: record
    kind: entry_kind_t;
    channel: channel_t;
    start: sequence_t;           -- write: the packet sequence, release: the first sequence of the mask
    mask: mask_t;
    send: boolean;               -- write: the entry goes on as a release of its own slot
  end;

var
  state: array [channel_t] of state_t;
  slot: array [channel_t] of array [offset_t] of slot_t;
  queue: array [0..QUEUE-1] of entry_t;
  queue_count: 0..QUEUE;
  writer: array [0..CELLS-1] of packet_t;        -- store decisions not yet reported
  writer_count: 0..CELLS;
  report: array [0..QUEUE-1] of packet_t;        -- stored reports not yet written to a slot
  report_count: 0..QUEUE;
  output: array [channel_t] of array [0..CELLS-1] of packet_t;
  output_count: array [channel_t] of cells_t;
  expected: array [channel_t] of array [0..EXPECTED-1] of sequence_t;   -- ghost
  expected_count: array [channel_t] of 0..EXPECTED;
  free: cells_t;

-- GHOST ORDER

procedure pass(c: channel_t; s: sequence_t; released: boolean);
begin
  if released then
    assert expected_count[c] < EXPECTED "ghost list too short";
    expected[c][expected_count[c]] := s;
    expected_count[c] := expected_count[c] + 1;
  endif;
  if state[c].passed_valid then
    assert ((s + SEQUENCES - state[c].passed) % SEQUENCES >= 1 &
            (s + SEQUENCES - state[c].passed) % SEQUENCES < HALF) "release or loss out of order";
  endif;
  state[c].passed_valid := true;
  state[c].passed := s;
end;

-- ORDERED QUEUE

procedure push_release(c: channel_t; start: sequence_t; m: mask_t);
begin
  if exists i: offset_t do m[i] endexists then
    assert queue_count < QUEUE "ordered queue overflow";
    queue[queue_count].kind := RELEASE;
    queue[queue_count].channel := c;
    queue[queue_count].start := start;
    queue[queue_count].mask := m;
    queue[queue_count].send := false;
    queue_count := queue_count + 1;
  endif;
end;

procedure push_write(c: channel_t; s: sequence_t);
begin
  assert queue_count < QUEUE "ordered queue overflow";
  queue[queue_count].kind := WRITE;
  queue[queue_count].channel := c;
  queue[queue_count].start := s;
  undefine queue[queue_count].mask;
  queue[queue_count].send := false;
  queue_count := queue_count + 1;
end;

-- A packet that lands on the head with nothing held behind it is sent by its own write entry, so
-- that an in-order header takes one queue entry.
function alone(m: mask_t): boolean;
begin
  return m[0] & !(exists i: offset_t do i > 0 & m[i] endexists);
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

-- WINDOW

procedure shift(c: channel_t);
begin
  for i := 0 to SLOTS-2 do
    state[c].held[i] := state[c].held[i+1];
  endfor;
  state[c].held[SLOTS-1] := false;
  state[c].head := (state[c].head + 1) % SEQUENCES;
end;

procedure advance(c: channel_t; var m: mask_t; var start: sequence_t);
var n: 0..SLOTS;
begin
  start := state[c].head;
  n := 0;
  while state[c].held[0] do
    m[n] := true;
    pass(c, state[c].head, true);
    shift(c);
    n := n + 1;
  endwhile;
end;

procedure release_all(c: channel_t; var m: mask_t);
begin
  for i: offset_t do
    if state[c].held[i] then
      m[i] := true;
      pass(c, (state[c].head + i) % SEQUENCES, true);
    endif;
    state[c].held[i] := false;
  endfor;
end;

procedure clear_mask(var m: mask_t);
begin
  for i: offset_t do
    m[i] := false;
  endfor;
end;

function any_held(c: channel_t): boolean;
begin
  return exists i: offset_t do state[c].held[i] endexists;
end;

procedure forget_order(c: channel_t);
begin
  state[c].passed_valid := false;
  undefine state[c].passed;
end;

procedure idle_fields(c: channel_t);
begin
  if !state[c].synced then
    undefine state[c].head;
  endif;
end;


-- CANONICAL FORM
-- Every check depends on sequence differences only, so each channel is turned until its head
-- is 0. This is an exact reduction by the size of the sequence space per channel.

function turned(s: sequence_t; delta: sequence_t): sequence_t;
begin
  return (s + SEQUENCES - delta) % SEQUENCES;
end;

procedure normalize(c: channel_t);
var
  delta: sequence_t;
  moved: array [offset_t] of slot_t;
begin
  if state[c].synced & state[c].head != 0 then
    delta := state[c].head;
    state[c].head := 0;
    if state[c].passed_valid then
      state[c].passed := turned(state[c].passed, delta);
    endif;
    for i: offset_t do
      moved[(i + SLOTS - (delta % SLOTS)) % SLOTS] := slot[c][i];
    endfor;
    for i: offset_t do
      slot[c][i] := moved[i];
      if slot[c][i].full then
        slot[c][i].packet.sequence := turned(slot[c][i].packet.sequence, delta);
      endif;
    endfor;
    for i := 0 to QUEUE-1 do
      if i < queue_count then
        if queue[i].channel = c then
          queue[i].start := turned(queue[i].start, delta);
        endif;
      endif;
      if i < report_count then
        if report[i].channel = c then
          report[i].sequence := turned(report[i].sequence, delta);
        endif;
      endif;
    endfor;
    for i := 0 to CELLS-1 do
      if i < writer_count then
        if writer[i].channel = c then
          writer[i].sequence := turned(writer[i].sequence, delta);
        endif;
      endif;
    endfor;
    for i := 0 to EXPECTED-1 do
      if i < expected_count[c] then
        expected[c][i] := turned(expected[c][i], delta);
      endif;
    endfor;
  endif;
end;

startstate "reset"
begin
  for c: channel_t do
    state[c].synced := false;
    undefine state[c].head;
    clear_mask(state[c].held);
    state[c].timer := 0;
    state[c].late := 0;
    state[c].passed_valid := false;
    undefine state[c].passed;
    for i: offset_t do
      slot[c][i].full := false;
      undefine slot[c][i].packet;
    endfor;
    undefine output[c];
    output_count[c] := 0;
    undefine expected[c];
    expected_count[c] := 0;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine writer;
  writer_count := 0;
  undefine report;
  report_count := 0;
  free := CELLS;
end;

-- HEADER

ruleset c: channel_t; s: sequence_t do
rule "header"
  queue_count + 3 <= QUEUE
==>
var
  distance: sequence_t;
  jump: 0..SLOTS;
  mask_a: mask_t;
  mask_b: mask_t;
  start_a: sequence_t;
  start_b: sequence_t;
  admit: boolean;
  late_drop: boolean;
  old_head: sequence_t;
  written: boolean;
begin
  clear_mask(mask_a);
  clear_mask(mask_b);
  start_a := 0;
  start_b := 0;
  admit := false;
  late_drop := false;
  written := false;

  if !state[c].synced then
    state[c].synced := true;
    state[c].head := s;
    distance := 0;
  else
    distance := (s + SEQUENCES - state[c].head) % SEQUENCES;
  endif;
  old_head := state[c].head;

  -- late, resynchronize on the RESYNC-th one
  if distance >= HALF then
    if state[c].late + 1 >= RESYNC then
      start_a := state[c].head;
      release_all(c, mask_a);
      forget_order(c);
      state[c].head := s;
      state[c].late := 0;
      state[c].timer := 0;
      distance := 0;
    else
      state[c].late := state[c].late + 1;
      late_drop := true;
    endif;
  else
    state[c].late := 0;
  endif;

  -- ahead, jump so that the packet takes the last slot
  if !late_drop & distance >= SLOTS then
    jump := distance - (SLOTS - 1);
    start_a := state[c].head;
    for i: offset_t do
      if i < jump then
        if state[c].held[0] then
          mask_a[i] := true;
        endif;
        pass(c, state[c].head, state[c].held[0]);
        shift(c);
      endif;
    endfor;
    distance := SLOTS - 1;
  endif;

  -- admission
  if !late_drop & !state[c].held[distance] & free >= 1 then
    admit := true;
    state[c].held[distance] := true;
    free := free - 1;
    writer[writer_count].channel := c;
    writer[writer_count].sequence := s;
    writer[writer_count].cells := 1;
    writer[writer_count].truncated := false;
    writer_count := writer_count + 1;
  endif;

  -- commit order
  -- Packets that leave the window are released ahead of the write entry, because the new packet
  -- can take the slot of one of them (sequence S - 16).
  if WRITE_FIRST & admit then
    push_write(c, s);
    written := true;
  endif;
  push_release(c, start_a, mask_a);
  if admit & !written then
    push_write(c, s);
  endif;
  if !late_drop then
    advance(c, mask_b, start_b);
    if admit & !WRITE_FIRST & start_b = s & alone(mask_b) then
      queue[queue_count-1].send := true;
    else
      push_release(c, start_b, mask_b);
    endif;
  endif;

  if state[c].head != old_head | !any_held(c) then
    state[c].timer := 0;
  endif;

  normalize(c);
end;
end;

-- TIMEOUT SCAN

ruleset c: channel_t do
rule "scan"
  queue_count + 1 <= QUEUE
==>
var
  mask_b: mask_t;
  start_b: sequence_t;
begin
  clear_mask(mask_b);
  if state[c].synced & any_held(c) then
    if state[c].timer + 1 >= TIMEOUT then
      while !state[c].held[0] do
        pass(c, state[c].head, false);
        shift(c);
      endwhile;
      advance(c, mask_b, start_b);
      push_release(c, start_b, mask_b);
      state[c].timer := 0;
    else
      state[c].timer := state[c].timer + 1;
    endif;
  else
    state[c].timer := 0;
  endif;
  normalize(c);
end;
end;

-- SESSION WRITE

ruleset c: channel_t do
rule "resync"
  queue_count + 1 <= QUEUE
==>
var
  mask_a: mask_t;
  start_a: sequence_t;
begin
  clear_mask(mask_a);
  if state[c].synced then
    start_a := state[c].head;
    release_all(c, mask_a);
    push_release(c, start_a, mask_a);
  endif;
  forget_order(c);
  state[c].synced := false;
  state[c].late := 0;
  state[c].timer := 0;
  idle_fields(c);
end;
end;

-- CELL WRITER REPORT

ruleset truncated: boolean; kept: 0..1 do
rule "stored report"
  writer_count > 0 & (truncated | kept = 1) & (ZERO_CELL_TRUNCATION | kept = 1)
==>
begin
  assert report_count < QUEUE "report without a write entry";
  report[report_count] := writer[0];
  if truncated then
    report[report_count].truncated := true;
    free := free + writer[0].cells - kept;
    report[report_count].cells := kept;
  endif;
  report_count := report_count + 1;
  for i := 0 to CELLS-2 do
    writer[i] := writer[i+1];
  endfor;
  undefine writer[CELLS-1];
  writer_count := writer_count - 1;
end;
end;

-- DESCRIPTOR WRITE

rule "descriptor write"
  queue_count > 0 & queue[0].kind = WRITE & report_count > 0
==>
var
  index: offset_t;
begin
  assert report[0].channel = queue[0].channel & report[0].sequence = queue[0].start
    "stored report does not match the write entry";
  index := queue[0].start % SLOTS;
  if slot[queue[0].channel][index].full then
    error "write overwrites a descriptor not yet read out";
  endif;
  slot[queue[0].channel][index].full := true;
  slot[queue[0].channel][index].packet := report[0];
  for i := 0 to QUEUE-2 do
    report[i] := report[i+1];
  endfor;
  undefine report[QUEUE-1];
  report_count := report_count - 1;
  if queue[0].send then
    queue[0].kind := RELEASE;
    clear_mask(queue[0].mask);
    queue[0].mask[0] := true;
    queue[0].send := false;
  else
    pop_queue();
  endif;
end;

-- SLOT READ AND HANDOVER

rule "slot read"
  queue_count > 0 & queue[0].kind = RELEASE
==>
var
  first: offset_t;
  sequence: sequence_t;
  index: offset_t;
  found: boolean;
  c: channel_t;
  p: packet_t;
begin
  c := queue[0].channel;
  found := false;
  for i: offset_t do
    if !found & queue[0].mask[i] then
      first := i;
      found := true;
    endif;
  endfor;
  assert found "empty release entry";
  sequence := (queue[0].start + first) % SEQUENCES;
  index := sequence % SLOTS;
  if !slot[c][index].full then
    error "slot read before its descriptor is written";
  endif;
  p := slot[c][index].packet;
  assert p.sequence = sequence "handed over packet is not the one stored for the slot";
  slot[c][index].full := false;
  undefine slot[c][index].packet;

  -- handover in release order
  assert expected_count[c] > 0 & expected[c][0] = sequence "handover out of release order";
  for i := 0 to EXPECTED-2 do
    if i + 1 < expected_count[c] then
      expected[c][i] := expected[c][i+1];
    else
      undefine expected[c][i];
    endif;
  endfor;
  undefine expected[c][EXPECTED-1];
  expected_count[c] := expected_count[c] - 1;

  if p.truncated then
    free := free + p.cells;
  else
    undefine p.sequence;
    output[c][output_count[c]] := p;
    output_count[c] := output_count[c] + 1;
  endif;

  queue[0].mask[first] := false;
  if !(exists i: offset_t do queue[0].mask[i] endexists) then
    pop_queue();
  endif;
end;

-- OUTPUT AND CELL FREE

ruleset c: channel_t do
rule "cell free"
  output_count[c] > 0
==>
begin
  free := free + output[c][0].cells;
  for i := 0 to CELLS-2 do
    output[c][i] := output[c][i+1];
  endfor;
  undefine output[c][CELLS-1];
  output_count[c] := output_count[c] - 1;
end;
end;

-- OWNERSHIP

function cells_in_use(): 0..4*CELLS;
var n: 0..4*CELLS;
begin
  n := 0;
  for i := 0 to CELLS-1 do
    if i < writer_count then
      n := n + writer[i].cells;
    endif;
  endfor;
  for i := 0 to QUEUE-1 do
    if i < report_count then
      n := n + report[i].cells;
    endif;
  endfor;
  for c: channel_t do
    for i: offset_t do
      if slot[c][i].full then
        n := n + slot[c][i].packet.cells;
      endif;
    endfor;
    for i := 0 to CELLS-1 do
      if i < output_count[c] then
        n := n + output[c][i].cells;
      endif;
    endfor;
  endfor;
  return n;
end;

invariant "cells conserved"
  free + cells_in_use() = CELLS;

invariant "held slot has its packet"
  forall c: channel_t do forall i: offset_t do
    state[c].held[i] -> (state[c].synced &
      (exists j: 0..CELLS-1 do j < writer_count & writer[j].channel = c &
         writer[j].sequence = (state[c].head + i) % SEQUENCES endexists |
       exists j: 0..QUEUE-1 do j < report_count & report[j].channel = c &
         report[j].sequence = (state[c].head + i) % SEQUENCES endexists |
       (slot[c][(state[c].head + i) % SLOTS].full &
        slot[c][(state[c].head + i) % SLOTS].packet.sequence = (state[c].head + i) % SEQUENCES)))
  endforall endforall;

invariant "head slot never held after an update"
  forall c: channel_t do !state[c].held[0] endforall;

-- PROGRESS

liveness "everything can drain"
  !DRAIN_PROOF |
  queue_count = 0 & writer_count = 0 & report_count = 0 & free = CELLS &
  forall c: channel_t do !any_held(c) & output_count[c] = 0 endforall;
