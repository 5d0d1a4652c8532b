-- plane state pipeline of two slots, cycle by cycle

const
  MODULUS: 8;
  WINDOW: 4;
  AHEAD: 3;
  QUEUE_DEPTH: 4;
  SECOND_LINK_B: false;
  BYPASS: true;
  MATCH_QUEUE: true;
  FAULTY_PLANES: 1;
  PLANE_B_TRAFFIC: false;
  SLOT1_AHEAD: 1;
  SLOT1_LOSS: false;
  SLOT1_SECOND_LINK: false;

type
  seq_t: 0..MODULUS-1;
  slot_t: 0..1;
  plane_t: 0..1;
  link_t: 0..1;
  entry_t: 0..WINDOW-1;
  phase_t: 0..2;
  queue_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  bits_t: array [plane_t] of boolean;

  word_t: record
    next_seq: seq_t;
    present: array [entry_t] of boolean;
  end;

  -- a masked write of the state port
  write_kind_t: enum { NONE, SET_PRESENT, RETIRE };
  write_t: record
    kind: write_kind_t;
    slot: slot_t;
    seq: seq_t;
  end;

  arrival_stage_t: enum { IDLE, CAPTURED, COMPUTED, WRITTEN };
  arrival_t: record
    stage: arrival_stage_t;
    slot: slot_t;
    seq: seq_t;
    word: word_t;
    accept: boolean;
  end;

  decision_kind_t: enum { NO_TURN, NOTHING, READ, HELD_READ, SKIP };
  turn_t: record
    valid: boolean;
    slot: slot_t;
    word: array [plane_t] of word_t;
    matched_output: boolean;
    matched_retry: boolean;
    retry_seq: seq_t;
    retry_present: bits_t;
    active: plane_t;
    pending: boolean;
  end;
  decision_t: record
    kind: decision_kind_t;
    slot: slot_t;
    seq: seq_t;
    present: bits_t;
    active: plane_t;
  end;

  source_kind_t: enum { TURN, HELD, REREAD };
  data_t: record
    valid: boolean;
    source: source_kind_t;
    slot: slot_t;
    seq: seq_t;
    present: bits_t;
    active: plane_t;
    data: array [plane_t] of seq_t;
  end;

  held_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
    present: bits_t;
  end;

  output_t: record
    valid: boolean;
    slot: slot_t;
    seq: seq_t;
    plane: plane_t;
    present: bits_t;
    data: seq_t;
  end;

  entry_record_t: record
    slot: slot_t;
    seq: seq_t;
  end;

var
  phase: phase_t;
  turn_slot: slot_t;
  plane_fault: bits_t;

  -- memories
  state: array [plane_t] of array [slot_t] of word_t;
  buffer: array [plane_t] of array [slot_t] of array [entry_t] of seq_t;
  last_write: array [plane_t] of write_t;

  -- flops of the playout
  active: array [slot_t] of plane_t;
  pending: array [slot_t] of boolean;

  -- pipeline registers
  arrival: array [plane_t] of array [link_t] of arrival_t;
  turn: turn_t;
  decision: decision_t;
  descriptor: decision_t;
  read_data: data_t;
  retry: held_t;
  output: output_t;
  queue: array [queue_t] of entry_record_t;
  queued: count_t;

  -- fabric and checker
  source: array [slot_t] of array [plane_t] of seq_t;
  last_out: array [slot_t] of seq_t;

function distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later - earlier + MODULUS) % MODULUS;
end;

function traffic(s: slot_t; p: plane_t): boolean;
begin
  return p = 0 | PLANE_B_TRAFFIC;
end;

-- the rate loop gives no credit for a cell that the source has not sent
function sent(s: slot_t; q: seq_t): boolean;
begin
  for p: plane_t do
    if traffic(s, p) then
      if distance(source[s][p], q) >= 1 & distance(source[s][p], q) <= MODULUS / 2 then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function entry_of(q: seq_t): entry_t;
begin
  return q % WINDOW;
end;

function other(p: plane_t): plane_t;
begin
  return 1 - p;
end;

function apply(word: word_t; w: write_t; s: slot_t): word_t;
var result: word_t;
begin
  result := word;
  if w.kind != NONE & w.slot = s then
    if w.kind = SET_PRESENT then
      result.present[entry_of(w.seq)] := true;
    else
      result.next_seq := (w.seq + 1) % MODULUS;
      result.present[entry_of(w.seq)] := false;
    endif;
  endif;
  return result;
end;

-- read of cycle c used in cycle c + 1, merged with the writes of both cycles
function merged(captured: word_t; now: write_t; s: slot_t; p: plane_t): word_t;
begin
  if BYPASS then
    return apply(apply(captured, last_write[p], s), now, s);
  else
    return apply(captured, now, s);
  endif;
end;

function no_write(): write_t;
var w: write_t;
begin
  undefine w;
  w.kind := NONE;
  return w;
end;

function referenced(s: slot_t; e: entry_t): boolean;
begin
  if decision.kind = READ & decision.slot = s & entry_of(decision.seq) = e then
    return true;
  endif;
  if (descriptor.kind = READ | descriptor.kind = HELD_READ) & descriptor.slot = s & entry_of(descriptor.seq) = e then
    return true;
  endif;
  if read_data.valid & read_data.slot = s & entry_of(read_data.seq) = e then
    return true;
  endif;
  if retry.valid & retry.slot = s & entry_of(retry.seq) = e then
    return true;
  endif;
  if output.valid & output.slot = s & entry_of(output.seq) = e then
    return true;
  endif;
  return false;
end;

function held_anywhere(s: slot_t; q: seq_t): boolean;
begin
  for p: plane_t do
    if state[p][s].present[entry_of(q)] & !isundefined(buffer[p][s][entry_of(q)]) & buffer[p][s][entry_of(q)] = q then
      return true;
    endif;
    for l: link_t do
      if arrival[p][l].stage != IDLE & arrival[p][l].slot = s & arrival[p][l].seq = q then
        return true;
      endif;
    endfor;
  endfor;
  return referenced(s, entry_of(q));
end;

procedure enqueue(s: slot_t; q: seq_t);
begin
  if queued = QUEUE_DEPTH then
    error "retire queue overflow";
  endif;
  queue[queued].slot := s;
  queue[queued].seq := q;
  queued := queued + 1;
end;

-- a cell is taken at every edge with out_valid and out_ready high
procedure take();
var d: seq_t;
begin
  d := distance(output.seq, last_out[output.slot]);
  if d = 0 then
    error "order: cell output twice";
  endif;
  if d > AHEAD then
    error "order: cell output out of order";
  endif;
  if output.data != output.seq then
    error "data: stale cell output";
  endif;
  last_out[output.slot] := output.seq;
  enqueue(output.slot, output.seq);
  undefine output;
  output.valid := false;
end;

procedure state_write(p: plane_t; w: write_t);
begin
  if w.kind = RETIRE & state[p][w.slot].next_seq != w.seq then
    error "retire of a sequence that is not next";
  endif;
  if w.kind != NONE then
    state[p][w.slot] := apply(state[p][w.slot], w, w.slot);
  endif;
  last_write[p] := w;
end;

procedure buffer_write(p: plane_t; a: arrival_t);
var e: entry_t;
begin
  e := entry_of(a.seq);
  if !isundefined(buffer[p][a.slot][e]) & buffer[p][a.slot][e] != a.seq then
    if referenced(a.slot, e) then
      error "ownership: entry of a read or waiting cell overwritten";
    endif;
    if state[p][a.slot].present[e] then
      error "ownership: unplayed cell overwritten";
    endif;
  endif;
  buffer[p][a.slot][e] := a.seq;
end;

-- window check of an arrival on its merged word
procedure compute(var a: arrival_t; word: word_t);
begin
  a.accept := distance(a.seq, word.next_seq) < WINDOW;
  undefine a.word;
  a.stage := COMPUTED;
end;

function update_of(a: arrival_t): write_t;
var w: write_t;
begin
  if a.stage = COMPUTED & a.accept then
    w.kind := SET_PRESENT;
    w.slot := a.slot;
    w.seq := a.seq;
    return w;
  endif;
  return no_write();
end;

procedure capture(p: plane_t; l: link_t; s: slot_t; word: word_t);
begin
  if arrival[p][l].stage != IDLE then
    error "arrival register busy";
  endif;
  arrival[p][l].stage := CAPTURED;
  arrival[p][l].slot := s;
  arrival[p][l].seq := source[s][p];
  -- the window check needs only the next sequence
  undefine arrival[p][l].word;
  arrival[p][l].word.next_seq := word.next_seq;
  source[s][p] := (source[s][p] + 1) % MODULUS;
end;

function can_send(s: slot_t; p: plane_t): boolean;
begin
  if s = 1 then
    return traffic(s, p) & distance(source[s][p], last_out[s]) <= SLOT1_AHEAD;
  endif;
  return traffic(s, p) & distance(source[s][p], last_out[s]) <= AHEAD;
end;

procedure shift(var q: seq_t);
begin
  if !isundefined(q) then
    q := distance(q, WINDOW);
  endif;
end;

procedure shift_slot(s: slot_t);
begin
  shift(last_out[s]);
  for p: plane_t do
    shift(source[s][p]);
    shift(state[p][s].next_seq);
    for e: entry_t do
      shift(buffer[p][s][e]);
    endfor;
    if last_write[p].kind != NONE & last_write[p].slot = s then
      shift(last_write[p].seq);
    endif;
    for l: link_t do
      if arrival[p][l].stage != IDLE & arrival[p][l].slot = s then
        shift(arrival[p][l].seq);
        shift(arrival[p][l].word.next_seq);
      endif;
    endfor;
  endfor;
  if turn.valid & turn.slot = s then
    for p: plane_t do
      shift(turn.word[p].next_seq);
    endfor;
    shift(turn.retry_seq);
  endif;
  if decision.kind != NO_TURN & decision.slot = s then
    shift(decision.seq);
  endif;
  if descriptor.kind != NO_TURN & descriptor.slot = s then
    shift(descriptor.seq);
  endif;
  if read_data.valid & read_data.slot = s then
    shift(read_data.seq);
    for p: plane_t do
      shift(read_data.data[p]);
    endfor;
  endif;
  if retry.valid & retry.slot = s then
    shift(retry.seq);
  endif;
  if output.valid & output.slot = s then
    shift(output.seq);
    shift(output.data);
  endif;
  for i: queue_t do
    if i < queued & queue[i].slot = s then
      shift(queue[i].seq);
    endif;
  endfor;
end;

procedure canonicalize();
begin
  for s: slot_t do
    for p: plane_t do
      for e: entry_t do
        if !state[p][s].present[e] & !referenced(s, e) then
          undefine buffer[p][s][e];
        endif;
      endfor;
    endfor;
    if last_out[s] >= WINDOW then
      shift_slot(s);
    endif;
  endfor;
end;

procedure force_move();
begin
  for s: slot_t do
    if plane_fault[active[s]] & !plane_fault[other(active[s])] then
      active[s] := other(active[s]);
    endif;
  endfor;
end;

function seen(word: word_t; p: plane_t; e: entry_t): boolean;
begin
  return word.present[e] & !plane_fault[p];
end;

-- buffer read of phase 1: re-read, turn read, held read in that order
procedure buffer_read();
var
  e: entry_t;
  p: plane_t;
begin
  undefine read_data;
  read_data.valid := false;

  if output.valid & plane_fault[output.plane] & !plane_fault[other(output.plane)] then
    read_data.valid := true;
    read_data.source := REREAD;
    read_data.slot := output.slot;
    read_data.seq := output.seq;
    read_data.present := output.present;
    read_data.active := other(output.plane);
    if descriptor.kind = READ then
      pending[descriptor.slot] := true;
    endif;
  elsif descriptor.kind = READ | descriptor.kind = HELD_READ then
    read_data.valid := true;
    read_data.source := TURN;
    read_data.slot := descriptor.slot;
    read_data.seq := descriptor.seq;
    read_data.present := descriptor.present;
    if descriptor.kind = HELD_READ then
      undefine retry;
      retry.valid := false;
    endif;
  elsif retry.valid then
    read_data.valid := true;
    read_data.source := HELD;
    read_data.slot := retry.slot;
    read_data.seq := retry.seq;
    read_data.present := retry.present;
    undefine retry;
    retry.valid := false;
  endif;

  if read_data.valid then
    e := entry_of(read_data.seq);
    for q: plane_t do
      if !isundefined(buffer[q][read_data.slot][e]) then
        read_data.data[q] := buffer[q][read_data.slot][e];
      endif;
    endfor;
    if read_data.source != REREAD then
      read_data.active := active[read_data.slot];
    endif;
  endif;
end;

procedure data_outcome(out_ready: boolean);
var
  selected: plane_t;
  loaded: boolean;
begin
  selected := read_data.active;
  if plane_fault[selected] & !plane_fault[other(selected)] then
    selected := other(selected);
  endif;
  loaded := false;

  if read_data.source = REREAD then
    if !output.valid | out_ready then
      if output.valid then
        take();
      endif;
    elsif !read_data.present[selected] | plane_fault[selected] then
      enqueue(output.slot, output.seq);
      undefine output;
      output.valid := false;
    else
      if isundefined(read_data.data[selected]) | read_data.data[selected] != read_data.seq then
        error "data: re-read loads a stale cell";
      endif;
      output.plane := selected;
      output.data := read_data.data[selected];
    endif;
  else
    if output.valid & out_ready then
      take();
    endif;
    if !read_data.present[selected] | plane_fault[selected] then
      enqueue(read_data.slot, read_data.seq);
    elsif output.valid then
      if output.slot = read_data.slot then
        error "read data while the slot's cell waits";
      endif;
      if !retry.valid then
        retry.valid := true;
        retry.slot := read_data.slot;
        retry.seq := read_data.seq;
        retry.present := read_data.present;
      else
        pending[read_data.slot] := true;
      endif;
    else
      if isundefined(read_data.data[selected]) | read_data.data[selected] != read_data.seq then
        error "data: stale cell loaded";
      endif;
      output.valid := true;
      output.slot := read_data.slot;
      output.seq := read_data.seq;
      output.plane := selected;
      output.present := read_data.present;
      output.data := read_data.data[selected];
    endif;
  endif;
  undefine read_data;
  read_data.valid := false;
end;

procedure end_edge();
begin
  force_move();
  phase := (phase + 1) % 3;
  if phase = 0 then
    turn_slot := 1 - turn_slot;
  endif;
  canonicalize();
end;

-- phase 0: turn's state read, previous turn's stage 2, first link's update
ruleset out_ready: boolean do
rule "phase 0"
  phase = 0
==>
var
  w: array [plane_t] of write_t;
begin

  -- state read of this frame's turn, before this cycle's write
  undefine turn;
  turn.valid := true;
  turn.slot := turn_slot;
  for p: plane_t do
    turn.word[p] := state[p][turn_slot];
  endfor;

  -- second link of the last frame computes on the merged word
  for p: plane_t do
    w[p] := update_of(arrival[p][0]);
  endfor;
  for p: plane_t do
    if arrival[p][1].stage = CAPTURED then
      compute(arrival[p][1], merged(arrival[p][1].word, w[p], arrival[p][1].slot, p));
    endif;
  endfor;

  -- first link's update and cell written
  for p: plane_t do
    if arrival[p][0].stage = COMPUTED then
      if arrival[p][0].accept then
        buffer_write(p, arrival[p][0]);
      endif;
      undefine arrival[p][0];
      arrival[p][0].stage := IDLE;
    endif;
    state_write(p, w[p]);
  endfor;

  -- previous turn, stage 2
  if output.valid & out_ready then
    take();
  endif;
  undefine descriptor;
  descriptor.kind := NO_TURN;
  if decision.kind != NO_TURN then
    active[decision.slot] := decision.active;
    if decision.kind = SKIP then
      enqueue(decision.slot, decision.seq);
    else
      descriptor := decision;
      if decision.kind = READ then
        pending[decision.slot] := false;
      endif;
    endif;
  endif;
  undefine decision;
  decision.kind := NO_TURN;

  end_edge();
end;
endruleset;

-- phase 1: merge and match, buffer read, first link's transfer
ruleset out_ready: boolean; first_a: 0..2; first_b: 0..2 do
rule "phase 1"
  phase = 1
  & (first_a = 2 | can_send(first_a, 0))
  & (first_b = 2 | PLANE_B_TRAFFIC & can_send(first_b, 1))
==>
var
  w: array [plane_t] of write_t;
  s: slot_t;
  before: array [plane_t] of array [slot_t] of word_t;
begin
  before := state;

  for p: plane_t do
    w[p] := update_of(arrival[p][1]);
  endfor;

  -- merge and match check of this frame's turn
  s := turn.slot;
  for p: plane_t do
    turn.word[p] := merged(turn.word[p], w[p], s, p);
  endfor;
  turn.matched_output := output.valid & output.slot = s;
  for i: queue_t do
    if MATCH_QUEUE & i < queued & queue[i].slot = s then
      turn.matched_output := true;
    endif;
  endfor;
  turn.matched_retry := retry.valid & retry.slot = s;
  if turn.matched_retry then
    turn.retry_seq := retry.seq;
    turn.retry_present := retry.present;
  endif;
  turn.active := active[s];
  turn.pending := pending[s];

  -- buffer read of the previous turn
  buffer_read();

  -- a held read that issues in this cycle owns the slot like a waiting cell
  if turn.matched_retry & read_data.valid then
    if read_data.source = HELD & read_data.slot = s then
      turn.matched_retry := false;
      undefine turn.retry_seq;
      undefine turn.retry_present;
      turn.matched_output := true;
    endif;
  endif;

  -- second link's update written
  for p: plane_t do
    if arrival[p][1].stage = COMPUTED then
      arrival[p][1].stage := WRITTEN;
    endif;
    state_write(p, w[p]);
  endfor;

  if output.valid & out_ready then
    take();
  endif;

  -- first link's transfer
  if first_a != 2 then
    capture(0, 0, first_a, before[0][first_a]);
  endif;
  if first_b != 2 then
    capture(1, 0, first_b, before[1][first_b]);
  endif;

  end_edge();
end;
endruleset;

-- phase 2: decision, read data, retire queue head, second link's transfer
ruleset out_ready: boolean; credit: boolean; second_a: 0..2; second_b: 0..2 do
rule "phase 2"
  phase = 2
  & (second_a = 2 | can_send(second_a, 0) & (second_a = 0 | SLOT1_SECOND_LINK))
  & (second_b = 2 | SECOND_LINK_B & can_send(second_b, 1))
==>
var
  w: write_t;
  s: slot_t;
  e: entry_t;
  head: entry_record_t;
  before: array [plane_t] of array [slot_t] of word_t;
begin
  before := state;

  -- retire queue head, written in both planes
  if queued > 0 then
    head := queue[0];
    for i: queue_t do
      if i + 1 < queued then
        queue[i] := queue[i+1];
      endif;
    endfor;
    queued := queued - 1;
    undefine queue[queued];
    w.kind := RETIRE;
    w.slot := head.slot;
    w.seq := head.seq;
  else
    w := no_write();
  endif;

  -- first link computes on the merged word
  for p: plane_t do
    if arrival[p][0].stage = CAPTURED then
      compute(arrival[p][0], merged(arrival[p][0].word, w, arrival[p][0].slot, p));
    endif;
  endfor;

  -- second link's cell of the last frame written
  for p: plane_t do
    if arrival[p][1].stage = WRITTEN then
      if arrival[p][1].accept then
        buffer_write(p, arrival[p][1]);
      endif;
      undefine arrival[p][1];
      arrival[p][1].stage := IDLE;
    endif;
  endfor;

  for p: plane_t do
    state_write(p, w);
  endfor;

  -- decision of this frame's turn
  s := turn.slot;
  decision.kind := NOTHING;
  decision.slot := s;
  decision.active := turn.active;
  if turn.word[0].next_seq != turn.word[1].next_seq then
    error "next sequence copies disagree";
  endif;
  if turn.matched_output then
  elsif turn.matched_retry then
    decision.kind := HELD_READ;
    decision.seq := turn.retry_seq;
    decision.present := turn.retry_present;
  else
    e := entry_of(turn.word[0].next_seq);
    if !plane_fault[other(turn.active)]
       & (plane_fault[turn.active] | seen(turn.word[other(turn.active)], other(turn.active), e) & !seen(turn.word[turn.active], turn.active, e)) then
      decision.active := other(turn.active);
    endif;
    if credit & sent(s, turn.word[0].next_seq) | turn.pending then
      if seen(turn.word[decision.active], decision.active, e) then
        decision.kind := READ;
        decision.seq := turn.word[0].next_seq;
        decision.present[0] := turn.word[0].present[e];
        decision.present[1] := turn.word[1].present[e];
      elsif !seen(turn.word[0], 0, e) & !seen(turn.word[1], 1, e) then
        decision.kind := SKIP;
        decision.seq := turn.word[0].next_seq;
      else
        error "turn: cell present only on a plane that is not healthy";
      endif;
    endif;
  endif;
  undefine turn;
  turn.valid := false;

  -- read data of the previous turn
  if read_data.valid then
    data_outcome(out_ready);
  elsif output.valid & out_ready then
    take();
  endif;

  -- second link's transfer
  if second_a != 2 then
    capture(0, 1, second_a, before[0][second_a]);
  endif;
  if second_b != 2 then
    capture(1, 1, second_b, before[1][second_b]);
  endif;

  end_edge();
end;
endruleset;

-- environment between edges
ruleset p: plane_t do
rule "plane fault changes"
  p < FAULTY_PLANES
==>
begin
  plane_fault[p] := !plane_fault[p];
end;
endruleset;

ruleset s: slot_t; p: plane_t do
rule "cell lost"
  can_send(s, p) & (s = 0 | SLOT1_LOSS)
==>
begin
  source[s][p] := (source[s][p] + 1) % MODULUS;
  canonicalize();
end;
endruleset;

ruleset s: slot_t do
rule "sequence lost"
  !can_send(s, 0) & !can_send(s, 1) & !held_anywhere(s, (last_out[s] + 1) % MODULUS)
==>
begin
  last_out[s] := (last_out[s] + 1) % MODULUS;
  canonicalize();
end;
endruleset;

startstate "after the initialization sweep"
begin
  undefine buffer;
  undefine arrival;
  undefine turn;
  undefine decision;
  undefine descriptor;
  undefine read_data;
  undefine retry;
  undefine output;
  undefine queue;
  undefine source;

  phase := 0;
  turn_slot := 0;
  for p: plane_t do
    plane_fault[p] := false;
    for s: slot_t do
      state[p][s].next_seq := 0;
      for e: entry_t do
        state[p][s].present[e] := false;
      endfor;
    endfor;
    last_write[p] := no_write();
    for l: link_t do
      arrival[p][l].stage := IDLE;
    endfor;
  endfor;
  for s: slot_t do
    active[s] := 0;
    pending[s] := false;
    for p: plane_t do
      if traffic(s, p) then
        source[s][p] := 0;
      endif;
    endfor;
    last_out[s] := MODULUS - 1;
  endfor;
  turn.valid := false;
  decision.kind := NO_TURN;
  descriptor.kind := NO_TURN;
  read_data.valid := false;
  retry.valid := false;
  output.valid := false;
  queued := 0;
  canonicalize();
end;

invariant "next sequence copies agree"
  forall s: slot_t do state[0][s].next_seq = state[1][s].next_seq endforall;

