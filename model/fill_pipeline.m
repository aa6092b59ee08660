-- ============================================================================
-- fill_pipeline.m  Cache, key and prefetch fills against hits
-- ============================================================================

-- ============================================================================
-- Sizes and rules
-- ============================================================================

const
  WAYS        : 2;
  LINES       : 3;
  LINE_BEATS  : 4;
  KEYS        : 2;
  QUEUE_DEPTH : 2;
  RING        : 2;
  MAX_COUNT   : 2;
  MAX_JOBS    : 2;

  -- Ring positions count two laps, so that a slot's owner can be told apart
  -- from the job one ring later
  POSITIONS   : 2 * RING;

  -- Each of these is a rule of the design. Setting one to false removes the
  -- rule, and the model then finds the failure that the rule prevents.
  CLEAR_QUEUE       : true;
  CLEAR_ASSEMBLY    : true;
  CLEAR_ARRIVING    : true;
  UNUSABLE_IN_CLAIM : true;
  FILLING_NO_RESULT : true;
  RESERVE_RING      : true;
  FREE_ARRIVED_ONLY : true;
  STOPPED_FREES     : true;

type
  way_t       : scalarset(WAYS);
  line_t      : 0..LINES-1;
  beat_t      : 0..LINE_BEATS-1;
  key_t       : 0..KEYS-1;
  slot_t      : 0..RING-1;
  position_t  : 0..POSITIONS-1;
  used_t      : 0..POSITIONS;
  count_t     : 1..MAX_COUNT;
  queue_t     : 0..QUEUE_DEPTH-1;
  queue_n_t   : 0..QUEUE_DEPTH;

  -- Data seen by the checks: a line or key address, or the top value for
  -- data that came with a read error or was never written
  line_data_t : 0..LINES;
  key_data_t  : 0..KEYS;

  result_t    : enum { NO_RESULT, HIT, MISS };
  fault_t     : enum { NONE, LINE_ERROR, KEY_ERROR };
  head_t      : enum { LOOKUP, CLAIM, FILL, READ };
  ar_kind_t   : enum { AR_LINE, AR_KEY, AR_TABLE };
  key_state_t : enum { COMPARE, KEY_FILL, KEY_READ };
  dsp_state_t : enum { WAIT_KEY, HEADER, ENTRY, BEAT3 };

  job_t : record
    line  : line_t;
    count : count_t;
    start : position_t;
    fault : fault_t;
  end;

  queue_entry_t : record
    job      : job_t;
    result   : result_t;
    way      : way_t;
    reserved : boolean;
  end;

  table_read_t : record
    left     : count_t;
    position : position_t;
  end;

  state_t : record
    -- Ingress assembly and lookup
    assembly_beat   : 0..3;
    assembly_count  : count_t;
    assembly_line   : line_t;
    assembly_result : result_t;
    assembly_way    : way_t;
    lookup_valid    : boolean;
    lookup_result   : result_t;
    lookup_way      : way_t;

    -- Descriptor queue
    queue           : array [queue_t] of queue_entry_t;
    queue_count     : queue_n_t;

    -- Cache tags and data
    tag             : array [way_t] of line_t;
    valid           : array [way_t] of boolean;
    filling         : array [way_t] of boolean;
    line_data       : array [way_t] of array [beat_t] of line_data_t;

    -- Cache head job and its fill
    head_valid      : boolean;
    head            : job_t;
    head_state      : head_t;
    head_way        : way_t;
    head_beat       : beat_t;
    fill_beat       : beat_t;
    fill_error      : boolean;
    line_ar         : boolean;

    -- Data macro outputs and line register
    macro_valid     : boolean;
    macro_beat      : beat_t;
    macro_out       : line_data_t;
    line_out_valid  : boolean;
    line_out_beat   : beat_t;
    line_out        : line_data_t;
    line_out_job    : job_t;

    -- Beats read ahead for the queue head
    ahead_beats     : 0..2;
    ahead_way       : way_t;
    macro_ahead     : boolean;
    line_ahead      : boolean;

    -- Interpreter line buffer, beats landed
    buffer_valid    : boolean;
    buffer          : job_t;
    buffer_beat     : 0..LINE_BEATS;
    buffer_key_sent : boolean;

    -- Key store, one slot named by two key addresses
    key_tag         : key_t;
    key_valid       : boolean;
    key_filling     : boolean;
    key_data        : array [0..1] of key_data_t;
    key_request     : boolean;
    key_address     : key_t;
    key_state       : key_state_t;
    key_fill_beat   : 0..1;
    key_fill_error  : boolean;
    key_ar          : boolean;
    key_out_valid   : boolean;
    key_out         : key_data_t;
    key_out_error   : boolean;

    -- Dispatch
    dsp_valid       : boolean;
    dsp_job         : job_t;
    dsp_state       : dsp_state_t;
    entry_valid     : boolean;
    entry_owner     : position_t;

    -- Prefetch ring of one engine
    free_position   : position_t;
    used            : used_t;
    arrived         : array [slot_t] of boolean;
    owner           : array [slot_t] of position_t;
    pending_free    : 0..POSITIONS;

    -- AXI4 address register at the pins, memory and R register at the pins
    ar_valid        : boolean;
    ar_kind         : ar_kind_t;
    ar_start        : position_t;
    ar_count        : count_t;
    line_left       : 0..LINE_BEATS;
    key_left        : 0..2;
    table_reads     : array [0..RING-1] of table_read_t;
    table_count     : 0..RING;
    r_valid         : boolean;
    r_kind          : ar_kind_t;
    r_error         : boolean;
    r_last          : boolean;
    r_position      : position_t;

    -- Drain check: no new work, memory answers and the engine takes beats
    draining        : boolean;
  end;

var
  st : state_t;

-- ============================================================================
-- Memory contents
-- ============================================================================

function line_has_key(l : line_t) : boolean;
begin
  return l < KEYS;
end;

-- Lines 0 and 1 name the same key slot with different key addresses
function line_key(l : line_t) : key_t;
begin
  return l;
end;

function line_has_table(l : line_t) : boolean;
begin
  return l != LINES-1;
end;

-- The job's TABLE_FETCH selects its last entry
function selected(j : job_t) : position_t;
begin
  return (j.start + j.count - 1) % POSITIONS;
end;

function jobs(s : state_t) : 0..QUEUE_DEPTH+5;
var n : 0..QUEUE_DEPTH+5;
begin
  n := s.queue_count;
  if s.assembly_beat != 0 then n := n + 1; endif;
  -- Once the head has issued beat 1, its job is counted by its beat 0, and a
  -- beat 0 read ahead is counted with its queued job
  if s.head_valid & !(s.head_state = READ & s.head_beat >= 2) then
    n := n + 1;
  endif;
  if s.line_out_valid & s.line_out_beat = 0 & !s.line_ahead then n := n + 1; endif;
  if s.buffer_valid then n := n + 1; endif;
  if s.dsp_valid then n := n + 1; endif;
  return n;
end;

-- Every other choice of victim gives the same state when no claim is made
function victim_default() : way_t;
begin
  for w : way_t do
    return w;
  end;
end;

function first_outstanding() : 0..3;
begin
  if st.line_left > 0 then return 1; endif;
  if st.key_left > 0 then return 2; endif;
  if st.table_count > 0 then return 3; endif;
  return 0;
end;

function idle(s : state_t) : boolean;
begin
  return s.assembly_beat = 0 & !s.lookup_valid & s.queue_count = 0
    & !s.head_valid & !s.macro_valid & !s.line_out_valid & !s.buffer_valid
    & !s.key_request & !s.key_out_valid
    & !s.dsp_valid & !s.entry_valid & s.used = 0 & s.pending_free = 0
    & !s.ar_valid & !s.r_valid & s.line_left = 0 & s.key_left = 0
    & s.table_count = 0 & !s.line_ar & !s.key_ar;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine st;

  st.assembly_beat := 0;
  st.assembly_result := NO_RESULT;
  st.lookup_valid := false;
  st.queue_count := 0;

  for w : way_t do
    st.tag[w] := 0;
    st.valid[w] := false;
    st.filling[w] := false;
    for b : beat_t do
      st.line_data[w][b] := LINES;
    end;
  end;
  st.head_valid := false;
  st.line_ar := false;
  st.macro_valid := false;
  st.line_out_valid := false;
  st.ahead_beats := 0;
  st.macro_ahead := false;
  st.line_ahead := false;
  st.buffer_valid := false;

  st.key_tag := 0;
  st.key_valid := false;
  st.key_filling := false;
  st.key_data[0] := KEYS;
  st.key_data[1] := KEYS;
  st.key_request := false;
  st.key_ar := false;
  st.key_out_valid := false;

  st.dsp_valid := false;
  st.entry_valid := false;

  st.free_position := 0;
  st.used := 0;
  for s : slot_t do
    st.arrived[s] := false;
  end;
  st.pending_free := 0;

  st.ar_valid := false;
  st.line_left := 0;
  st.key_left := 0;
  st.table_count := 0;
  st.r_valid := false;
  st.draining := false;
end;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

-- Every decision below reads the state at the start of the cycle (c) and
-- writes the state at its end (st), as registers do.
--   desc       0 for no beat on the west pins, else the beat's value
--              (count on beat 0, line + 1 on beat 1, 1 on beats 2 and 3)
--   memory     which outstanding read returns a beat (0 none, 1 line, 2 key,
--              3 table); bad gives that beat an error response. Errors are
--              given on the last beat of a fill only, since an error on any
--              beat has the same outcome.
--   drain      start the drain check
--   dsp_ready  the engine takes the dispatch beat on offer
--   victim     the way that a claim in this cycle takes
ruleset desc : 0..LINES; memory : 0..3; bad : boolean; dsp_ready : boolean;
        victim : way_t; drain : boolean do
rule "cycle"
  (!st.draining
   | (!drain & !bad & dsp_ready & memory = first_outstanding()
      & desc = (st.assembly_beat != 0 & st.queue_count < QUEUE_DEPTH ? 1 : 0)))
  &
  (desc = 0 | st.assembly_beat = 1
   | (st.assembly_beat = 0 & desc <= MAX_COUNT & jobs(st) < MAX_JOBS)
   | (st.assembly_beat >= 2 & desc = 1))
  & (memory = 0
     | (memory = 1 & st.line_left > 0 & (!bad | st.line_left = 1))
     | (memory = 2 & st.key_left > 0 & (!bad | st.key_left = 1))
     | (memory = 3 & st.table_count > 0 & !bad))
  & (desc = 0 | st.queue_count < QUEUE_DEPTH)
  & (dsp_ready | (st.dsp_valid & (st.dsp_state = HEADER | st.dsp_state = BEAT3)
                  & st.dsp_job.fault = NONE))
  & (victim = victim_default() | (st.head_valid & st.head_state = CLAIM))
==>
var
  c           : state_t;
  beat_in     : boolean;
  claim       : boolean;
  new_result  : result_t;
  new_way     : way_t;
  arriving    : result_t;
  write_line  : boolean;
  write_table : boolean;
  table_slot  : slot_t;
  r_taken     : boolean;
  handoff     : boolean;
  read_ahead  : boolean;
  reserve     : 0..QUEUE_DEPTH;
  offset      : 0..POSITIONS-1;
  found       : boolean;
  line_hold   : boolean;
  macro_hold  : boolean;
  line_take   : boolean;
  read_job    : job_t;
  read_beat   : beat_t;
  key_read    : boolean;
  freeing     : boolean;
  take_key    : boolean;
  finish      : boolean;
begin
  c := st;
  claim := false;
  write_line := false;
  write_table := false;
  r_taken := false;
  handoff := false;
  key_read := false;
  take_key := false;
  finish := false;

  -- Beat 0 waits in the line register until the buffer is free, and the beat
  -- behind it in the macros' outputs, which hold while the macros are idle
  line_hold := c.line_out_valid & c.line_out_beat = 0 & c.buffer_valid;
  macro_hold := line_hold & c.macro_valid;

  -- A hit at the queue head waits there until the buffer is free, and
  -- meanwhile its beats 0 and 1 are read ahead from its own line and way
  read_ahead := !c.head_valid & c.queue_count > 0 & c.queue[0].reserved
    & c.queue[0].result = HIT & c.buffer_valid & !macro_hold & c.ahead_beats < 2;

  -- ==========================================================================
  -- R beat registered at the pins, sent to its owner
  -- ==========================================================================

  if c.r_valid then
    switch c.r_kind
    case AR_LINE:
      assert c.head_valid & c.head_state = FILL "line beat without a fill";
      write_line := true;
      r_taken := true;
      if c.r_error then
        st.line_data[c.head_way][c.fill_beat] := LINES;
      else
        st.line_data[c.head_way][c.fill_beat] := c.head.line;
      endif;
      if c.r_last then
        st.filling[c.head_way] := false;
        st.valid[c.head_way] := !(c.fill_error | c.r_error);
        undefine st.fill_beat;
        undefine st.fill_error;
        if c.fill_error | c.r_error then
          -- The way is left invalid; its tag and data no longer matter
          st.tag[c.head_way] := 0;
          for b : beat_t do
            st.line_data[c.head_way][b] := LINES;
          end;
          st.head.fault := LINE_ERROR;
          undefine st.head_way;
        endif;
        st.head_state := READ;
        st.head_beat := 0;
      else
        st.fill_beat := c.fill_beat + 1;
        st.fill_error := c.fill_error | c.r_error;
      endif;

    case AR_KEY:
      assert c.key_request & c.key_state = KEY_FILL "key beat without a fill";
      r_taken := true;
      if c.r_error then
        st.key_data[c.key_fill_beat] := KEYS;
      else
        st.key_data[c.key_fill_beat] := c.key_address;
      endif;
      if c.r_last then
        st.key_filling := false;
        st.key_valid := !(c.key_fill_error | c.r_error);
        if c.key_fill_error | c.r_error then
          st.key_tag := 0;
          st.key_data[0] := KEYS;
          st.key_data[1] := KEYS;
        endif;
        st.key_fill_error := c.key_fill_error | c.r_error;
        undefine st.key_fill_beat;
        st.key_state := KEY_READ;
      else
        st.key_fill_beat := 1;
        st.key_fill_error := c.r_error;
      endif;

    case AR_TABLE:
      table_slot := c.r_position % RING;
      offset := (c.r_position + POSITIONS - c.free_position) % POSITIONS;
      if c.arrived[table_slot] | offset >= RING then
        -- The slot is still held by an older job, so the beat waits and
        -- m_axi_rready drops
        assert !RESERVE_RING "table beat without a reserved slot";
      else
        assert offset < c.used "table beat for a slot not reserved";
        write_table := true;
        r_taken := true;
        st.arrived[table_slot] := true;
        st.owner[table_slot] := c.r_position;
      endif;
    endswitch;
  endif;

  -- ==========================================================================
  -- Memory: accept the AR register, return one beat
  -- ==========================================================================

  if r_taken then
    st.r_valid := false;
    undefine st.r_kind;
    undefine st.r_error;
    undefine st.r_last;
    undefine st.r_position;
  endif;

  if !c.r_valid | r_taken then
    if memory = 1 & c.line_left > 0 then
      st.r_valid := true;
      st.r_kind := AR_LINE;
      st.r_error := bad;
      st.r_last := c.line_left = 1;
      st.line_left := c.line_left - 1;
    elsif memory = 2 & c.key_left > 0 then
      st.r_valid := true;
      st.r_kind := AR_KEY;
      st.r_error := bad;
      st.r_last := c.key_left = 1;
      st.key_left := c.key_left - 1;
    elsif memory = 3 & c.table_count > 0 then
      st.r_valid := true;
      st.r_kind := AR_TABLE;
      st.r_error := false;
      st.r_position := c.table_reads[0].position;
      st.r_last := c.table_reads[0].left = 1;
      if c.table_reads[0].left = 1 then
        for i : 0..RING-1 do
          if i < RING-1 then
            st.table_reads[i] := c.table_reads[i+1];
          endif;
        end;
        undefine st.table_reads[RING-1];
        st.table_count := c.table_count - 1;
      else
        st.table_reads[0].left := c.table_reads[0].left - 1;
        st.table_reads[0].position := (c.table_reads[0].position + 1) % POSITIONS;
      endif;
    endif;
  endif;

  if c.ar_valid then
    switch c.ar_kind
    case AR_LINE:
      assert c.line_left = 0 "second line fill in flight";
      st.line_left := LINE_BEATS;
    case AR_KEY:
      assert c.key_left = 0 "second key fill in flight";
      st.key_left := 2;
    case AR_TABLE:
      assert st.table_count < RING "table reads beyond the ring";
      st.table_reads[st.table_count].left := c.ar_count;
      st.table_reads[st.table_count].position := c.ar_start;
      st.table_count := st.table_count + 1;
    endswitch;
  endif;

  -- ==========================================================================
  -- AR arbitration: line, key, table
  -- ==========================================================================

  st.ar_valid := false;
  undefine st.ar_kind;
  undefine st.ar_start;
  undefine st.ar_count;
  if c.line_ar then
    st.ar_valid := true;
    st.ar_kind := AR_LINE;
    st.line_ar := false;
  elsif c.key_ar then
    st.ar_valid := true;
    st.ar_kind := AR_KEY;
    st.key_ar := false;
  endif;

  -- ==========================================================================
  -- Cache head: own lookup and claim
  -- ==========================================================================

  beat_in := desc != 0 & c.queue_count < QUEUE_DEPTH;

  -- The ingress lookup takes the tag port while beat 1 is in
  if c.head_valid & c.head_state = LOOKUP & !(beat_in & c.assembly_beat = 1) then
    found := false;
    for w : way_t do
      if c.tag[w] = c.head.line & (c.valid[w] | c.filling[w]) then
        found := true;
        if c.valid[w] then
          st.head_state := READ;
          st.head_way := w;
          st.head_beat := 0;
        endif;
      endif;
    end;
    if !found then
      st.head_state := CLAIM;
    endif;
  endif;

  if c.head_valid & c.head_state = CLAIM then
    assert !c.filling[victim] "claim of a filling way";
    claim := true;
    st.tag[victim] := c.head.line;
    st.valid[victim] := false;
    st.filling[victim] := true;
    st.head_state := FILL;
    st.head_way := victim;
    st.fill_beat := 0;
    st.fill_error := false;
    assert !c.line_ar "line request while one is queued";
    st.line_ar := true;
  endif;

  -- ==========================================================================
  -- Ingress: assembly, lookup from beat 1, result clearing
  -- ==========================================================================

  if c.lookup_valid then
    arriving := c.lookup_result;
  else
    arriving := NO_RESULT;
  endif;
  if claim & CLEAR_ARRIVING then
    arriving := NO_RESULT;
  endif;

  st.lookup_valid := false;
  undefine st.lookup_result;
  undefine st.lookup_way;

  if beat_in & c.assembly_beat = 1 then
    new_result := MISS;
    undefine new_way;
    for w : way_t do
      if c.tag[w] = desc - 1 & (c.valid[w] | c.filling[w]) then
        if c.filling[w] & FILLING_NO_RESULT then
          new_result := NO_RESULT;
        else
          new_result := HIT;
          new_way := w;
        endif;
      endif;
    end;
    if claim & UNUSABLE_IN_CLAIM then
      new_result := NO_RESULT;
    endif;
    st.lookup_valid := true;
    st.lookup_result := new_result;
    if new_result = HIT then
      st.lookup_way := new_way;
    endif;
  endif;

  -- Stored result of the descriptor being assembled
  if c.lookup_valid then
    assert !(beat_in & c.assembly_beat = 3) "lookup result after the last beat";
    st.assembly_result := arriving;
    if arriving = HIT then
      st.assembly_way := c.lookup_way;
    else
      undefine st.assembly_way;
    endif;
  elsif claim & CLEAR_ASSEMBLY then
    st.assembly_result := NO_RESULT;
    undefine st.assembly_way;
  endif;

  -- Queued results
  if claim & CLEAR_QUEUE then
    for i : queue_t do
      if i < c.queue_count then
        st.queue[i].result := NO_RESULT;
        undefine st.queue[i].way;
      endif;
    end;
  endif;

  -- Table reservation for the oldest queued descriptor without one
  reserve := QUEUE_DEPTH;
  for i : queue_t do
    if reserve = QUEUE_DEPTH & i < c.queue_count then
      if !c.queue[i].reserved then
        reserve := i;
      endif;
    endif;
  end;
  -- The reservation loads the AR register in its own cycle, behind line and key fills
  if reserve < QUEUE_DEPTH & !c.line_ar & !c.key_ar then
    if (RESERVE_RING & c.used + c.queue[reserve].job.count <= RING)
       | (!RESERVE_RING & c.used + c.queue[reserve].job.count <= POSITIONS - RING) then
      st.queue[reserve].reserved := true;
      st.queue[reserve].job.start := (c.free_position + c.used) % POSITIONS;
      st.used := c.used + c.queue[reserve].job.count;
      st.ar_valid := true;
      st.ar_kind := AR_TABLE;
      st.ar_start := (c.free_position + c.used) % POSITIONS;
      st.ar_count := c.queue[reserve].job.count;
    endif;
  endif;

  -- Handoff of the queue head to an empty cache head. A hit is taken only
  -- with a free buffer, and reads on from its first beat not read ahead.
  if !c.head_valid & c.queue_count > 0 & c.queue[0].reserved
     & (st.queue[0].result != HIT | !c.buffer_valid) then
    handoff := true;
    st.head_valid := true;
    st.head := c.queue[0].job;
    switch st.queue[0].result
    case HIT:
      assert !c.buffer_valid "hit left the queue without a free buffer";
      assert c.ahead_beats = 0 | c.ahead_way = c.queue[0].way
        "beats read ahead from another way";
      st.head_state := READ;
      st.head_way := c.queue[0].way;
      st.head_beat := c.ahead_beats;
    case MISS:
      st.head_state := CLAIM;
    case NO_RESULT:
      st.head_state := LOOKUP;
    endswitch;
  endif;

  if handoff then
    for i : queue_t do
      if i < QUEUE_DEPTH-1 then
        st.queue[i] := st.queue[i+1];
      endif;
    end;
    undefine st.queue[QUEUE_DEPTH-1];
    st.queue_count := c.queue_count - 1;
  endif;

  -- Beats
  if beat_in then
    switch c.assembly_beat
    case 0:
      st.assembly_count := desc;
      st.assembly_beat := 1;
    case 1:
      st.assembly_line := desc - 1;
      st.assembly_beat := 2;
    case 2:
      st.assembly_beat := 3;
    case 3:
      st.queue[st.queue_count].job.line := c.assembly_line;
      st.queue[st.queue_count].job.count := c.assembly_count;
      undefine st.queue[st.queue_count].job.start;
      st.queue[st.queue_count].job.fault := NONE;
      st.queue[st.queue_count].result := st.assembly_result;
      if st.assembly_result = HIT then
        st.queue[st.queue_count].way := st.assembly_way;
      else
        undefine st.queue[st.queue_count].way;
      endif;
      st.queue[st.queue_count].reserved := false;
      st.queue_count := st.queue_count + 1;
      st.assembly_beat := 0;
      undefine st.assembly_count;
      undefine st.assembly_line;
      st.assembly_result := NO_RESULT;
      undefine st.assembly_way;
    endswitch;
  endif;

  -- ==========================================================================
  -- Read stage: data macros, their outputs, line register and buffer
  -- ==========================================================================

  -- A hold needs a job in the buffer and a second one reading behind it, and
  -- a fill needs the stage for a third, so with two jobs this cannot fail
  if write_line then
    assert !macro_hold "line fill write meets a beat held in the macros' outputs";
  endif;

  -- Beats 1 to 3 land behind beat 0 without waiting
  line_take := c.line_out_valid & (c.line_out_beat != 0 | !c.buffer_valid);

  if line_take & c.line_out_beat = 0 then
    assert !c.line_ahead | handoff "beat 0 read ahead taken without its job";
    st.buffer_valid := true;
    st.buffer := c.line_out_job;
    st.buffer_key_sent := false;
    if c.line_out_job.fault = NONE then
      assert c.line_out = c.line_out_job.line "job got another line's beat";
      st.buffer_beat := 1;
    else
      -- A job with a line error lands as a single beat
      st.buffer_beat := LINE_BEATS;
    endif;
  elsif line_take then
    assert c.buffer_valid & c.buffer_beat = c.line_out_beat "beat without its line buffer";
    assert c.line_out = c.buffer.line "job got another line's beat";
    st.buffer_beat := c.buffer_beat + 1;
  endif;

  -- Line register
  if !line_hold then
    st.line_out_valid := c.macro_valid;
    st.line_ahead := c.macro_ahead;
    if c.macro_valid then
      st.line_out_beat := c.macro_beat;
      st.line_out := c.macro_out;
    else
      undefine st.line_out_beat;
      undefine st.line_out;
    endif;
    if c.macro_valid & c.macro_beat = 0 & c.macro_ahead then
      -- Beat 0 read ahead carries the queue head's context
      assert !c.head_valid & c.queue_count > 0 & c.queue[0].result = HIT
        "beat 0 without its job";
      st.line_out_job := c.queue[0].job;
    elsif c.macro_valid & c.macro_beat = 0 then
      assert c.head_valid & c.head_state = READ & c.head_beat != 0 "beat 0 without its job";
      st.line_out_job := c.head;
    else
      undefine st.line_out_job;
    endif;
  endif;

  -- Macro reads, none while the outputs hold a beat
  if !macro_hold then
    st.macro_valid := false;
    st.macro_ahead := false;
    undefine st.macro_beat;
    undefine st.macro_out;
  endif;

  -- Read ahead. Invalidation is left out, so beats read ahead are never
  -- dropped and the head never looks up again.
  if read_ahead then
    assert !write_line "line fill write meets a read on the data macros";
    assert c.ahead_beats = 0 | c.ahead_way = c.queue[0].way
      "beats read ahead from another way";
    assert c.line_data[c.queue[0].way][c.ahead_beats] = c.queue[0].job.line
      "job read another line";
    st.macro_valid := true;
    st.macro_beat := c.ahead_beats;
    st.macro_out := c.line_data[c.queue[0].way][c.ahead_beats];
    st.macro_ahead := true;
    st.ahead_beats := c.ahead_beats + 1;
    st.ahead_way := c.queue[0].way;
  endif;

  -- Stage reads. A job's reads start only with a free buffer, and a hit reads
  -- its first beat not read ahead in the cycle it is handed off.
  if st.head_valid & st.head_state = READ & !macro_hold
     & (handoff | (c.head_state = READ & (c.head_beat != 0 | !c.buffer_valid))) then
    read_job := st.head;
    read_beat := st.head_beat;
    if read_beat = 0 then
      assert !c.buffer_valid "beat 0 read without a free buffer";
    endif;

    -- A job with a line error passes beat 0 alone, and holds the read port
    -- for four cycles like any other job
    if read_job.fault = NONE then
      assert !write_line "line fill write meets a read on the data macros";
      assert c.line_data[st.head_way][read_beat] = read_job.line "job read another line";
      st.macro_valid := true;
      st.macro_beat := read_beat;
      st.macro_out := c.line_data[st.head_way][read_beat];
    elsif read_beat = 0 then
      st.macro_valid := true;
      st.macro_beat := 0;
      st.macro_out := LINES;
    endif;

    if read_beat = LINE_BEATS-1 then
      st.head_valid := false;
      undefine st.head;
      undefine st.head_state;
      undefine st.head_way;
      undefine st.head_beat;
    else
      st.head_beat := read_beat + 1;
    endif;
  endif;

  -- Beats read ahead belong to the job once it is taken
  if handoff then
    st.ahead_beats := 0;
    undefine st.ahead_way;
    st.macro_ahead := false;
    st.line_ahead := false;
  endif;

  -- ==========================================================================
  -- Interpreter: key request after beat 0, command after beat 3
  -- ==========================================================================

  if c.buffer_valid & c.buffer.fault = NONE & line_has_key(c.buffer.line)
     & !c.buffer_key_sent & !c.key_request then
    st.key_request := true;
    st.key_address := line_key(c.buffer.line);
    st.key_state := COMPARE;
    st.buffer_key_sent := true;
  endif;

  if c.buffer_valid & c.buffer_beat = LINE_BEATS & !c.dsp_valid
     & (c.buffer_key_sent | c.buffer.fault != NONE | !line_has_key(c.buffer.line)) then
    st.dsp_valid := true;
    st.dsp_job := c.buffer;
    if c.buffer.fault != NONE then
      st.dsp_state := BEAT3;
    elsif line_has_key(c.buffer.line) then
      st.dsp_state := WAIT_KEY;
    else
      st.dsp_state := HEADER;
    endif;
    st.buffer_valid := false;
    undefine st.buffer;
    undefine st.buffer_beat;
    undefine st.buffer_key_sent;
  endif;

  -- ==========================================================================
  -- Key store: compare, claim, fill, read
  -- ==========================================================================

  if c.key_request then
    switch c.key_state
    case COMPARE:
      if c.key_valid & c.key_tag = c.key_address then
        if !c.key_out_valid then
          key_read := true;
        endif;
      else
        assert !c.key_filling "claim of a filling key slot";
        st.key_tag := c.key_address;
        st.key_valid := false;
        st.key_filling := true;
        st.key_state := KEY_FILL;
        st.key_fill_beat := 0;
        st.key_fill_error := false;
        assert !c.key_ar "key request while one is queued";
        st.key_ar := true;
      endif;
    case KEY_FILL:
    case KEY_READ:
      if !c.key_out_valid then
        key_read := true;
      endif;
    endswitch;
  endif;

  if key_read then
    if c.key_state = KEY_READ & c.key_fill_error then
      st.key_out := KEYS;
      st.key_out_error := true;
    else
      assert c.key_data[0] = c.key_address & c.key_data[1] = c.key_address
        "job read another key";
      st.key_out := c.key_data[0];
      st.key_out_error := false;
    endif;
    st.key_out_valid := true;
    st.key_request := false;
    undefine st.key_address;
    undefine st.key_state;
    undefine st.key_fill_beat;
    undefine st.key_fill_error;
  endif;

  -- ==========================================================================
  -- Dispatch: key, header, table entry, beat 3, free
  -- ==========================================================================

  if c.dsp_valid then
    switch c.dsp_state
    case WAIT_KEY:
      if c.key_out_valid then
        take_key := true;
        if c.key_out_error then
          st.dsp_job.fault := KEY_ERROR;
          finish := true;
        else
          assert c.key_out = line_key(c.dsp_job.line) "job got another key";
          st.dsp_state := HEADER;
        endif;
      endif;
    case HEADER:
      if dsp_ready then
        if line_has_table(c.dsp_job.line) then
          st.dsp_state := ENTRY;
        else
          st.dsp_state := BEAT3;
        endif;
      endif;
    case ENTRY:
      if c.entry_valid then
        assert c.entry_owner = selected(c.dsp_job) "job got another job's table entry";
        st.entry_valid := false;
        undefine st.entry_owner;
        st.dsp_state := BEAT3;
      elsif c.arrived[selected(c.dsp_job) % RING] & !write_table then
        -- R beats have the prefetch macros first
        st.entry_valid := true;
        st.entry_owner := c.owner[selected(c.dsp_job) % RING];
      endif;
    case BEAT3:
      if dsp_ready | c.dsp_job.fault != NONE then
        finish := true;
      endif;
    endswitch;
  endif;

  if take_key then
    st.key_out_valid := false;
    undefine st.key_out;
    undefine st.key_out_error;
  endif;

  if finish then
    if STOPPED_FREES | st.dsp_job.fault = NONE then
      st.pending_free := c.pending_free + c.dsp_job.count;
    endif;
    st.dsp_valid := false;
    undefine st.dsp_job;
    undefine st.dsp_state;
  endif;

  -- ==========================================================================
  -- Prefetch: free one arrived entry per cycle
  -- ==========================================================================

  -- An empty ring is the same at every position, so its pointer is set back
  -- to zero to keep the state space small
  if c.used = 0 & c.pending_free = 0 & !(reserve < QUEUE_DEPTH & st.used > 0) then
    st.free_position := 0;
  endif;

  freeing := c.pending_free > 0
    & (c.arrived[c.free_position % RING] | !FREE_ARRIVED_ONLY);
  if freeing then
    st.arrived[c.free_position % RING] := false;
    undefine st.owner[c.free_position % RING];
    st.free_position := (c.free_position + 1) % POSITIONS;
    st.used := st.used - 1;
    st.pending_free := st.pending_free - 1;
  endif;

  -- ==========================================================================
  -- Drain check
  -- ==========================================================================

  if drain then
    st.draining := true;
  elsif c.draining & idle(st) then
    st.draining := false;
  endif;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Data: no line is cached twice
invariant "one way per line"
  forall v : way_t do
    forall w : way_t do
      (v != w & (st.valid[v] | st.filling[v]) & (st.valid[w] | st.filling[w]))
        -> st.tag[v] != st.tag[w]
    end
  end;

-- Data: a valid way holds its whole line
invariant "valid ways hold their line"
  forall w : way_t do
    st.valid[w] -> forall b : beat_t do st.line_data[w][b] = st.tag[w] end
  end;

-- Data: beats read ahead are held for the queue head, from its line and way
invariant "read ahead for the queue head"
  st.ahead_beats = (st.macro_ahead ? 1 : 0) + (st.line_ahead ? 1 : 0)
  & (st.ahead_beats > 0
     -> (st.queue_count > 0 & st.queue[0].reserved & st.queue[0].result = HIT
         & !st.head_valid & st.queue[0].way = st.ahead_way
         & st.valid[st.ahead_way] & st.tag[st.ahead_way] = st.queue[0].job.line))
  & (st.macro_ahead
     -> (st.macro_valid & st.macro_beat < st.ahead_beats
         & st.macro_out = st.queue[0].job.line))
  & (st.line_ahead
     -> (st.line_out_valid & st.line_out_beat = 0
         & st.line_out = st.queue[0].job.line
         & st.line_out_job.line = st.queue[0].job.line
         & st.line_out_job.count = st.queue[0].job.count
         & st.line_out_job.start = st.queue[0].job.start));

invariant "prefetch bookkeeping"
  st.used <= RING | !RESERVE_RING;

-- Deadlock freedom is checked by the drain: from any state the environment
-- may stop sending descriptors and answer every request, and a drain cycle
-- that leaves the state unchanged before the pipeline is idle is reported as
-- a deadlock.
