const
  FIFO_HALVES: 2;
  RETRY_DEPTH: 2;
  TAG_MOD: 4;

  -- the two sides share no state, so each can be checked alone
  CHECK_RECEIVE: 1;
  CHECK_RETRY: 1;

  -- 1 runs both links at full input rate on different stacks
  STREAM: 0;

  -- variants, 1 selects the behaviour of the interface
  LOOKAHEAD: 1;
  REPLAY_AFTER_WRITE: 1;
  ROOM_AFTER_READ: 1;

type
  link_id: 0..1;
  stack_t: 0..1;
  half_t: 0..1;
  tag_t: 0..TAG_MOD - 1;
  slot_t: 0..RETRY_DEPTH - 1;
  beat_t: 0..3;

  entry_t: record
    stack: stack_t;
    half: half_t;
    tag: tag_t;
    age: 0..2;
  end;

  link_t: record
    in_second: boolean;
    in_stack: stack_t;
    exp_half: half_t;
    flit_stack: stack_t;
    fifo_count: 0..FIFO_HALVES;
    fifo: array[0..FIFO_HALVES - 1] of entry_t;
    second_due: boolean;
    out: entry_t;
    requesting: boolean;
    request: stack_t;
    grant: array[stack_t] of boolean;
    release_tag: array[stack_t] of tag_t;
    deliver_tag: array[stack_t] of tag_t;
  end;

  port_t: record
    second_due: boolean;
    link: link_id;
    tag: tag_t;
  end;

  slot_entry: record
    held: boolean;
    written: boolean;
  end;

  retry_t: record
    slot: array[slot_t] of slot_entry;
    oldest: slot_t;
    count: 0..RETRY_DEPTH;
    writing: boolean;
    write_beat: beat_t;
    replay_request: boolean;
    replaying: boolean;
    read_index: 0..RETRY_DEPTH;
    read_slot: slot_t;
    read_beat: beat_t;
  end;

var
  link: array[link_id] of link_t;
  owner: array[stack_t] of link_id;
  port: array[stack_t] of port_t;
  retry: retry_t;

function beats_held(l: link_id): 0..2 * FIFO_HALVES + 1;
begin
  return 2 * link[l].fifo_count + (link[l].second_due ? 1 : 0);
end;

procedure pop(l: link_id);
begin
  for i: 0..FIFO_HALVES - 2 do
    link[l].fifo[i] := link[l].fifo[i + 1];
  end;
  link[l].fifo_count := link[l].fifo_count - 1;
  undefine link[l].fifo[link[l].fifo_count];
end;

procedure drive(l: link_id; s: stack_t; first: boolean; e: entry_t; var used: array[stack_t] of boolean);
begin
  assert !used[s] "two links drive one fabric port in a cycle";
  used[s] := true;
  if port[s].second_due then
    assert !first & port[s].link = l & port[s].tag = e.tag "a half's second beat is not in the next cycle";
  else
    assert first "second beat without a first beat on the port";
  endif;

  if first then
    assert e.tag = link[l].deliver_tag[s] "half out of order or lost on its stack";
    port[s].second_due := true;
    port[s].link := l;
    port[s].tag := e.tag;
  else
    link[l].deliver_tag[s] := (link[l].deliver_tag[s] + 1) % TAG_MOD;
    port[s].second_due := false;
    undefine port[s].link;
    undefine port[s].tag;
  endif;
end;

-- retry buffer of one link, transmit side

procedure retry_cycle(txl_valid: boolean; nak: boolean; ack: boolean);
var read, write: boolean;
    s: slot_t;
begin
  read := false;
  write := false;

  -- replay start at a flit boundary
  if retry.replay_request
     & ((retry.replaying & retry.read_beat = 0)
        | (!retry.replaying
           & (!retry.writing | (REPLAY_AFTER_WRITE = 0 & retry.write_beat = 3 & txl_valid)))) then
    retry.replay_request := false;
    retry.replaying := true;
    retry.read_index := 0;
    retry.read_beat := 0;
  endif;
  if retry.replaying & retry.read_beat = 0 then
    if retry.read_index >= retry.count then
      retry.replaying := false;
      undefine retry.read_index;
      undefine retry.read_slot;
      undefine retry.read_beat;
    else
      retry.read_slot := (retry.oldest + retry.read_index) % RETRY_DEPTH;
      retry.read_index := retry.read_index + 1;
    endif;
  endif;

  -- read port
  if retry.replaying then
    assert retry.slot[retry.read_slot].written "replay reads a flit before its last beat is written";
    read := true;
    retry.read_beat := (retry.read_beat + 1) % 4;
  endif;

  -- write port, ready low at a flit boundary while a replay runs or is due
  if txl_valid & (retry.writing
                  | (!retry.replaying & !retry.replay_request & retry.count < RETRY_DEPTH)) then
    write := true;
    if !retry.writing then
      s := (retry.oldest + retry.count) % RETRY_DEPTH;
      assert !retry.slot[s].held "retry slot reused while outstanding";
      retry.slot[s].held := true;
      retry.slot[s].written := false;
      retry.count := retry.count + 1;
      retry.writing := true;
      retry.write_beat := 0;
    endif;
    if retry.write_beat = 3 then
      retry.slot[(retry.oldest + retry.count - 1) % RETRY_DEPTH].written := true;
      retry.writing := false;
      retry.write_beat := 0;
    else
      retry.write_beat := retry.write_beat + 1;
    endif;
  endif;

  assert !(read & write) "retry buffer read and written in one cycle";

  -- nak and ack from the receiver
  if nak & retry.count > 0 then
    retry.replay_request := true;
  endif;
  if ack & retry.count > 0 & !(retry.writing & retry.count = 1) then
    retry.slot[retry.oldest].held := false;
    retry.oldest := (retry.oldest + 1) % RETRY_DEPTH;
    retry.count := retry.count - 1;
    if retry.replaying & retry.read_index > 0 then
      retry.read_index := retry.read_index - 1;
    endif;
  endif;
end;

-- parameters that cannot matter in a cycle are held at one value
function input_used(l: link_id; valid: boolean; pass: boolean; stack: stack_t): boolean;
begin
  if !valid then
    return pass & stack = 0;
  elsif !link[l].in_second then
    return pass & (link[l].exp_half = 0 | stack = 0);
  else
    return stack = 0;
  endif;
end;

startstate
begin
  for l: link_id do
    link[l].in_second := false;
    undefine link[l].in_stack;
    link[l].exp_half := 0;
    undefine link[l].flit_stack;
    link[l].fifo_count := 0;
    undefine link[l].fifo;
    link[l].second_due := false;
    undefine link[l].out;
    link[l].requesting := false;
    undefine link[l].request;
    for s: stack_t do
      link[l].grant[s] := (s = l);
      link[l].release_tag[s] := 0;
      link[l].deliver_tag[s] := 0;
    end;
  end;
  for s: stack_t do
    owner[s] := s;
    port[s].second_due := false;
    undefine port[s].link;
    undefine port[s].tag;
  end;

  for s: slot_t do
    retry.slot[s].held := false;
    retry.slot[s].written := false;
  end;
  retry.oldest := 0;
  retry.count := 0;
  retry.writing := false;
  retry.write_beat := 0;
  retry.replay_request := false;
  retry.replaying := false;
  undefine retry.read_index;
  undefine retry.read_slot;
  undefine retry.read_beat;
end;

-- one firing is one clk cycle of the pair of links and of the retry buffer
ruleset valid0: boolean; pass0: boolean; stack0: stack_t;
        valid1: boolean; pass1: boolean; stack1: stack_t;
        txl_valid: boolean; nak: boolean; ack: boolean do
  rule "cycle"
    input_used(0, valid0, pass0, stack0) & input_used(1, valid1, pass1, stack1)
    & (CHECK_RECEIVE = 1 | (!valid0 & !valid1))
    & (CHECK_RETRY = 1 | (!txl_valid & !nak & !ack))
    & (!nak | retry.count > 0) & (!ack | (retry.count > 0 & !(retry.writing & retry.count = 1)))
    & (STREAM = 0 | (valid0 & pass0 & valid1 & pass1
                     & (link[1].in_second | link[1].exp_half = 1 | stack1 != stack0)))
  ==>
  var valid, pass: array[link_id] of boolean;
      stack: array[link_id] of stack_t;
      used: array[stack_t] of boolean;
      started: array[link_id] of boolean;
      drove: array[link_id] of boolean;
      room: array[link_id] of boolean;
      next_request: array[link_id] of boolean;
      next_stack: array[link_id] of stack_t;
      e: entry_t;
      s: stack_t;
      o: link_id;
  begin
    valid[0] := valid0; pass[0] := pass0; stack[0] := stack0;
    valid[1] := valid1; pass[1] := pass1; stack[1] := stack1;
    for t: stack_t do used[t] := false; end;

    -- dlv output stage
    for l: link_id do
      started[l] := false;
      drove[l] := link[l].second_due;
      if link[l].second_due then
        drive(l, link[l].out.stack, false, link[l].out, used);
        link[l].second_due := false;
        undefine link[l].out;
      elsif link[l].fifo_count > 0 then
        e := link[l].fifo[0];
        if link[l].requesting & link[l].request = e.stack & link[l].grant[e.stack] then
          drive(l, e.stack, true, e, used);
          pop(l);
          link[l].out := e;
          link[l].second_due := true;
          started[l] := true;
          drove[l] := true;
        endif;
      endif;
      if STREAM = 1 & !drove[l] & link[l].fifo_count > 0 then
        assert link[l].fifo[0].age < 2 "half waits two cycles at an idle output on its own stack";
      endif;
    end;
    for t: stack_t do
      if port[t].second_due & !used[t] then
        error "second beat missing on a port";
      endif;
    end;

    -- a beat read in this cycle frees its place for a write in the same cycle
    for l: link_id do
      room[l] := beats_held(l) + 2 <= 2 * FIFO_HALVES;
      if ROOM_AFTER_READ = 0 & drove[l] then
        room[l] := beats_held(l) + 1 + 2 <= 2 * FIFO_HALVES;
      endif;
    end;

    -- dlv_req for the next cycle
    for l: link_id do
      next_request[l] := false;
      undefine next_stack[l];
      if LOOKAHEAD = 1 then
        if link[l].fifo_count > 0 then
          next_request[l] := true;
          next_stack[l] := link[l].fifo[0].stack;
        endif;
      else
        if started[l] then
          next_request[l] := true;
          next_stack[l] := link[l].out.stack;
        elsif link[l].fifo_count > 0 then
          next_request[l] := true;
          next_stack[l] := link[l].fifo[0].stack;
        endif;
      endif;
    end;

    -- switch ownership and registered grant
    for t: stack_t do
      s := t;
      o := 1 - owner[s];
      for l: link_id do
        link[l].grant[s] := owner[s] = l;
      end;
      if next_request[o] & next_stack[o] = s
         & ((started[owner[s]] & link[owner[s]].out.stack = s)
            | !(next_request[owner[s]] & next_stack[owner[s]] = s)) then
        owner[s] := o;
      endif;
    end;
    for l: link_id do
      link[l].requesting := next_request[l];
      if next_request[l] then
        link[l].request := next_stack[l];
      else
        undefine link[l].request;
      endif;
    end;

    -- receive and release
    for l: link_id do
      for i: 0..FIFO_HALVES - 1 do
        if i < link[l].fifo_count then
          if link[l].fifo[i].age < 2 then
            link[l].fifo[i].age := link[l].fifo[i].age + 1;
          endif;
        endif;
      end;

      if valid[l] then
        if !link[l].in_second then
          link[l].in_second := true;
          if link[l].exp_half = 0 then
            link[l].in_stack := stack[l];
          else
            link[l].in_stack := link[l].flit_stack;
          endif;
        else
          link[l].in_second := false;
          if STREAM = 1 then
            assert room[l] "half dropped for want of fifo room at full input rate";
          endif;
          if pass[l] & room[l] then
            s := link[l].in_stack;
            e.stack := s;
            e.half := link[l].exp_half;
            e.tag := link[l].release_tag[s];
            e.age := 0;
            link[l].release_tag[s] := (link[l].release_tag[s] + 1) % TAG_MOD;
            link[l].fifo[link[l].fifo_count] := e;
            link[l].fifo_count := link[l].fifo_count + 1;
            if link[l].exp_half = 0 then
              link[l].exp_half := 1;
              link[l].flit_stack := s;
            else
              link[l].exp_half := 0;
              undefine link[l].flit_stack;
            endif;
          endif;
          undefine link[l].in_stack;
        endif;
      endif;
    end;

    retry_cycle(txl_valid, nak, ack);
  end;
end;
