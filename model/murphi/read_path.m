-- Read path pipeline model

const
  -- sizes
  FRAME_WORDS: 3;
  RING_WORDS: 5;
  COUNT_MOD: 8;
  BEHIND: 2;
  MFI_MOD: 4;
  TABLE_SLOTS: 2;
  MARGIN: 2;
  QUEUE_DEPTH: 2;
  FIFO_WORDS: 5;

  -- writer: last event of a frame, idle line cycles after each event
  LAST_STEP: 5;
  GAP: 2;

  -- source and environment
  MAX_LEAD: 6;
  ORDERS: 3;
  MAX_CHANGES: 1;
  MAX_LOSSES: 1;

  -- frames without a group word before the model calls the group stuck
  PATIENCE: 4;

  -- Set by make to bring back one rule as first written (0 keeps every rule):
  -- 1 no stop for a member that leaves the payload, 2 old returns kept after a
  -- restart, 3 no frame end from the members' next records, 4 published count
  -- passes lost words,
  -- 5 stop sent into a busy arm handshake,
  -- 6 no late record seen while the alignment frame's members are started.
  BROKEN: 0;

  -- Let the output stall (fifo_credit runs out).
  STALLS: false;

type
  member_t: 0..1;
  count_t: 0..COUNT_MOD-1;
  offset_t: 0..RING_WORDS-1;
  mfi_t: 0..MFI_MOD-1;
  index_t: 0..FRAME_WORDS-1;
  cursor_t: 0..FRAME_WORDS;
  step_t: 0..LAST_STEP;
  slot_t: 0..TABLE_SLOTS-1;
  tag_t: 0..MFI_MOD/TABLE_SLOTS-1;
  order_t: 0..3;
  sq_t: 0..1;
  rank_t: 0..1;
  depth_t: 0..QUEUE_DEPTH;
  fill_t: 0..FIFO_WORDS;

  word_t: record
    mfi: mfi_t;
    index: index_t;
  end;

  record_t: record
    boundary: boolean;
    count: count_t;
    offset: offset_t;
    mfi: mfi_t;
    sq: sq_t;
    carries: boolean;
    eos: boolean;
    overflow: boolean;
  end;

  op_t: enum { OP_READ, OP_START, OP_STOP };

  request_t: record
    valid: boolean;
    op: op_t;
    member: member_t;
    offset: offset_t;
    count: count_t;
    mfi: mfi_t;
    index: index_t;
    epoch: boolean;
  end;

  -- line side of one member's partition
  line_t: record
    step: step_t;
    mfi: mfi_t;
    wc: count_t;
    wo: offset_t;
    ring: array [offset_t] of word_t;
    written: array [offset_t] of boolean;
    pub: count_t;
    queue: array [0..QUEUE_DEPTH-1] of record_t;
    queued: depth_t;
    holding: record_t;
    toggle: boolean;
    ack_sync: boolean;
    armed: boolean;
    refusing: boolean;
    lost: count_t;
    overflow: boolean;
    rc_sync: count_t;
    rc_late: boolean;
    req_sync: boolean;
    req_late: boolean;
    req_seen: boolean;
    arm_pending: boolean;
    ack: boolean;
    rest: 0..GAP;
    core_ticks: 0..2;
  end;

  -- core side of one member's partition
  part_t: record
    toggle_sync: boolean;
    rec_ack: boolean;
    rec_valid: boolean;
    rec: record_t;
    pub_sync: count_t;
    rc: count_t;
    armed: boolean;
    want: boolean;
    busy: boolean;
    req: boolean;
    ack_sync: boolean;
  end;

  entry_t: record
    valid: boolean;
    lost: boolean;
    tag: tag_t;
    start: count_t;
    offset: offset_t;
    sq: sq_t;
    carries: boolean;
    eos: boolean;
  end;

  state_t: enum { S_IDLE, S_WAIT, S_TARGET, S_START, S_ARMING, S_READ, S_STOP };

var
  line: array [member_t] of line_t;
  part: array [member_t] of part_t;

  -- member table and scheduler
  table: array [member_t] of array [slot_t] of entry_t;
  newest: array [member_t] of mfi_t;
  seen: array [member_t] of boolean;
  state: state_t;
  target: mfi_t;
  frame: mfi_t;
  index: cursor_t;
  rank: rank_t;
  cursor: array [member_t] of entry_t;
  taken: boolean;
  upcoming: array [member_t] of entry_t;
  refusing: array [member_t] of boolean;
  unsynced: array [member_t] of boolean;
  failed: array [member_t] of boolean;
  drop_next: array [member_t] of boolean;
  pending: array [member_t] of boolean;
  goal: array [member_t] of boolean;
  epoch: boolean;
  loss: boolean;

  -- read loop: issue register (reads) and control register (start and stop)
  -- of the top, each partition's request input, bank sample, return towards
  -- the reinterleaver
  issue: request_t;
  control: request_t;
  request: array [member_t] of request_t;
  bank: request_t;
  reply: request_t;
  fifo: fill_t;

  -- source and checker state
  order_of: array [mfi_t] of order_t;
  source_mfi: mfi_t;
  next_order: order_t;
  changes: 0..MAX_CHANGES;
  stall: 0..2;
  losses: 0..MAX_LOSSES;
  stalled: boolean;
  expect_valid: boolean;
  expect_mfi: mfi_t;
  expect_index: index_t;
  expect_rank: rank_t;
  waited: 0..PATIENCE;

-- modular count helpers

function distance(newer: count_t; older: count_t): count_t;
begin
  return (newer + COUNT_MOD - older) % COUNT_MOD;
end;

-- the newer count is at or past the older one; a count at most BEHIND
-- words short of the other is behind it
function at_or_past(newer: count_t; older: count_t): boolean;
begin
  return distance(newer, older) < COUNT_MOD - BEHIND;
end;

function mfi_distance(newer: mfi_t; older: mfi_t): mfi_t;
begin
  return (newer + MFI_MOD - older) % MFI_MOD;
end;

-- group order of a frame: 0 A then B, 1 B then A, 2 A alone, 3 B alone

function order_sq(order: order_t; m: member_t): sq_t;
begin
  if order = 0 | order = 2 then
    return m;
  else
    return 1 - m;
  end;
end;

function order_carries(order: order_t; m: member_t): boolean;
begin
  return order < 2 | (order = 2 & m = 0) | (order = 3 & m = 1);
end;

-- the payload member with the highest SQ carries EOS
function order_eos(order: order_t; m: member_t): boolean;
begin
  return order_carries(order, m) & (order >= 2 | order_sq(order, m) = 1);
end;

function order_count(order: order_t): rank_t;
begin
  if order < 2 then
    return 1;
  else
    return 0;
  end;
end;

-- member that takes a rank: carriers in SQ order, then non-carriers
function member_at(sq0: sq_t; carries0: boolean; carries1: boolean; r: rank_t): member_t;
var first: member_t;
begin
  if carries0 & !carries1 then
    first := 0;
  elsif carries1 & !carries0 then
    first := 1;
  elsif sq0 = 0 then
    first := 0;
  else
    first := 1;
  end;
  if r = 0 then
    return first;
  else
    return 1 - first;
  end;
end;

function slot_of(mfi: mfi_t): slot_t;
begin
  return mfi % TABLE_SLOTS;
end;

function tag_of(mfi: mfi_t): tag_t;
begin
  return mfi / TABLE_SLOTS;
end;

function has_entry(m: member_t; mfi: mfi_t): boolean;
begin
  return table[m][slot_of(mfi)].valid & table[m][slot_of(mfi)].tag = tag_of(mfi)
         & !table[m][slot_of(mfi)].lost;
end;

-- a lost frame counts as overwritten
function lost_entry(m: member_t; mfi: mfi_t): boolean;
begin
  return table[m][slot_of(mfi)].valid & table[m][slot_of(mfi)].tag = tag_of(mfi)
         & table[m][slot_of(mfi)].lost;
end;

-- count of the oldest queued boundary record, where the published count stops
function hold_point(m: member_t; var point: count_t): boolean;
begin
  if line[m].toggle != line[m].ack_sync & line[m].holding.boundary then
    point := line[m].holding.count;
    return true;
  end;
  for q: 0..QUEUE_DEPTH-1 do
    if q < line[m].queued then
      if line[m].queue[q].boundary then
        point := line[m].queue[q].count;
        return true;
      end;
    end;
  end;
  return false;
end;

procedure enqueue(m: member_t; r: record_t);
begin
  if line[m].queued = QUEUE_DEPTH then
    line[m].overflow := true;
  else
    line[m].queue[line[m].queued] := r;
    line[m].queued := line[m].queued + 1;
  end;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

function reads_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if issue.valid then n := n + 1; end;
  for p: member_t do
    if request[p].valid & request[p].op = OP_READ then n := n + 1; end;
  end;
  if bank.valid & bank.op = OP_READ then n := n + 1; end;
  if reply.valid & reply.op = OP_READ then n := n + 1; end;
  return n;
end;

-- take the group out of alignment
procedure lose_alignment();
begin
  state := S_STOP;
  stalled := true;
  undefine target;
  epoch := !epoch;
  expect_valid := false;
  undefine expect_mfi;
  undefine expect_index;
  undefine expect_rank;
  undefine cursor;
  taken := false;
  undefine upcoming;
  undefine frame;
  undefine index;
  undefine rank;
end;

-- line domain: one clk_line cycle of partition m

procedure line_cycle(m: member_t; event: boolean; rc_fast: boolean; req_fast: boolean);
var
  r: record_t;
  point: count_t;
  held: boolean;
  victim: count_t;
begin
  -- act on an arm or disarm request one cycle after it was seen
  if line[m].arm_pending then
    if part[m].want then
      if distance(line[m].wc, line[m].rc_sync) > RING_WORDS then
        assert stalled "frame start overwritten before the member was armed";
        line[m].overflow := true;
        line[m].refusing := true;
        line[m].lost := line[m].wc;
      end;
      line[m].armed := true;
    else
      line[m].armed := false;
      line[m].refusing := false;
      undefine line[m].lost;
    end;
    line[m].ack := line[m].req_seen;
    line[m].arm_pending := false;
  end;
  if line[m].req_sync != line[m].req_seen then
    line[m].req_seen := line[m].req_sync;
    line[m].arm_pending := true;
  end;

  -- next event of the member's frame: J1, word 0, H4, words 1 and 2, overhead
  if event then
    switch line[m].step
    case 0:
      line[m].mfi := (line[m].mfi + 1) % MFI_MOD;
      if line[m].mfi = (source_mfi + 1) % MFI_MOD then
        source_mfi := line[m].mfi;
        order_of[line[m].mfi] := next_order;
        undefine next_order;
      end;
      r.boundary := true;
      r.count := line[m].wc;
      r.offset := line[m].wo;
      r.mfi := line[m].mfi;
      r.sq := order_sq(order_of[line[m].mfi], m);
      r.carries := order_carries(order_of[line[m].mfi], m);
      r.eos := order_eos(order_of[line[m].mfi], m);
      r.overflow := line[m].overflow;
      line[m].overflow := false;
      enqueue(m, r);
    case 2:
      undefine r;
      r.boundary := false;
      r.overflow := line[m].overflow;
      line[m].overflow := false;
      enqueue(m, r);
    case LAST_STEP:
    else
      victim := distance(line[m].wc, RING_WORDS);
      if line[m].armed & (line[m].refusing | distance(line[m].wc, line[m].rc_sync) >= RING_WORDS) then
        assert stalled "overflow while the output was never stalled";
        line[m].overflow := true;
        if !line[m].refusing then
          line[m].refusing := true;
          line[m].lost := line[m].wc;
        end;
      else
        if line[m].armed & line[m].written[line[m].wo] then
          assert distance(line[m].wc, part[m].rc) < RING_WORDS
            & !(request[m].valid & request[m].op = OP_READ & request[m].count = victim)
            "armed member's word overwritten before it was read";
        end;
        line[m].ring[line[m].wo].mfi := line[m].mfi;
        if line[m].step = 1 then
          line[m].ring[line[m].wo].index := 0;
        else
          line[m].ring[line[m].wo].index := line[m].step - 2;
        end;
        line[m].written[line[m].wo] := true;
      end;
      line[m].wc := (line[m].wc + 1) % COUNT_MOD;
      line[m].wo := (line[m].wo + 1) % RING_WORDS;
    end;
    line[m].step := (line[m].step + 1) % (LAST_STEP + 1);
    line[m].rest := GAP;
  end;

  if !event then
    line[m].rest := line[m].rest - 1;
  end;

  -- step the published count, held at the oldest unacknowledged frame start
  -- and at the first word lost to an overflow
  held := hold_point(m, point);
  if line[m].pub != line[m].wc & !(held & line[m].pub = point)
     & !(line[m].refusing & line[m].pub = line[m].lost & BROKEN != 4) then
    line[m].pub := (line[m].pub + 1) % COUNT_MOD;
  end;

  -- load the record holding register once the core has taken the last one
  if line[m].toggle = line[m].ack_sync & line[m].queued > 0 then
    line[m].holding := line[m].queue[0];
    for q: 0..QUEUE_DEPTH-2 do
      line[m].queue[q] := line[m].queue[q + 1];
    end;
    line[m].queued := line[m].queued - 1;
    undefine line[m].queue[line[m].queued];
    line[m].toggle := !line[m].toggle;
  end;

  -- synchronizers into the line domain
  line[m].ack_sync := part[m].rec_ack;
  if line[m].rc_sync != part[m].rc then
    if rc_fast | line[m].rc_late then
      line[m].rc_sync := part[m].rc;
      line[m].rc_late := false;
    else
      line[m].rc_late := true;
    end;
  else
    line[m].rc_late := false;
  end;
  if line[m].req_sync != part[m].req then
    if req_fast | line[m].req_late then
      line[m].req_sync := part[m].req;
      line[m].req_late := false;
    else
      line[m].req_late := true;
    end;
  else
    line[m].req_late := false;
  end;

  line[m].core_ticks := 0;
end;

-- core domain: deliver, check order

procedure deliver();
var
  order: order_t;
begin
  if !reply.valid | reply.op != OP_READ then
    return;
  end;
  if reply.epoch != epoch & BROKEN != 2 then
    return;
  end;
  assert fifo < FIFO_WORDS "group word delivered into a full FIFO";
  fifo := fifo + 1;
  waited := 0;
  if !expect_valid then
    assert reply.index = 0 "first word after alignment is not a frame start";
    expect_valid := true;
    expect_mfi := reply.mfi;
    expect_index := 0;
    expect_rank := 0;
  end;
  order := order_of[expect_mfi];
  assert reply.mfi = expect_mfi & reply.index = expect_index
    "group word out of order";
  assert reply.member = member_at(order_sq(order, 0), order_carries(order, 0), order_carries(order, 1), expect_rank)
    "member words not in SQ order";
  if expect_rank < order_count(order) then
    expect_rank := expect_rank + 1;
  else
    expect_rank := 0;
    if expect_index < FRAME_WORDS - 1 then
      expect_index := expect_index + 1;
    else
      expect_index := 0;
      expect_mfi := (expect_mfi + 1) % MFI_MOD;
    end;
  end;
end;

-- core domain: request input register of the partition (edge 2)
procedure take_request(r: request_t);
var p: member_t;
begin
  if !r.valid then
    return;
  end;
  p := r.member;
  switch r.op
  case OP_READ:
    assert part[p].armed "read of a member that is not armed";
    part[p].rc := (part[p].rc + 1) % COUNT_MOD;
  case OP_START:
    assert !part[p].busy & !(request[p].valid & request[p].op != OP_READ)
      "start while the arm handshake is busy";
    part[p].rc := r.count;
    part[p].want := true;
  case OP_STOP:
    assert !part[p].busy & !(request[p].valid & request[p].op != OP_READ)
      "stop while the arm handshake is busy";
    part[p].want := false;
  end;
end;

-- member that carries payload now, in the frame whose order is taken, or in
-- the next frame as its stored record says
function payload_member(p: member_t): boolean;
begin
  if state = S_START | state = S_ARMING | state = S_READ then
    if cursor[p].carries then
      return true;
    end;
    if taken then
      if upcoming[p].carries then
        return true;
      end;
    end;
    if state = S_READ then
      if has_entry(p, (frame + 1) % MFI_MOD) then
        return table[p][slot_of((frame + 1) % MFI_MOD)].carries;
      end;
    end;
  end;
  return false;
end;

-- member whose newest record names it a payload member; only these set and
-- wait for the alignment frame
function naming(p: member_t): boolean;
begin
  if !seen[p] then
    return false;
  end;
  return table[p][slot_of(newest[p])].valid & table[p][slot_of(newest[p])].tag = tag_of(newest[p])
         & table[p][slot_of(newest[p])].carries;
end;

-- a payload member's start of the next frame is within the margin of its ring's end
function reach_out(n1: mfi_t): boolean;
begin
  for p: member_t do
    if cursor[p].carries & has_entry(p, n1) then
      if at_or_past(part[p].pub_sync, table[p][slot_of(n1)].start)
         & distance(part[p].pub_sync, table[p][slot_of(n1)].start) > RING_WORDS - MARGIN then
        return true;
      end;
    end;
  end;
  return false;
end;

-- put a start or stop into the control register
procedure send_control(op: op_t; m: member_t; count: count_t);
begin
  control.valid := true;
  control.op := op;
  control.member := m;
  if op = OP_START then
    control.count := count;
  end;
  control.epoch := epoch;
  pending[m] := true;
  goal[m] := (op = OP_START);
end;

-- take the order of the next frame: rule 1 (every member's next record is in,
-- since a member without payload here may take it up at once, as a member in
-- ADD or DNU does) or rule 2 (the payload members in hand hold SQ 0 to the EOS
-- member's SQ, and one of them carries payload now). Rule 1 does not wait for a
-- member without payload whose next record is lost or passed, or once a payload
-- member nears the end of its ring.
function order_ready(n1: mfi_t): boolean;
var
  rule1: boolean;
  held: 0..2;
  top: 0..2;
  eos: boolean;
  overlap: boolean;
  out: boolean;
begin
  rule1 := true;
  held := 0;
  top := 0;
  overlap := false;
  out := reach_out(n1);
  for p: member_t do
    if !has_entry(p, n1) then
      if cursor[p].carries
         | (!unsynced[p] & !out & !lost_entry(p, n1)
            & !(seen[p] & newest[p] != n1 & mfi_distance(newest[p], n1) < MFI_MOD / 2)) then
        rule1 := false;
      end;
    elsif table[p][slot_of(n1)].carries then
      held := held + 1;
      if table[p][slot_of(n1)].sq + 1 > top then
        top := table[p][slot_of(n1)].sq + 1;
      end;
      if cursor[p].carries then
        overlap := true;
      end;
    end;
  end;
  eos := false;
  for p: member_t do
    if has_entry(p, n1) then
      if table[p][slot_of(n1)].carries & table[p][slot_of(n1)].eos & table[p][slot_of(n1)].sq + 1 = top then
        eos := true;
      end;
    end;
  end;
  return rule1 | (held > 0 & held = top & eos & overlap);
end;

-- core domain: scheduler decision for this cycle, written to the issue and
-- control registers
procedure schedule();
var
  m: member_t;
  gone: boolean;
  ready: boolean;
  fits: boolean;
  n1: mfi_t;
  known: boolean;
  length: count_t;
  own: count_t;
  armed_next: boolean;
  last_rank: rank_t;
  free: boolean;
begin
  clear_request(issue);
  free := !control.valid;

  -- handshakes the scheduler started
  for p: member_t do
    if pending[p] & part[p].armed = goal[p] then
      pending[p] := false;
    end;
  end;

  if loss & (state = S_START | state = S_ARMING | state = S_READ) then
    lose_alignment();
  end;
  loss := false;

  switch state
  case S_IDLE:
    state := S_WAIT;

  case S_WAIT:
    if naming(0) & naming(1) then
      if mfi_distance(newest[1], newest[0]) < MFI_MOD / 2 then
        target := (newest[0] + 1) % MFI_MOD;
      else
        target := (newest[1] + 1) % MFI_MOD;
      end;
      state := S_TARGET;
    elsif naming(0) then
      target := (newest[0] + 1) % MFI_MOD;
      state := S_TARGET;
    elsif naming(1) then
      target := (newest[1] + 1) % MFI_MOD;
      state := S_TARGET;
    end;

  case S_TARGET:
    gone := false;
    ready := true;
    for p: member_t do
      if naming(p) & !has_entry(p, target) then
        ready := false;
        if lost_entry(p, target)
           | (mfi_distance(newest[p], target) < MFI_MOD / 2 & newest[p] != target) then
          gone := true;
        end;
      end;
    end;
    if gone then
      target := (target + 1) % MFI_MOD;
    elsif ready then
      -- only the payload members of the target frame need their margin
      fits := true;
      for p: member_t do
        if has_entry(p, target) then
          if table[p][slot_of(target)].carries
             & at_or_past(part[p].pub_sync, table[p][slot_of(target)].start)
             & distance(part[p].pub_sync, table[p][slot_of(target)].start) > RING_WORDS - MARGIN then
            fits := false;
          end;
        end;
      end;
      if fits then
        for p: member_t do
          if has_entry(p, target) then
            cursor[p] := table[p][slot_of(target)];
          else
            undefine cursor[p];
            cursor[p].carries := false;
          end;
        end;
        if cursor[0].carries | cursor[1].carries then
          stalled := false;
          state := S_START;
        else
          -- no payload member: search again, not counted
          undefine cursor;
          undefine target;
          state := S_WAIT;
        end;
      else
        target := (target + 1) % MFI_MOD;
      end;
    end;

  -- start the payload members of the target frame
  case S_START:
    if free then
      if cursor[0].carries & !part[0].armed & !pending[0] & !goal[0] then
        send_control(OP_START, 0, cursor[0].start);
      elsif cursor[1].carries & !part[1].armed & !pending[1] & !goal[1] then
        send_control(OP_START, 1, cursor[1].start);
      elsif !pending[0] & !pending[1] then
        state := S_ARMING;
      end;
    end;

  case S_ARMING:
    if (part[0].armed | !cursor[0].carries) & (part[1].armed | !cursor[1].carries) then
      state := S_READ;
      frame := target;
      undefine target;
      index := 0;
      rank := 0;
      taken := false;
    end;

  case S_READ:
    n1 := (frame + 1) % MFI_MOD;
    for p: member_t do
      if has_entry(p, n1) then
        unsynced[p] := false;
      end;
    end;

    -- take the next frame's order once its rules hold
    if !taken & order_ready(n1) then
      taken := true;
      for p: member_t do
        if has_entry(p, n1) then
          upcoming[p] := table[p][slot_of(n1)];
        else
          undefine upcoming[p];
          upcoming[p].carries := false;
        end;
      end;
    end;

    -- stop a member that left the payload, start one that joins it
    if free then
      for p: member_t do
        if !control.valid & part[p].armed & goal[p] & !pending[p] & !payload_member(p) & BROKEN != 1 then
          send_control(OP_STOP, p, 0);
        end;
      end;
      for p: member_t do
        if !control.valid & taken & upcoming[p].carries & !cursor[p].carries
           & !part[p].armed & !pending[p] & !goal[p] then
          if at_or_past(part[p].pub_sync, upcoming[p].start)
             & distance(part[p].pub_sync, upcoming[p].start) > RING_WORDS - MARGIN then
            lose_alignment();
            return;
          end;
          send_control(OP_START, p, upcoming[p].start);
        end;
      end;
    end;

    -- frame length, from any payload member whose next record is in
    known := false;
    for p: member_t do
      if cursor[p].carries & has_entry(p, n1) then
        own := distance(table[p][slot_of(n1)].start, cursor[p].start);
        if known & own != length then
          lose_alignment();
          return;
        end;
        known := true;
        length := own;
      end;
    end;
    if BROKEN = 3 then
      known := false;
    end;
    armed_next := false;
    if taken then
      armed_next := (part[0].armed | !upcoming[0].carries) & (part[1].armed | !upcoming[1].carries);
    end;
    if cursor[0].carries & cursor[1].carries then
      last_rank := 1;
    else
      last_rank := 0;
    end;

    -- switch after the last read when the next frame was not ready for it
    if rank = 0 & known & index = length then
      if taken & armed_next then
        frame := n1;
        cursor := upcoming;
        undefine upcoming;
        taken := false;
        index := 0;
      end;
      return;
    end;

    m := member_at(cursor[0].sq, cursor[0].carries, cursor[1].carries, rank);
    if BROKEN != 3 & has_entry(m, n1) then
      if index >= distance(table[m][slot_of(n1)].start, cursor[m].start) then
        return;
      end;
    end;
    if distance(part[m].pub_sync, cursor[m].start) > index & at_or_past(part[m].pub_sync, cursor[m].start) then
      assert index < FRAME_WORDS "read past the end of a frame";
      if FIFO_WORDS - fifo > reads_in_flight() then
        issue.valid := true;
        issue.op := OP_READ;
        issue.member := m;
        issue.offset := (cursor[m].offset + index) % RING_WORDS;
        issue.count := (cursor[m].start + index) % COUNT_MOD;
        issue.mfi := frame;
        issue.index := index;
        issue.epoch := epoch;

        -- the last read of a frame switches it when the next frame is ready
        if rank = last_rank & known & index + 1 = length & taken & armed_next then
          frame := n1;
          cursor := upcoming;
          undefine upcoming;
          taken := false;
          index := 0;
          rank := 0;
        elsif rank = last_rank then
          rank := 0;
          index := index + 1;
        else
          rank := 1;
        end;
      else
        stalled := true;
      end;
    end;

  case S_STOP:
    if free then
      if goal[0] & ((part[0].armed & !pending[0]) | BROKEN = 5) then
        send_control(OP_STOP, 0, 0);
      elsif goal[1] & ((part[1].armed & !pending[1]) | BROKEN = 5) then
        send_control(OP_STOP, 1, 0);
      elsif !pending[0] & !pending[1] & !part[0].armed & !part[1].armed then
        state := S_WAIT;
      end;
    end;
  end;
end;

-- core domain: table update from the records presented last cycle
procedure take_records();
var e: entry_t;
begin
  for p: member_t do
    if refusing[p] & !part[p].armed then
      refusing[p] := false;
      drop_next[p] := true;
    end;
    if part[p].rec_valid then
      if part[p].rec.overflow then
        if payload_member(p) then
          loss := true;
        end;
        -- refused writes lie in the newest stored frame or later
        if seen[p] then
          if table[p][slot_of(newest[p])].valid then
            table[p][slot_of(newest[p])].lost := true;
          end;
        end;
        refusing[p] := true;
        drop_next[p] := false;
      end;
      -- a record that names a new payload member builds the next order again,
      -- and one for the frame being read is late
      if part[p].rec.boundary & part[p].rec.carries & state = S_READ then
        if part[p].rec.mfi = (frame + 1) % MFI_MOD & taken then
          if !upcoming[p].carries then
            taken := false;
            undefine upcoming;
          end;
        elsif part[p].rec.mfi = frame & !cursor[p].carries then
          loss := true;
        end;
      end;
      -- a member left out of the order at alignment names itself late
      if part[p].rec.boundary & part[p].rec.carries & (state = S_START | state = S_ARMING) & BROKEN != 6 then
        if part[p].rec.mfi = target & !cursor[p].carries then
          loss := true;
        end;
      end;
      if part[p].rec.boundary then
        e.valid := true;
        e.lost := refusing[p] | drop_next[p];
        e.tag := tag_of(part[p].rec.mfi);
        e.start := part[p].rec.count;
        e.offset := part[p].rec.offset;
        e.sq := part[p].rec.sq;
        e.carries := part[p].rec.carries;
        e.eos := part[p].rec.eos;
        if !refusing[p] then
          drop_next[p] := false;
        end;
        table[p][slot_of(part[p].rec.mfi)] := e;
        newest[p] := part[p].rec.mfi;
        seen[p] := true;
        if p = 0 & !STALLS then
          assert waited < PATIENCE "group stuck: no word delivered for several frames";
          waited := waited + 1;
        end;
      end;
    end;
  end;
end;

procedure core_cycle(drain: boolean);
var
  p: member_t;
  data: word_t;
begin
  -- return to the reinterleaver
  deliver();
  reply := bank;

  -- bank sample (edge 3), at most one read a cycle
  clear_request(bank);
  for q: member_t do
    if request[q].valid & request[q].op = OP_READ then
      bank := request[q];
      assert line[q].written[request[q].offset] "read of a ring word never written";
      data := line[q].ring[request[q].offset];
      assert data.mfi = request[q].mfi & data.index = request[q].index
        "read returned a word that was not written or was overwritten";
    end;
  end;

  -- arm and disarm handshakes of the partitions
  for q: member_t do
    if part[q].busy & part[q].req = part[q].ack_sync then
      part[q].armed := part[q].want;
      part[q].busy := false;
    end;
  end;
  for q: member_t do
    if request[q].valid & (request[q].op = OP_START | request[q].op = OP_STOP) then
      part[q].req := !part[q].req;
      part[q].busy := true;
    end;
  end;

  -- request input register of each partition (edge 2): a read goes first, and
  -- a start or stop waits in the control register while a read takes its
  -- partition
  for q: member_t do
    if issue.valid & issue.member = q then
      take_request(issue);
      request[q] := issue;
    elsif control.valid & control.member = q then
      take_request(control);
      request[q] := control;
      clear_request(control);
    else
      clear_request(request[q]);
    end;
  end;

  schedule();
  take_records();

  -- record register of each partition
  for q: member_t do
    part[q].rec_valid := false;
    undefine part[q].rec;
    if part[q].toggle_sync != part[q].rec_ack then
      part[q].rec := line[q].holding;
      part[q].rec_valid := true;
      part[q].rec_ack := !part[q].rec_ack;
    end;
  end;

  -- synchronizers into the core domain
  for q: member_t do
    part[q].toggle_sync := line[q].toggle;
    part[q].ack_sync := line[q].ack;
    part[q].pub_sync := line[q].pub;
  end;

  -- output FIFO drains when the output is ready
  if drain & fifo > 0 then
    fifo := fifo - 1;
  end;

  for q: member_t do
    if line[q].core_ticks < 2 then
      line[q].core_ticks := line[q].core_ticks + 1;
    end;
  end;
end;

-- forget source orders that nothing will look at again
procedure tidy();
var
  oldest: 0..MFI_MOD-1;
  age: 0..MFI_MOD-1;
begin
  oldest := 0;
  for m: member_t do
    if line[m].mfi != source_mfi then
      age := mfi_distance(source_mfi, (line[m].mfi + 1) % MFI_MOD);
      if age > oldest then oldest := age; end;
    end;
  end;
  if expect_valid then
    age := mfi_distance(source_mfi, expect_mfi);
    if age > oldest then oldest := age; end;
  end;
  if state = S_READ then
    age := mfi_distance(source_mfi, frame);
    if age != MFI_MOD - 1 & age > oldest then oldest := age; end;
  end;
  if state = S_TARGET | state = S_START | state = S_ARMING then
    age := mfi_distance(source_mfi, target);
    if age != MFI_MOD - 1 & age > oldest then oldest := age; end;
  end;

  -- a switched frame's last words may still be in the loop before the first
  -- word after an alignment has set expect_mfi
  if !expect_valid then
    if reply.valid & reply.epoch = epoch then
      age := mfi_distance(source_mfi, reply.mfi);
      if age != MFI_MOD - 1 & age > oldest then oldest := age; end;
    end;
    if bank.valid & bank.epoch = epoch then
      age := mfi_distance(source_mfi, bank.mfi);
      if age != MFI_MOD - 1 & age > oldest then oldest := age; end;
    end;
    for q: member_t do
      if request[q].valid & request[q].op = OP_READ & request[q].epoch = epoch then
        age := mfi_distance(source_mfi, request[q].mfi);
        if age != MFI_MOD - 1 & age > oldest then oldest := age; end;
      end;
    end;
    if issue.valid then
      age := mfi_distance(source_mfi, issue.mfi);
      if age != MFI_MOD - 1 & age > oldest then oldest := age; end;
    end;
  end;
  for n: mfi_t do
    if mfi_distance(source_mfi, n) > oldest then
      undefine order_of[n];
    end;
  end;
  for m: member_t do
    if line[m].toggle = line[m].ack_sync then
      undefine line[m].holding;
    end;
  end;
end;

-- Counts and ring offsets of a member matter only relative to each other, and
-- MFIs only relative to each other and to the table slot, so every state is
-- shifted to a canonical form: write count and offset 0, MFI of member 0 in 0..1.

function shift_count(c: count_t; d: count_t): count_t;
begin
  return (c + COUNT_MOD - d) % COUNT_MOD;
end;

function shift_offset(o: offset_t; d: offset_t): offset_t;
begin
  return (o + RING_WORDS - d) % RING_WORDS;
end;

function shift_mfi(v: mfi_t; d: mfi_t): mfi_t;
begin
  return (v + MFI_MOD - d) % MFI_MOD;
end;

procedure shift_record(var r: record_t; dc: count_t; doff: offset_t; dm: mfi_t);
begin
  if !isundefined(r.boundary) then
    if r.boundary then
      r.count := shift_count(r.count, dc);
      r.offset := shift_offset(r.offset, doff);
      r.mfi := shift_mfi(r.mfi, dm);
    end;
  end;
end;

procedure shift_request(var r: request_t; m: member_t; dc: count_t; doff: offset_t; dm: mfi_t);
begin
  if r.valid then
    if r.member = m then
      if !isundefined(r.count) then r.count := shift_count(r.count, dc); end;
      if !isundefined(r.offset) then r.offset := shift_offset(r.offset, doff); end;
    end;
    if m = 0 & !isundefined(r.mfi) then r.mfi := shift_mfi(r.mfi, dm); end;
  end;
end;

procedure normalize();
var
  dc: count_t;
  doff: offset_t;
  dm: mfi_t;
  ring: array [offset_t] of word_t;
  written: array [offset_t] of boolean;
  orders: array [mfi_t] of order_t;
begin
  dm := line[0].mfi - line[0].mfi % TABLE_SLOTS;
  for m: member_t do
    dc := line[m].wc;
    doff := line[m].wo;

    -- line side
    line[m].wc := 0;
    line[m].wo := 0;
    line[m].mfi := shift_mfi(line[m].mfi, dm);
    line[m].pub := shift_count(line[m].pub, dc);
    line[m].rc_sync := shift_count(line[m].rc_sync, dc);
    if line[m].refusing then
      line[m].lost := shift_count(line[m].lost, dc);
    end;
    for o: offset_t do
      written[o] := line[m].written[(o + doff) % RING_WORDS];
      if written[o] then
        ring[o] := line[m].ring[(o + doff) % RING_WORDS];
      else
        undefine ring[o];
      end;
    end;
    for o: offset_t do
      line[m].written[o] := written[o];
      if written[o] then
        line[m].ring[o].mfi := shift_mfi(ring[o].mfi, dm);
        line[m].ring[o].index := ring[o].index;
      else
        undefine line[m].ring[o];
      end;
    end;
    for q: 0..QUEUE_DEPTH-1 do
      if q < line[m].queued then
        shift_record(line[m].queue[q], dc, doff, dm);
      end;
    end;
    if line[m].toggle != line[m].ack_sync then
      shift_record(line[m].holding, dc, doff, dm);
    end;

    -- core side of the partition
    if part[m].rec_valid then
      shift_record(part[m].rec, dc, doff, dm);
    end;
    part[m].pub_sync := shift_count(part[m].pub_sync, dc);
    part[m].rc := shift_count(part[m].rc, dc);

    -- member table and scheduler
    for t: slot_t do
      if table[m][t].valid then
        table[m][t].start := shift_count(table[m][t].start, dc);
        table[m][t].offset := shift_offset(table[m][t].offset, doff);
        table[m][t].tag := (table[m][t].tag + MFI_MOD / TABLE_SLOTS - dm / TABLE_SLOTS) % (MFI_MOD / TABLE_SLOTS);
      end;
    end;
    if !isundefined(cursor[m].start) then
      cursor[m].start := shift_count(cursor[m].start, dc);
      cursor[m].offset := shift_offset(cursor[m].offset, doff);
      cursor[m].tag := (cursor[m].tag + MFI_MOD / TABLE_SLOTS - dm / TABLE_SLOTS) % (MFI_MOD / TABLE_SLOTS);
    end;
    if seen[m] then
      newest[m] := shift_mfi(newest[m], dm);
    end;
    if taken & !isundefined(upcoming[m].start) then
      upcoming[m].start := shift_count(upcoming[m].start, dc);
      upcoming[m].offset := shift_offset(upcoming[m].offset, doff);
      upcoming[m].tag := (upcoming[m].tag + MFI_MOD / TABLE_SLOTS - dm / TABLE_SLOTS) % (MFI_MOD / TABLE_SLOTS);
    end;
    shift_request(issue, m, dc, doff, dm);
    shift_request(control, m, dc, doff, dm);
    for q: member_t do
      shift_request(request[q], m, dc, doff, dm);
    end;
    shift_request(bank, m, dc, doff, dm);
    shift_request(reply, m, dc, doff, dm);
  end;

  if !isundefined(target) then target := shift_mfi(target, dm); end;
  if !isundefined(frame) then frame := shift_mfi(frame, dm); end;
  if !isundefined(expect_mfi) then expect_mfi := shift_mfi(expect_mfi, dm); end;
  source_mfi := shift_mfi(source_mfi, dm);
  for v: mfi_t do
    if isundefined(order_of[(v + dm) % MFI_MOD]) then
      undefine orders[v];
    else
      orders[v] := order_of[(v + dm) % MFI_MOD];
    end;
  end;
  for v: mfi_t do
    if isundefined(orders[v]) then
      undefine order_of[v];
    else
      order_of[v] := orders[v];
    end;
  end;
end;

ruleset lead: -MAX_LEAD..MAX_LEAD; first: 0..ORDERS-1 do
startstate
begin
  for m: member_t do
    undefine line[m];
    line[m].step := 0;
    line[m].mfi := MFI_MOD - 1;
    line[m].wc := 0;
    line[m].wo := 0;
    for o: offset_t do
      line[m].written[o] := false;
    end;
    line[m].pub := 0;
    line[m].queued := 0;
    line[m].toggle := false;
    line[m].ack_sync := false;
    line[m].armed := false;
    line[m].refusing := false;
    line[m].overflow := false;
    line[m].rc_sync := 0;
    line[m].rc_late := false;
    line[m].req_sync := false;
    line[m].req_late := false;
    line[m].req_seen := false;
    line[m].arm_pending := false;
    line[m].ack := false;
    line[m].rest := 0;
    line[m].core_ticks := 1;

    undefine part[m];
    part[m].toggle_sync := false;
    part[m].rec_ack := false;
    part[m].rec_valid := false;
    part[m].pub_sync := 0;
    part[m].rc := 0;
    part[m].armed := false;
    part[m].want := false;
    part[m].busy := false;
    part[m].req := false;
    part[m].ack_sync := false;

    for s: slot_t do
      undefine table[m][s];
      table[m][s].valid := false;
    end;
    undefine newest[m];
    seen[m] := false;
    refusing[m] := false;
    unsynced[m] := false;
    failed[m] := false;
    drop_next[m] := false;
    pending[m] := false;
    goal[m] := false;
    clear_request(request[m]);
  end;
  state := S_IDLE;
  undefine target;
  undefine frame;
  undefine index;
  undefine rank;
  undefine cursor;
  taken := false;
  undefine upcoming;
  epoch := false;
  loss := false;
  clear_request(issue);
  clear_request(control);
  clear_request(bank);
  clear_request(reply);
  fifo := 0;
  undefine order_of;
  source_mfi := MFI_MOD - 1;
  stalled := false;
  expect_valid := false;
  undefine expect_mfi;
  undefine expect_index;
  undefine expect_rank;
  next_order := first;
  changes := 0;
  stall := 0;
  losses := 0;
  waited := 0;

  -- let one member run ahead by a few line cycles
  for n := 1 to MAX_LEAD do
    if n <= lead then
      line_cycle(0, line[0].rest = 0, false, false);
    elsif n <= -lead then
      line_cycle(1, line[1].rest = 0, false, false);
    end;
  end;
  for m: member_t do
    line[m].core_ticks := 1;
  end;
end;
end;

-- clocks: one or two core cycles between line cycles

ruleset order: 0..ORDERS-1 do
  rule "source chooses the order of its next frame"
    isundefined(next_order)
    & !(failed[0] & order_carries(order, 0)) & !(failed[1] & order_carries(order, 1))
    & (isundefined(order_of[source_mfi]) | order_of[source_mfi] = order | changes < MAX_CHANGES)
  ==>
  begin
    if !isundefined(order_of[source_mfi]) & order_of[source_mfi] != order then
      changes := changes + 1;
    end;
    next_order := order;
  end;
end;

-- The arm request crosses in one cycle and the read count in one or two, so
-- the model covers a read count that arrives after the request.
ruleset rc_fast0: boolean; rc_fast1: boolean do
  rule "line cycle"
    line[0].core_ticks >= 1 & !isundefined(next_order)
  ==>
  begin
    line_cycle(0, line[0].rest = 0, rc_fast0, true);
    line_cycle(1, line[1].rest = 0, rc_fast1, true);
    tidy();
    normalize();
  end;
end;

rule "core cycle"
  line[0].core_ticks < 2
==>
begin
  core_cycle(stall != 1);
  tidy();
  normalize();
end;

-- The output may stall once, for any number of cycles.
rule "output stalls"
  STALLS & stall = 0
==>
begin
  stall := 1;
end;

rule "output resumes"
  stall = 1
==>
begin
  stall := 2;
end;


-- whether the source has given member m payload in a frame after the one read
function payload_ahead(m: member_t): boolean;
var base: mfi_t;
begin
  if !isundefined(next_order) then
    if order_carries(next_order, m) then
      return true;
    end;
  end;
  if state = S_READ then
    base := frame;
  else
    base := target;
  end;
  for n: mfi_t do
    if n != base & mfi_distance(n, base) <= mfi_distance(source_mfi, base) then
      if !isundefined(order_of[n]) then
        if order_carries(order_of[n], m) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Loss of lock of a payload member takes the group out of alignment. That of
-- a member without payload clears its table entries and changes nothing else.
-- As an LCAS source does for a failed member, the source then gives that
-- member no payload, and it gives none that it has already planned.
ruleset m: member_t do
  rule "member loses multiframe lock"
    (state = S_START | state = S_ARMING | state = S_READ) & !loss & losses < MAX_LOSSES
    & (payload_member(m) | !payload_ahead(m))
  ==>
  begin
    if payload_member(m) then
      loss := true;
      waited := 0;
    else
      for t: slot_t do
        undefine table[m][t];
        table[m][t].valid := false;
      end;
      unsynced[m] := true;
      failed[m] := true;
    end;
    losses := losses + 1;
  end;
end;

