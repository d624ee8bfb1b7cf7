const
  -- the interface's 256 and 64 divided by 32, so the window stays a quarter of the sequence space
  SEQ_MOD: 8;
  RETRY_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  FLITS_0: 9;
  FLITS_1: 0;
  MAX_FLITS: 9;
  BOUNCE: 1;
  PROGRESS: 1;

  -- variants, 1 selects the behaviour of the interface
  CURRENT_ACK: 1;
  ACK_IN_WAIT: 1;
  DUPLICATE_ACK: 1;

type
  end_t: 0..1;
  half_t: 0..1;
  seq_t: 0..SEQ_MOD - 1;
  slot_t: 0..RETRY_DEPTH - 1;
  id_t: 0..MAX_FLITS - 1;
  count_t: 0..MAX_FLITS;
  depth_t: 0..CHANNEL_DEPTH;
  fate_t: enum { INTACT, CORRUPTED, LOST };

  half_msg: record
    half: half_t;
    data: boolean;
    nak: boolean;
    seq: seq_t;
    ack: seq_t;
    id: id_t;
  end;

  channel_t: record
    count: depth_t;
    msg: array[0..CHANNEL_DEPTH - 1] of half_msg;
  end;

  slot_entry: record
    busy: boolean;
    id: id_t;
    ack: seq_t;
  end;

  tx_t: record
    next_seq: seq_t;
    acked: seq_t;
    slot: array[slot_t] of slot_entry;
    replaying: boolean;
    replay_request: boolean;
    replay_seq: seq_t;
    mid_flit: boolean;
    second: half_msg;
    issued: count_t;
    remaining: count_t;
  end;

  rx_t: record
    exp_seq: seq_t;
    exp_half: half_t;
    wait: boolean;
    nak_request: boolean;
    ack_pending: boolean;
    check_half1: boolean;
    position: half_t;
  end;

  fabric_t: record
    next_id: count_t;
    half: half_t;
    id: id_t;
  end;

var
  tx: array[end_t] of tx_t;
  rx: array[end_t] of rx_t;
  channel: array[end_t] of channel_t;
  fabric: array[end_t] of fabric_t;
  calm: boolean;

function wrap(value: -3 * SEQ_MOD..3 * SEQ_MOD): seq_t;
begin
  return (value + 4 * SEQ_MOD) % SEQ_MOD;
end;

function outstanding(e: end_t): seq_t;
begin
  return wrap(tx[e].next_seq - tx[e].acked - 1);
end;

function receiver_ack(e: end_t): seq_t;
begin
  return wrap(rx[e].exp_seq - 1);
end;

-- transmitter retirement

procedure retire(e: end_t; a: seq_t);
var s: slot_t;
begin
  while tx[e].acked != a do
    tx[e].acked := wrap(tx[e].acked + 1);
    s := tx[e].acked % RETRY_DEPTH;
    assert tx[e].slot[s].busy "retired slot holds no flit";
    assert tx[e].slot[s].id < fabric[1 - e].next_id "ack retires a flit the far end has not received";
    tx[e].slot[s].busy := false;
    undefine tx[e].slot[s].id;
    undefine tx[e].slot[s].ack;
  end;
end;

procedure take_ack(e: end_t; a: seq_t);
var step: seq_t;
begin
  step := wrap(a - tx[e].acked);
  if step >= 1 & step <= outstanding(e) then
    retire(e, a);
  endif;
end;

procedure take_nak(e: end_t; a: seq_t);
var step: seq_t;
begin
  step := wrap(a - tx[e].acked);
  if step <= outstanding(e) then
    retire(e, a);
    if outstanding(e) > 0 then
      tx[e].replay_request := true;
    endif;
  endif;
end;

-- transmitter sending

procedure push(e: end_t; m: half_msg);
begin
  assert channel[e].count < CHANNEL_DEPTH "channel overflow";
  channel[e].msg[channel[e].count] := m;
  channel[e].count := channel[e].count + 1;
end;

procedure send_first(e: end_t; data: boolean; nak: boolean; seq: seq_t; ack: seq_t; id: id_t);
var m: half_msg;
begin
  m.half := 0;
  m.data := data;
  m.nak := nak;
  m.ack := ack;
  if data then
    m.seq := seq;
    m.id := id;
  else
    undefine m.seq;
    undefine m.id;
  endif;
  push(e, m);

  m.half := 1;
  undefine m.nak;
  undefine m.ack;
  tx[e].second := m;
  tx[e].mid_flit := true;
  rx[e].ack_pending := false;
end;

procedure send_control(e: end_t; nak: boolean);
begin
  send_first(e, false, nak, 0, receiver_ack(e), 0);
end;

procedure send_data(e: end_t; seq: seq_t);
var s: slot_t;
    ack: seq_t;
begin
  s := seq % RETRY_DEPTH;
  if CURRENT_ACK = 1 then
    ack := receiver_ack(e);
  else
    ack := tx[e].slot[s].ack;
  endif;
  send_first(e, true, false, seq, ack, tx[e].slot[s].id);
end;

function data_due(e: end_t; offer: boolean): boolean;
begin
  return tx[e].replay_request | tx[e].replaying
       | (offer & tx[e].remaining > 0 & outstanding(e) < RETRY_DEPTH);
end;

-- receiver

procedure nak_and_wait(e: end_t);
begin
  if !rx[e].wait then
    rx[e].wait := true;
    rx[e].nak_request := true;
  endif;
end;

procedure release(e: end_t; m: half_msg);
begin
  if m.half = 0 then
    assert fabric[e].half = 0 "half 0 released while half 1 is due";
    assert m.id = fabric[e].next_id "flit lost, repeated or out of order";
    fabric[e].half := 1;
    fabric[e].id := m.id;
  else
    assert fabric[e].half = 1 "half 1 released without its half 0";
    assert m.id = fabric[e].id "half 1 paired with another flit's half 0";
    fabric[e].half := 0;
    fabric[e].next_id := m.id + 1;
    undefine fabric[e].id;
  endif;
  rx[e].wait := false;
end;

procedure first_half(e: end_t; m: half_msg; fate: fate_t; room: boolean);
var distance: seq_t;
begin
  rx[e].check_half1 := false;
  if fate = LOST then return; endif;
  if fate = CORRUPTED then
    nak_and_wait(e);
    return;
  endif;

  if !m.data then
    if m.nak then
      take_nak(e, m.ack);
    elsif ACK_IN_WAIT = 1 | !rx[e].wait then
      take_ack(e, m.ack);
    endif;
    return;
  endif;

  if ACK_IN_WAIT = 1 | !rx[e].wait then
    take_ack(e, m.ack);
  endif;
  distance := wrap(m.seq - rx[e].exp_seq);
  if distance >= SEQ_MOD / 2 then
    if DUPLICATE_ACK = 1 then
      rx[e].ack_pending := true;
    endif;
  elsif distance > 0 then
    nak_and_wait(e);
  elsif rx[e].exp_half = 1 then
    rx[e].check_half1 := true;
  elsif room then
    release(e, m);
    rx[e].exp_half := 1;
    rx[e].check_half1 := true;
  else
    nak_and_wait(e);
  endif;
end;

procedure second_half(e: end_t; m: half_msg; fate: fate_t; room: boolean);
begin
  if !rx[e].check_half1 then return; endif;
  rx[e].check_half1 := false;
  if fate = LOST then return; endif;

  if !m.data then
    error "control half 1 follows an expected half 0";
  elsif m.seq != rx[e].exp_seq then
    error "half 1 of another flit follows an expected half 0";
  endif;
  if fate = CORRUPTED | !room then
    nak_and_wait(e);
  else
    release(e, m);
    rx[e].exp_seq := wrap(rx[e].exp_seq + 1);
    rx[e].exp_half := 0;
    rx[e].ack_pending := true;
  endif;
end;

-- link clear

procedure clear_end(e: end_t);
begin
  tx[e].next_seq := 0;
  tx[e].acked := SEQ_MOD - 1;
  for s: slot_t do
    tx[e].slot[s].busy := false;
    undefine tx[e].slot[s].id;
    undefine tx[e].slot[s].ack;
  end;
  tx[e].replaying := false;
  tx[e].replay_request := false;
  undefine tx[e].replay_seq;
  tx[e].mid_flit := false;
  undefine tx[e].second;
  tx[e].issued := 0;

  rx[e].exp_seq := 0;
  rx[e].exp_half := 0;
  rx[e].wait := false;
  rx[e].nak_request := false;
  rx[e].ack_pending := false;
  rx[e].check_half1 := false;
  rx[e].position := 0;

  channel[e].count := 0;
  undefine channel[e].msg;
end;

startstate
begin
  tx[0].remaining := FLITS_0;
  tx[1].remaining := FLITS_1;
  for e: end_t do
    clear_end(e);
    fabric[e].next_id := 0;
    fabric[e].half := 0;
    undefine fabric[e].id;
  end;
  calm := false;
end;

-- transmitter rules

ruleset e: end_t do

  rule "send half 1"
    tx[e].mid_flit & channel[e].count < CHANNEL_DEPTH
  ==>
  begin
    push(e, tx[e].second);
    tx[e].mid_flit := false;
    undefine tx[e].second;
  end;

  ruleset offer: boolean do
    rule "flit boundary"
      !tx[e].mid_flit & channel[e].count < CHANNEL_DEPTH
      & (rx[e].nak_request | data_due(e, offer) | rx[e].ack_pending)
    ==>
    var s: slot_t;
        seq: seq_t;
    begin
      if rx[e].nak_request then
        rx[e].nak_request := false;
        send_control(e, true);
        return;
      endif;

      if tx[e].replay_request then
        tx[e].replay_request := false;
        tx[e].replaying := true;
        tx[e].replay_seq := wrap(tx[e].acked + 1);
      endif;
      if tx[e].replaying then
        if wrap(tx[e].replay_seq - tx[e].acked - 1) > outstanding(e) then
          tx[e].replay_seq := wrap(tx[e].acked + 1);
        endif;
        if tx[e].replay_seq = tx[e].next_seq then
          tx[e].replaying := false;
          undefine tx[e].replay_seq;
        else
          seq := tx[e].replay_seq;
          tx[e].replay_seq := wrap(seq + 1);
          send_data(e, seq);
          return;
        endif;
      endif;

      if offer & tx[e].remaining > 0 & outstanding(e) < RETRY_DEPTH then
        seq := tx[e].next_seq;
        s := seq % RETRY_DEPTH;
        assert !tx[e].slot[s].busy "retry slot reused while outstanding";
        tx[e].slot[s].busy := true;
        tx[e].slot[s].id := tx[e].issued;
        if CURRENT_ACK = 1 then
          undefine tx[e].slot[s].ack;
        else
          tx[e].slot[s].ack := receiver_ack(e);
        endif;
        tx[e].issued := tx[e].issued + 1;
        tx[e].remaining := tx[e].remaining - 1;
        tx[e].next_seq := wrap(seq + 1);
        send_data(e, seq);
        return;
      endif;

      if rx[e].ack_pending then
        send_control(e, false);
      endif;
    end;
  end;

  -- any delay up to REPLAY_TIMEOUT is allowed, so the timer fires nondeterministically
  rule "replay timeout"
    outstanding(e) > 0 & !tx[e].replaying & !tx[e].replay_request
  ==>
  begin
    tx[e].replay_request := true;
  end;

end;

-- receiver rules

ruleset e: end_t; fate: fate_t; room: boolean do
  rule "receive half"
    channel[1 - e].count > 0 & (!calm | (fate = INTACT & room))
  ==>
  var m: half_msg;
  begin
    m := channel[1 - e].msg[0];
    for i: 0..CHANNEL_DEPTH - 2 do
      channel[1 - e].msg[i] := channel[1 - e].msg[i + 1];
    end;
    channel[1 - e].count := channel[1 - e].count - 1;
    undefine channel[1 - e].msg[channel[1 - e].count];

    if m.half != rx[e].position then
      error "half arrives out of its framing position";
    endif;
    rx[e].position := 1 - rx[e].position;

    if m.half = 0 then
      first_half(e, m, fate, room);
    else
      second_half(e, m, fate, room);
    endif;
  end;
end;

-- link and environment

rule "link down and up"
  BOUNCE = 1 & !calm
==>
begin
  for e: end_t do
    if fabric[e].half = 1 then
      fabric[e].half := 0;
      undefine fabric[e].id;
    endif;
    fabric[e].next_id := 0;
    clear_end(e);
  end;
end;

-- from here on no half is lost, corrupted or refused and the link stays up
rule "calm"
  PROGRESS = 1 & !calm
==>
begin
  calm := true;
end;

invariant "window within the retry buffer"
  forall e: end_t do outstanding(e) <= RETRY_DEPTH end;

liveness "every sent flit delivered and acked"
  PROGRESS = 0 | forall e: end_t do
    outstanding(e) = 0 & !tx[e].mid_flit & fabric[1 - e].next_id = tx[e].issued
  end;
