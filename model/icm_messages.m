-- key J only competes for K's contexts, so it sends no frame events

const
  CONTEXTS: 2;

type
  key_t: enum { KEY_K, KEY_J };
  index_t: 0..CONTEXTS-1;
  port_t: enum { PORT_INSERT, PORT_COMPLETE, PORT_EVENT };
  bit_t: 0..1;

  -- (free, armed) of a context: 10, 00, 01, 11
  context_state_t: enum { CTX_FREE, CTX_HELD, CTX_ARMED, CTX_DETECTED };

  request_t: record
    valid: boolean;
    key: key_t;
    timed: boolean;
    state: bit_t;
  end;

  table_entry_t: record
    valid: boolean;
    index: index_t;
  end;

  context_t: record
    state: bit_t;
    events: bit_t;
  end;

  reference_t: record
    live: boolean;
    state: bit_t;
    events: bit_t;
  end;

  expiry_t: record
    valid: boolean;
    index: index_t;
    reallocated: boolean;
    rearmed: boolean;
  end;

  in_flight_t: record
    valid: boolean;
    index: index_t;
  end;

var
  port: array [port_t] of request_t;

  table: array [key_t] of table_entry_t;
  context: array [index_t] of context_t;
  reference: array [key_t] of reference_t;

  timer: array [index_t] of context_state_t;
  due: array [index_t] of boolean;
  release: array [index_t] of boolean;

  flag: array [index_t] of boolean;
  written: array [index_t] of boolean;

  queue: expiry_t;
  in_flight: in_flight_t;
  top: expiry_t;
  ack: boolean;

-- expiry outstanding for an index: queued in the shard or not yet acknowledged
function pending(i: index_t): boolean;
begin
  return (queue.valid & queue.index = i) | (in_flight.valid & in_flight.index = i);
end;

function allocatable(i: index_t): boolean;
begin
  return timer[i] = CTX_FREE;
end;

function any_allocatable(): boolean;
begin
  return exists i: index_t do allocatable(i) end;
end;

function needs_context(p: port_t): boolean;
begin
  return p = PORT_INSERT & port[p].valid & !table[port[p].key].valid & any_allocatable();
end;

procedure note_write(i: index_t);
begin
  if flag[i] then
    written[i] := true;
  end;
end;

procedure mark_expiries(i: index_t; reallocated: boolean);
begin
  if queue.valid & queue.index = i then
    if reallocated then queue.reallocated := true; else queue.rearmed := true; end;
  end;
  if top.valid & top.index = i then
    if reallocated then top.reallocated := true; else top.rearmed := true; end;
  end;
end;

procedure check_data(k: key_t; i: index_t);
begin
  assert context[i].state = reference[k].state "response state differs from the serial order";
  assert context[i].events = reference[k].events "response events differ from the serial order";
end;

procedure free_context(i: index_t);
begin
  timer[i] := CTX_FREE;
  undefine due[i];
  undefine context[i];
  note_write(i);
end;

-- insert
procedure do_insert(k: key_t; timed: boolean; state: bit_t; i: index_t);
begin
  if table[k].valid then
    assert reference[k].live "duplicate for a key that is not live";
    check_data(k, table[k].index);
  elsif !any_allocatable() then
    assert !reference[k].live "table full for a live key";
  else
    assert !reference[k].live "insert ok for a live key";
    assert timer[i] = CTX_FREE & !pending(i) "context allocated twice";
    table[k].valid := true;
    table[k].index := i;
    context[i].state := state;
    context[i].events := 0;
    reference[k].live := true;
    reference[k].state := state;
    reference[k].events := 0;
    if timed then
      timer[i] := CTX_ARMED;
      due[i] := false;
    else
      timer[i] := CTX_HELD;
      undefine due[i];
    end;
    note_write(i);
    mark_expiries(i, true);
  end;
end;

-- frame event, with or without rearm
procedure do_event(k: key_t; rearm: boolean; state: bit_t);
var i: index_t;
begin
  if !table[k].valid then
    assert !reference[k].live "not found for a live key";
  else
    i := table[k].index;
    assert timer[i] != CTX_FREE "event for a free context";
    context[i].state := state;
    context[i].events := (context[i].events + 1) % 2;
    reference[k].state := state;
    reference[k].events := (reference[k].events + 1) % 2;
    check_data(k, i);
    if rearm then
      if pending(i) then
        -- refused with EXPIRED
        assert timer[i] = CTX_HELD "expiry outstanding for an armed context";
      else
        timer[i] := CTX_ARMED;
        due[i] := false;
        note_write(i);
        mark_expiries(i, false);
      end;
    end;
  end;
end;

-- completion
procedure do_complete(k: key_t);
var i: index_t;
begin
  if !table[k].valid then
    assert !reference[k].live "not found for a live key";
  else
    i := table[k].index;
    assert timer[i] != CTX_FREE "completion of a free context";
    check_data(k, i);
    table[k].valid := false;
    undefine table[k].index;
    reference[k].live := false;
    undefine reference[k].state;
    undefine reference[k].events;
    if pending(i) then
      -- released by exp_ack
      assert timer[i] = CTX_HELD "expiry outstanding for an armed context";
      release[i] := true;
    else
      free_context(i);
    end;
  end;
end;

startstate
begin
  for p: port_t do
    port[p].valid := false;
    undefine port[p].key;
    undefine port[p].timed;
    undefine port[p].state;
  end;
  for k: key_t do
    table[k].valid := false;
    undefine table[k].index;
    reference[k].live := false;
    undefine reference[k].state;
    undefine reference[k].events;
  end;
  for i: index_t do
    undefine context[i];
    timer[i] := CTX_FREE;
    undefine due[i];
    release[i] := false;
    flag[i] := false;
    undefine written[i];
  end;
  queue.valid := false;
  undefine queue.index;
  undefine queue.reallocated;
  undefine queue.rearmed;
  in_flight.valid := false;
  undefine in_flight.index;
  top.valid := false;
  undefine top.index;
  undefine top.reallocated;
  undefine top.rearmed;
  ack := false;
end;

-- requests at the ports
ruleset k: key_t; timed: boolean; state: bit_t do
  rule "insert request"
    !port[PORT_INSERT].valid & (k = KEY_K | state = 1)
  ==>
  begin
    port[PORT_INSERT].valid := true;
    port[PORT_INSERT].key := k;
    port[PORT_INSERT].timed := timed;
    port[PORT_INSERT].state := state;
  end;

  rule "event request"
    !port[PORT_EVENT].valid & k = KEY_K
  ==>
  begin
    port[PORT_EVENT].valid := true;
    port[PORT_EVENT].key := k;
    port[PORT_EVENT].timed := timed;
    port[PORT_EVENT].state := state;
  end;

  rule "completion request"
    !port[PORT_COMPLETE].valid & !timed & state = 0
  ==>
  begin
    port[PORT_COMPLETE].valid := true;
    port[PORT_COMPLETE].key := k;
  end;
end;

-- shard input arbiter: any waiting port goes next
ruleset p: port_t; i: index_t do
  rule "shard executes"
    port[p].valid & (needs_context(p) ? allocatable(i) : i = 0)
  ==>
  begin
    switch p
      case PORT_INSERT:
        do_insert(port[p].key, port[p].timed, port[p].state, i);
      case PORT_EVENT:
        do_event(port[p].key, port[p].timed, port[p].state);
      case PORT_COMPLETE:
        do_complete(port[p].key);
    end;
    port[p].valid := false;
    undefine port[p].key;
    undefine port[p].timed;
    undefine port[p].state;
  end;
end;

ruleset i: index_t do
  -- tick passes the stamp
  rule "deadline passes"
    timer[i] = CTX_ARMED & !due[i]
  ==>
  begin
    due[i] := true;
  end;

  -- sweep read of the stamp and state
  rule "sweeper reads"
    !flag[i] & ((timer[i] = CTX_ARMED & due[i]) | timer[i] = CTX_DETECTED)
  ==>
  begin
    flag[i] := true;
    written[i] := false;
  end;

  -- requalify, then queue or mark 11
  rule "sweeper settles"
    flag[i]
  ==>
  begin
    flag[i] := false;
    if !written[i] then
      assert (timer[i] = CTX_ARMED & due[i]) | timer[i] = CTX_DETECTED "flag without an expired stamp";
      if !queue.valid then
        assert due[i] "expiry queued for a stamp that has not passed";
        queue.valid := true;
        queue.index := i;
        queue.reallocated := false;
        queue.rearmed := false;
        timer[i] := CTX_HELD;
        undefine due[i];
      elsif timer[i] = CTX_ARMED then
        timer[i] := CTX_DETECTED;
      end;
    end;
    undefine written[i];
  end;
end;

-- partition pins: exp_valid and exp_ready, in-flight list of one
rule "shard hands expiry to top"
  queue.valid & !in_flight.valid
==>
begin
  in_flight.valid := true;
  in_flight.index := queue.index;
  top := queue;
  queue.valid := false;
  undefine queue.index;
  undefine queue.reallocated;
  undefine queue.rearmed;
end;

-- top exp port accepted by the user
rule "user accepts expiry"
  top.valid
==>
begin
  assert !top.reallocated "expiry names a context allocated again";
  assert !top.rearmed "expiry delivered after a successful rearm";
  assert !ack "exp_ack already in flight";
  ack := true;
  top.valid := false;
  undefine top.index;
  undefine top.reallocated;
  undefine top.rearmed;
end;

-- exp_ack reaches the shard
rule "shard takes exp_ack"
  ack
==>
var i: index_t;
begin
  assert in_flight.valid "exp_ack with no expiry in flight";
  ack := false;
  i := in_flight.index;
  in_flight.valid := false;
  undefine in_flight.index;
  if release[i] then
    release[i] := false;
    free_context(i);
  end;
end;

invariant "a context is held by one key"
  !(table[KEY_K].valid & table[KEY_J].valid & table[KEY_K].index = table[KEY_J].index);

invariant "a held context is allocated"
  forall k: key_t do table[k].valid -> timer[table[k].index] != CTX_FREE end;

invariant "no context is lost"
  forall i: index_t do
    timer[i] != CTX_FREE -> (release[i] | exists k: key_t do table[k].valid & table[k].index = i end)
  end;

invariant "release waits for an outstanding expiry"
  forall i: index_t do
    release[i] -> (pending(i) & !exists k: key_t do table[k].valid & table[k].index = i end)
  end;

invariant "an outstanding expiry holds its context"
  forall i: index_t do pending(i) -> timer[i] = CTX_HELD end;

invariant "one outstanding expiry per context"
  !(queue.valid & in_flight.valid & queue.index = in_flight.index);

invariant "reference and table agree"
  forall k: key_t do reference[k].live = table[k].valid end;

liveness "expiries drain"
  !queue.valid & !in_flight.valid & !ack &
  forall i: index_t do !flag[i] & timer[i] != CTX_DETECTED & !(timer[i] = CTX_ARMED & due[i]) end;
