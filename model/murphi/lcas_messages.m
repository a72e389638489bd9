-- LCAS control message model

const
  MEMBERS: 3;
  MF_MOD: 4;
  CHANNEL_DEPTH: 1;
  MAX_CRC_ERRORS: 1;
  MAX_LOCK_LOSSES: 1;

  -- Set by make to bring back one rule as first written (0 keeps every rule):
  -- 1 order from the fields in force at read time, 2 no rule for an SQ clash,
  -- 3 loss of lock of any member takes the group out of alignment.
  BROKEN: 0;

type
  member_t: 0..MEMBERS-1;
  sq_t: 0..MEMBERS-1;
  mf_t: 0..MF_MOD-1;
  fill_t: 0..CHANNEL_DEPTH;
  count_t: 0..MEMBERS;
  ctrl_t: enum { FIXED, ADD, NORM, EOS, IDLE, DNU };

  packet_t: record
    ctrl: ctrl_t;
    sq: sq_t;
    gid: boolean;
    mst: boolean;
    rs_ack: boolean;
  end;

  -- fields of one member in one multiframe, as the member table keeps them
  entry_t: record
    valid: boolean;
    sq: sq_t;
    ctrl: ctrl_t;
  end;

  -- payload-carrying members in SQ order
  order_t: record
    count: count_t;
    member: array [sq_t] of member_t;
  end;

  sq_list_t: array [member_t] of sq_t;
  ctrl_list_t: array [member_t] of ctrl_t;

  adding_t: enum { ADD_NONE, ADD_SENT, ADD_DONE };

var
  -- source: fields sent in the next packet and its procedures
  source: array [member_t] of packet_t;
  source_mf: mf_t;
  adding: adding_t;
  add_ok: boolean;
  removed: boolean;
  failed: boolean;
  recovered: boolean;
  rs_wait: boolean;
  truth: array [mf_t] of order_t;
  hit: array [mf_t] of boolean;

  -- channel: packets of each member on their way, differential delay
  channel: array [member_t] of array [0..CHANNEL_DEPTH-1] of packet_t;
  channel_mf: array [member_t] of array [0..CHANNEL_DEPTH-1] of mf_t;
  queued: array [member_t] of fill_t;
  crc_errors: 0..MAX_CRC_ERRORS;

  -- sink, partition: capture, pending and in-force fields
  pending: array [member_t] of entry_t;
  pending_mf: array [member_t] of mf_t;
  pending_valid: array [member_t] of boolean;
  in_force: array [member_t] of entry_t;
  member_mf: array [member_t] of mf_t;
  packet_due: array [member_t] of boolean;
  locked: array [member_t] of boolean;
  lock_losses: 0..MAX_LOCK_LOSSES;

  -- sink, top: member table by multiframe and the scheduler
  table: array [member_t] of array [mf_t] of entry_t;
  read_mf: mf_t;
  previous: array [member_t] of ctrl_t;
  aligned: boolean;
  alignment_losses: 0..1;

-- payload-carrying codes
function carries(c: ctrl_t): boolean;
begin
  return c = NORM | c = EOS;
end;

-- CTRL changes a G.7042 source makes between two multiframes
function legal(before: ctrl_t; after: ctrl_t): boolean;
begin
  if before = after | before = FIXED then
    return true;
  end;
  switch before
  case IDLE:
    return after = ADD;
  case ADD:
    return after = NORM | after = EOS | after = IDLE;
  case NORM:
    return after = EOS | after = IDLE | after = DNU;
  case EOS:
    return after = NORM | after = IDLE | after = DNU;
  case DNU:
    return after = NORM | after = EOS | after = IDLE;
  end;
  return false;
end;

-- order of the carrying members by their SQ; false if two share an SQ
function order_of(sq: sq_list_t; ctrl: ctrl_list_t; var order: order_t): boolean;
var
  taken: array [sq_t] of boolean;
  n: count_t;
begin
  for s: sq_t do
    taken[s] := false;
  end;
  for m: member_t do
    if carries(ctrl[m]) then
      if taken[sq[m]] then
        return false;
      end;
      taken[sq[m]] := true;
    end;
  end;
  undefine order;
  n := 0;
  for s: sq_t do
    for m: member_t do
      if carries(ctrl[m]) & sq[m] = s then
        order.member[n] := m;
        n := n + 1;
      end;
    end;
  end;
  order.count := n;
  return true;
end;

function same_order(a: order_t; b: order_t): boolean;
begin
  if a.count != b.count then
    return false;
  end;
  for s: sq_t do
    if s < a.count then
      if a.member[s] != b.member[s] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- every member's record of the next multiframe is in the table
function readable(): boolean;
begin
  return forall m: member_t do table[m][(read_mf + 1) % MF_MOD].valid end;
end;

-- give the carrying members SQ 0.. in their present order, EOS on the last
procedure renumber();
var
  n: count_t;
  last: member_t;
  sq: sq_list_t;
  ctrl: ctrl_list_t;
  order: order_t;
  ok: boolean;
begin
  for m: member_t do
    sq[m] := source[m].sq;
    if source[m].ctrl = DNU then
      ctrl[m] := NORM;
    else
      ctrl[m] := source[m].ctrl;
    end;
  end;
  ok := order_of(sq, ctrl, order);
  assert ok "source gave two members one SQ";
  n := 0;
  for s: sq_t do
    if s < order.count then
      source[order.member[s]].sq := n;
      last := order.member[s];
      n := n + 1;
    end;
  end;
  for m: member_t do
    if source[m].ctrl = EOS then
      source[m].ctrl := NORM;
    end;
  end;
  if order.count > 0 then
    if source[last].ctrl = NORM then
      source[last].ctrl := EOS;
    end;
  end;

  -- an added member waits at the next SQ after the group
  for m: member_t do
    if source[m].ctrl = ADD then
      source[m].sq := n;
    end;
  end;
end;

-- source: procedures and the packet for the next multiframe

procedure send_packet(action: 0..5);
var
  sq: sq_list_t;
  ctrl: ctrl_list_t;
  order: order_t;
  ok: boolean;
begin
  switch action
  case 1:
    -- start adding member 2
    source[2].ctrl := ADD;
    renumber();
    adding := ADD_SENT;
  case 2:
    -- far end answered MST = OK for member 2: it joins as the last member
    source[2].ctrl := EOS;
    source[2].sq := MEMBERS - 1;
    renumber();
    adding := ADD_DONE;
    rs_wait := true;
  case 3:
    -- remove member 0
    source[0].ctrl := IDLE;
    renumber();
    removed := true;
    rs_wait := true;
  case 4:
    -- far end reports member 1 failed
    source[1].ctrl := DNU;
    failed := true;
  case 5:
    -- member 1 recovers
    source[1].ctrl := NORM;
    renumber();
    failed := false;
    recovered := true;
  end;

  -- payload of the next multiframe follows this packet
  for m: member_t do
    sq[m] := source[m].sq;
    ctrl[m] := source[m].ctrl;
  end;
  ok := order_of(sq, ctrl, order);
  assert ok "source gave two carrying members one SQ";
  source_mf := (source_mf + 1) % MF_MOD;
  truth[source_mf] := order;
  hit[source_mf] := false;

  for m: member_t do
    source[m].gid := (source_mf % 2 = 1);
    channel[m][queued[m]] := source[m];
    channel_mf[m][queued[m]] := source_mf;
    queued[m] := queued[m] + 1;
  end;
end;

startstate
begin
  for m: member_t do
    undefine source[m];
    source[m].gid := false;
    source[m].mst := true;
    source[m].rs_ack := false;
  end;
  source[0].ctrl := NORM;
  source[0].sq := 0;
  source[1].ctrl := EOS;
  source[1].sq := 1;
  source[2].ctrl := IDLE;
  source[2].sq := 2;
  source_mf := 0;
  adding := ADD_NONE;
  add_ok := false;
  removed := false;
  failed := false;
  recovered := false;
  rs_wait := false;
  undefine truth;
  undefine hit;
  truth[0].count := 2;
  truth[0].member[0] := 0;
  truth[0].member[1] := 1;
  hit[0] := false;

  undefine channel;
  undefine channel_mf;
  crc_errors := 0;
  lock_losses := 0;
  for m: member_t do
    queued[m] := 0;
    undefine pending[m];
    undefine pending_mf[m];
    pending_valid[m] := false;
    undefine in_force[m];
    in_force[m].sq := source[m].sq;
    in_force[m].ctrl := source[m].ctrl;
    member_mf[m] := 0;
    packet_due[m] := true;
    locked[m] := true;
    previous[m] := source[m].ctrl;
    for k: mf_t do
      undefine table[m][k];
      table[m][k].valid := false;
    end;
  end;
  read_mf := 0;
  aligned := true;
  alignment_losses := 0;
end;

-- source sends the packet that ends in its present multiframe

ruleset action: 0..5 do
  rule "source sends a packet"
    queued[0] < CHANNEL_DEPTH & queued[1] < CHANNEL_DEPTH & queued[2] < CHANNEL_DEPTH
    & (source_mf + MF_MOD - read_mf) % MF_MOD < MF_MOD - 1
    & (action != 1 | adding = ADD_NONE)
    & (action != 2 | (adding = ADD_SENT & add_ok & !rs_wait))
    & (action != 3 | (!removed & !rs_wait))
    & (action != 4 | (!failed & !recovered & carries(source[1].ctrl)))
    & (action != 5 | failed) & !readable()
==>
  begin
    send_packet(action);
  end;
end;

rule "far end answers MST = OK for the added member"
  adding = ADD_SENT & !add_ok & !readable()
==>
begin
  add_ok := true;
end;

rule "far end acknowledges the new sequence (RS-Ack)"
  rs_wait & !readable()
==>
begin
  rs_wait := false;
  for m: member_t do
    source[m].rs_ack := !source[m].rs_ack;
  end;
end;

-- sink, per member: the packet ends at MFI1 = 7 of a multiframe

ruleset m: member_t; crc_error: boolean do
  rule "member packet ends"
    packet_due[m] & queued[m] > 0
    & (!crc_error | crc_errors < MAX_CRC_ERRORS) & !readable()
==>
  var
    k: mf_t;
  begin
    k := channel_mf[m][0];
    assert k = (member_mf[m] + 1) % MF_MOD "packet out of multiframe order";
    if crc_error then
      crc_errors := crc_errors + 1;
      hit[k] := true;
    else
      pending[m].sq := channel[m][0].sq;
      pending[m].ctrl := channel[m][0].ctrl;
      pending_mf[m] := k;
      pending_valid[m] := true;
    end;
    for q: 0..CHANNEL_DEPTH-1 do
      if q + 1 < queued[m] then
        channel[m][q] := channel[m][q + 1];
        channel_mf[m][q] := channel_mf[m][q + 1];
      end;
    end;
    queued[m] := queued[m] - 1;
    undefine channel[m][queued[m]];
    undefine channel_mf[m][queued[m]];
    packet_due[m] := false;
  end;
end;

-- sink, per member: J1 of the next multiframe's first frame

ruleset m: member_t do
  rule "member starts a multiframe"
    !packet_due[m] & !table[m][(member_mf[m] + 1) % MF_MOD].valid & !readable()
==>
  var
    k: mf_t;
  begin
    k := (member_mf[m] + 1) % MF_MOD;
    member_mf[m] := k;
    if pending_valid[m] then
      assert pending_mf[m] = k "pending fields for another multiframe";
      in_force[m].sq := pending[m].sq;
      in_force[m].ctrl := pending[m].ctrl;
      pending_valid[m] := false;
      undefine pending_mf[m];
      undefine pending[m];
    end;

    -- boundary record into the member table
    table[m][k].valid := true;
    table[m][k].sq := in_force[m].sq;
    table[m][k].ctrl := in_force[m].ctrl;
    packet_due[m] := true;
  end;
end;

-- a removed or failed member whose path goes away
ruleset m: member_t do
  rule "member loses multiframe lock"
    locked[m] & lock_losses < MAX_LOCK_LOSSES & !carries(in_force[m].ctrl)
    & !carries(source[m].ctrl) & (source[m].ctrl = IDLE | source[m].ctrl = DNU) & !readable()
==>
  begin
    locked[m] := false;
    lock_losses := lock_losses + 1;
    if BROKEN = 3 then
      aligned := false;
    end;
  end;
end;

-- sink, top: read one multiframe once every member's record is in

-- The scheduler reads a multiframe as soon as it can, so the other rules
-- wait for it.
rule "scheduler reads a multiframe"
  readable()
==>
var
  k: mf_t;
  sq: sq_list_t;
  ctrl: ctrl_list_t;
  order: order_t;
  ok: boolean;
begin
  k := (read_mf + 1) % MF_MOD;
  for m: member_t do
    if BROKEN = 1 then
      sq[m] := in_force[m].sq;
      ctrl[m] := in_force[m].ctrl;
    else
      sq[m] := table[m][k].sq;
      ctrl[m] := table[m][k].ctrl;
    end;
  end;
  ok := order_of(sq, ctrl, order);

  if !ok then
    assert BROKEN != 2 "two carrying members share an SQ in one multiframe";
    assert hit[k] "SQ clash without a CRC error";
    alignment_losses := 1;
  else
    assert same_order(order, truth[k]) | hit[k] "group order differs from the source's";
  end;
  for m: member_t do
    assert legal(previous[m], ctrl[m]) | hit[k] | hit[read_mf]
      "CTRL change that the source never makes";
    previous[m] := ctrl[m];
  end;

  assert aligned "group taken out of alignment by a member that carries no payload";

  for m: member_t do
    undefine table[m][read_mf];
    table[m][read_mf].valid := false;
  end;
  undefine truth[read_mf];
  undefine hit[read_mf];
  read_mf := k;
end;
