-- ============================================================================
-- job_lifecycle.m  Job lifecycle from dispatch to retire
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  ENGINES      : 2;
  CREDITS      : 2;
  WINDOW_DEPTH : 3;
  FRONT_DEPTH  : 1;
  AGES         : WINDOW_DEPTH + FRONT_DEPTH;

  -- Set to true to let a stray status word sampled in the cycle that beat 3
  -- takes its tag be matched after the allocation. The block cannot tell such
  -- a word from a real status, so the model then fails the data check.
  STRAY_AT_ALLOCATION : false;

type
  engine_t  : 0..ENGINES-1;
  credit_t  : 0..CREDITS;
  slot_t    : 0..CREDITS-1;
  tag_t     : 0..WINDOW_DEPTH-1;
  count_t   : 0..WINDOW_DEPTH;
  front_t   : 0..FRONT_DEPTH-1;
  front_n_t : 0..FRONT_DEPTH;

  -- A job is named by its age: its distance in ring order from the oldest
  -- record not yet retired. Ages go down by one at every retire, which keeps
  -- the state free of an absolute sequence number.
  age_t     : 0..AGES-1;

  -- A stopped job stands for FORMAT, LINE_ERROR, KEY_ERROR, MALFORMED and
  -- STEP_LIMIT, which all reach dispatch with their error already set.
  kind_t    : enum { GOOD, STOPPED };
  outcome_t : enum { OK, TABLE_ERROR, DISABLED, STOP_ERROR };

  job_t : record
    engine : engine_t;
    kind   : kind_t;
  end;

  -- Window entry
  entry_state_t : enum { FREE, WAITING, DONE };
  entry_t : record
    state      : entry_state_t;
    age        : age_t;
    outcome    : outcome_t;
    has_status : boolean;
    status_of  : age_t;
  end;

  -- Engine input buffer, in arrival order, one place per credit
  message_t : record
    age   : age_t;
    tag   : tag_t;
    abort : boolean;
  end;

  engine_state_t : record
    open     : boolean;
    open_age : age_t;
    count    : credit_t;
    queue    : array [slot_t] of message_t;
  end;

  -- Status owed by an engine after it took a message, one per tag
  owed_t : record
    valid : boolean;
    age   : age_t;
  end;

  -- Status input register
  status_t : record
    valid : boolean;
    stray : boolean;
    age   : age_t;
    tag   : tag_t;
  end;

var
  -- Front end, in ring order behind the window
  front        : array [front_t] of job_t;
  front_count  : front_n_t;

  -- Dispatch
  enable       : array [engine_t] of boolean;
  credits      : array [engine_t] of credit_t;
  sending      : boolean;

  -- Engines
  engine       : array [engine_t] of engine_state_t;
  owed         : array [engine_t] of array [tag_t] of owed_t;

  -- Tracker
  window       : array [tag_t] of entry_t;
  window_head  : tag_t;
  window_count : count_t;
  status       : status_t;
  output_valid : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function window_tail() : tag_t;
begin
  return (window_head + window_count) % WINDOW_DEPTH;
end;

function holders(t : tag_t) : 0..ENGINES*(CREDITS+1)+1;
var n : 0..ENGINES*(CREDITS+1)+1;
begin
  n := 0;
  for e : engine_t do
    for s : slot_t do
      if s < engine[e].count then
        if engine[e].queue[s].tag = t & !engine[e].queue[s].abort then
          n := n + 1;
        endif;
      endif;
    end;
    if owed[e][t].valid then
      n := n + 1;
    endif;
  end;
  if status.valid & !status.stray & status.tag = t then
    n := n + 1;
  endif;
  return n;
end;

function held(e : engine_t) : 0..CREDITS+1;
begin
  if engine[e].open then
    return engine[e].count + 1;
  endif;
  return engine[e].count;
end;

procedure pop_front();
begin
  for i : front_t do
    if i < FRONT_DEPTH-1 then
      front[i] := front[i+1];
    endif;
  end;
  undefine front[FRONT_DEPTH-1];
  front_count := front_count - 1;
end;

procedure allocate(outcome : outcome_t);
var t : tag_t;
begin
  t := window_tail();
  assert window[t].state = FREE "allocation of a busy window entry";
  window[t].age := window_count;
  window[t].outcome := outcome;
  window[t].has_status := false;
  undefine window[t].status_of;
  if outcome = OK then
    window[t].state := WAITING;
  else
    window[t].state := DONE;
  endif;
  window_count := window_count + 1;
end;

procedure return_credit(e : engine_t);
begin
  assert credits[e] < CREDITS "credit returned beyond the initial count";
  credits[e] := credits[e] + 1;
end;

procedure age_everything();
begin
  for t : tag_t do
    if window[t].state != FREE then
      window[t].age := window[t].age - 1;
      if window[t].has_status then
        window[t].status_of := window[t].status_of - 1;
      endif;
    endif;
  end;
  for e : engine_t do
    if engine[e].open then
      engine[e].open_age := engine[e].open_age - 1;
    endif;
    for s : slot_t do
      if s < engine[e].count then
        if isundefined(engine[e].queue[s].age) then
        elsif engine[e].queue[s].age = 0 then
          -- An aborted message may outlive its record in the engine buffer
          assert engine[e].queue[s].abort "message of a retired job";
          undefine engine[e].queue[s].age;
        else
          engine[e].queue[s].age := engine[e].queue[s].age - 1;
        endif;
      endif;
    end;
    for t : tag_t do
      if owed[e][t].valid then
        assert owed[e][t].age > 0 "status owed to a retired job";
        owed[e][t].age := owed[e][t].age - 1;
      endif;
    end;
  end;
  if status.valid & !status.stray then
    assert status.age > 0 "status of a retired job";
    status.age := status.age - 1;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine front;
  front_count := 0;
  for e : engine_t do
    enable[e] := true;
    credits[e] := CREDITS;
    undefine engine[e];
    engine[e].open := false;
    engine[e].count := 0;
    for t : tag_t do
      owed[e][t].valid := false;
      undefine owed[e][t].age;
    end;
  end;
  sending := false;
  for t : tag_t do
    undefine window[t];
    window[t].state := FREE;
  end;
  window_head := 0;
  window_count := 0;
  undefine status;
  status.valid := false;
  output_valid := false;
end;

-- ============================================================================
-- Descriptor acceptance
-- ============================================================================

ruleset e : engine_t; k : kind_t do
  rule "accept descriptor"
    front_count < FRONT_DEPTH
  ==>
  begin
    front[front_count].engine := e;
    front[front_count].kind := k;
    front_count := front_count + 1;
  end;
end;

-- ============================================================================
-- Register writes
-- ============================================================================

-- Engine 0 alone is switched, which is enough for a job to meet a disabled
-- engine while the other engine keeps messages in flight
rule "write ENGINE_ENABLE"
  true
==>
begin
  enable[0] := !enable[0];
end;

-- ============================================================================
-- Dispatch
-- ============================================================================

rule "stopped job takes a done entry"
  !sending & front_count > 0 & window_count < WINDOW_DEPTH
  & (front[0].kind = STOPPED | !enable[front[0].engine])
==>
begin
  if front[0].kind = STOPPED then
    allocate(STOP_ERROR);
  else
    allocate(DISABLED);
  endif;
  pop_front();
end;

rule "header accepted"
  !sending & front_count > 0 & front[0].kind = GOOD & enable[front[0].engine]
  & credits[front[0].engine] > 0
==>
var e : engine_t;
begin
  e := front[0].engine;
  assert !engine[e].open "header while a message is open";
  assert engine[e].count < CREDITS "header without buffer space";
  engine[e].open := true;
  engine[e].open_age := window_count;
  credits[e] := credits[e] - 1;
  sending := true;
end;

-- Beat 3 takes the window entry. A status word sampled before the cycle of
-- beat 3 is matched before the allocation, which the second guard enforces.
ruleset abort : boolean do
  rule "last beat accepted"
    sending & window_count < WINDOW_DEPTH
    & (STRAY_AT_ALLOCATION | !(status.valid & status.stray & status.tag = window_tail()))
  ==>
  var e : engine_t;
  begin
    e := front[0].engine;
    assert engine[e].open "last beat without a header";
    assert engine[e].open_age = window_count "beats of two messages interleaved";
    assert holders(window_tail()) = 0 "tag reused while an engine holds it";
    engine[e].queue[engine[e].count].age := window_count;
    engine[e].queue[engine[e].count].tag := window_tail();
    engine[e].queue[engine[e].count].abort := abort;
    engine[e].count := engine[e].count + 1;
    engine[e].open := false;
    undefine engine[e].open_age;
    if abort then
      allocate(TABLE_ERROR);
    else
      allocate(OK);
    endif;
    pop_front();
    sending := false;
  end;
end;

-- ============================================================================
-- Engines
-- ============================================================================

-- Each engine takes messages in arrival order and returns the credit when it
-- takes one. Statuses then go out in any order, across and within engines.
ruleset e : engine_t do
  rule "engine takes message"
    engine[e].count > 0
  ==>
  var m : message_t;
  begin
    m := engine[e].queue[0];
    for s : slot_t do
      if s < CREDITS-1 then
        engine[e].queue[s] := engine[e].queue[s+1];
      endif;
    end;
    undefine engine[e].queue[CREDITS-1];
    engine[e].count := engine[e].count - 1;
    if !m.abort then
      assert !owed[e][m.tag].valid "engine holds two messages with one tag";
      owed[e][m.tag].valid := true;
      owed[e][m.tag].age := m.age;
    endif;
    return_credit(e);
  end;
end;

ruleset e : engine_t; t : tag_t do
  rule "engine sends status"
    owed[e][t].valid & !status.valid
  ==>
  begin
    status.valid := true;
    status.stray := false;
    status.age := owed[e][t].age;
    status.tag := t;
    owed[e][t].valid := false;
    undefine owed[e][t].age;
  end;
end;

-- ============================================================================
-- Stray status words
-- ============================================================================

ruleset t : tag_t do
  rule "stray status sampled"
    !status.valid & holders(t) = 0
  ==>
  begin
    status.valid := true;
    status.stray := true;
    undefine status.age;
    status.tag := t;
  end;
end;

-- ============================================================================
-- Tracker
-- ============================================================================

rule "status matched"
  status.valid
==>
var t : tag_t;
begin
  t := status.tag;
  if window[t].state = WAITING then
    assert !status.stray "stray status completed a waiting job";
    window[t].state := DONE;
    window[t].has_status := true;
    window[t].status_of := status.age;
  else
    assert status.stray "engine status dropped as stray";
  endif;
  undefine status;
  status.valid := false;
end;

rule "record retires"
  window_count > 0 & window[window_head].state = DONE & !output_valid
==>
var t : tag_t;
begin
  t := window_head;
  assert window[t].age = 0 "record out of ring order";
  if window[t].outcome = OK then
    assert window[t].has_status & window[t].status_of = 0
      "record carries another job's status";
  else
    assert !window[t].has_status "stopped or aborted job received a status";
  endif;
  output_valid := true;
  undefine window[t];
  window[t].state := FREE;
  window_head := (window_head + 1) % WINDOW_DEPTH;
  window_count := window_count - 1;
  age_everything();
end;

rule "record accepted"
  output_valid
==>
begin
  output_valid := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Credits: every credit is at dispatch or held by an engine
invariant "credit accounting"
  forall e : engine_t do
    credits[e] + held(e) = CREDITS
  end;

-- Ownership: a tag is held by at most one message, and only while its entry waits
invariant "tag ownership"
  forall t : tag_t do
    holders(t) <= 1
    & (holders(t) = 1 -> window[t].state = WAITING)
  end;

-- Data: a waiting entry is held by exactly one message of its own job
invariant "waiting entry held by its job"
  forall t : tag_t do
    window[t].state = WAITING ->
      (holders(t) = 1
       & ((status.valid & !status.stray & status.tag = t) -> status.age = window[t].age)
       & forall e : engine_t do
           owed[e][t].valid -> owed[e][t].age = window[t].age
         end)
  end;

invariant "window bookkeeping"
  forall t : tag_t do
    (window[t].state != FREE) =
      (((t + WINDOW_DEPTH - window_head) % WINDOW_DEPTH) < window_count)
    & (window[t].state != FREE ->
        window[t].age = (t + WINDOW_DEPTH - window_head) % WINDOW_DEPTH)
  end;

-- Deadlock freedom: from every state the block can drain to idle
liveness "drains to idle"
  front_count = 0 & window_count = 0 & !sending & !status.valid & !output_valid;
