-- plane state pipeline, cycle by cycle

const
  MODULUS: 8;
  WINDOW: 4;
  AHEAD: 3;
  QUEUE_DEPTH: 4;
  SECOND_LINK_B: false;
  BYPASS: true;
  MATCH_QUEUE: true;
  MATCH_TAKEN: true;
  HELD_ISSUE: true;
  MOVE_AT_MERGE: true;
  FAULTY_PLANES: 1;
  PLANE_B_TRAFFIC: false;
  SLOT1_AHEAD: 1;
  SLOT1_LOSS: false;
  SLOT1_SECOND_LINK: false;
  OTHER_SLOTS: false;
  OTHER: 2;
  DRAIN: false;

type
  seq_t: 0..MODULUS-1;
  slot_t: 0..1;
  -- the two slots followed, or any other slot
  any_slot_t: 0..2;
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
    slot: any_slot_t;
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

  decision_kind_t: enum { NO_TURN, NOTHING, READ, SKIP };
  turn_t: record
    valid: boolean;
    slot: any_slot_t;
    word: array [plane_t] of word_t;
    matched: boolean;
    active: plane_t;
    pending: boolean;
  end;
  decision_t: record
    kind: decision_kind_t;
    slot: any_slot_t;
    seq: seq_t;
    present: bits_t;
    switched: boolean;
    active: plane_t;
    plane: plane_t;
    clear_pending: boolean;
  end;

  -- read descriptor and retry register
  read_t: record
    valid: boolean;
    slot: any_slot_t;
    seq: seq_t;
    present: bits_t;
  end;

  source_kind_t: enum { NORMAL, REREAD };
  data_t: record
    valid: boolean;
    source: source_kind_t;
    slot: any_slot_t;
    seq: seq_t;
    present: bits_t;
    plane_select: plane_t;
    -- the entry read holds the read's sequence
    fresh: array [plane_t] of boolean;
  end;

  output_t: record
    valid: boolean;
    slot: any_slot_t;
    seq: seq_t;
    plane: plane_t;
    present: bits_t;
    stale: boolean;
  end;

  taken_t: record
    valid: boolean;
    slot: any_slot_t;
    seq: seq_t;
  end;

  entry_record_t: record
    slot: any_slot_t;
    seq: seq_t;
  end;

var
  phase: phase_t;
  turn_slot: any_slot_t;
  plane_fault: bits_t;

  -- memories
  state: array [plane_t] of array [slot_t] of word_t;
  buffer: array [plane_t] of array [slot_t] of array [entry_t] of seq_t;
  last_write: array [plane_t] of write_t;

  -- flops of the playout
  active: array [any_slot_t] of plane_t;
  pending: array [slot_t] of boolean;

  -- pipeline registers
  arrival: array [plane_t] of array [link_t] of arrival_t;
  turn: turn_t;
  decision: decision_t;
  descriptor: read_t;
  read_data: data_t;
  retry: read_t;
  output: output_t;
  taken: taken_t;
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
  if descriptor.valid & descriptor.slot = s & entry_of(descriptor.seq) = e then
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

-- another slot's sequence is left undefined
procedure copy_seq(var target: seq_t; var origin: seq_t);
begin
  if isundefined(origin) then
    undefine target;
  else
    target := origin;
  endif;
end;

procedure enqueue(s: any_slot_t; var q: seq_t);
begin
  if queued = QUEUE_DEPTH then
    error "retire queue overflow";
  endif;
  queue[queued].slot := s;
  copy_seq(queue[queued].seq, q);
  queued := queued + 1;
end;

-- the cell leaving the output register waits one cycle before its retire
procedure leave();
begin
  if taken.valid then
    error "taken register busy";
  endif;
  taken.valid := true;
  taken.slot := output.slot;
  copy_seq(taken.seq, output.seq);
  undefine output;
  output.valid := false;
end;

procedure retire_taken();
begin
  if taken.valid then
    enqueue(taken.slot, taken.seq);
  endif;
  undefine taken;
  taken.valid := false;
end;

-- a cell is taken at every edge with out_valid and out_ready high
procedure take();
var d: seq_t;
begin
  if output.slot != OTHER then
    d := distance(output.seq, last_out[output.slot]);
    if d = 0 then
      error "order: cell output twice";
    endif;
    if d > AHEAD then
      error "order: cell output out of order";
    endif;
    last_out[output.slot] := output.seq;
  endif;
  leave();
end;

function moved(p: plane_t): boolean;
begin
  return plane_fault[p] & !plane_fault[other(p)];
end;

function output_faulted(): boolean;
begin
  return output.valid & moved(output.plane);
end;

-- a fault seen while the cell waits is kept until its re-read
procedure hold_or_take(out_ready: boolean; marked: boolean);
begin
  if output.valid & marked then
    output.stale := true;
  endif;
  if output.valid & out_ready then
    take();
  endif;
end;

-- another slot's write is seen by no read of the two slots
procedure state_write(p: plane_t; w: write_t);
begin
  if w.kind != NONE & w.slot = OTHER then
    last_write[p] := no_write();
  else
    if w.kind = RETIRE & state[p][w.slot].next_seq != w.seq then
      error "retire of a sequence that is not next";
    endif;
    if w.kind != NONE then
      state[p][w.slot] := apply(state[p][w.slot], w, w.slot);
    endif;
    last_write[p] := w;
  endif;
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

-- the calendar alternates slot 0 with slot 1 or with other slots
function following(t: any_slot_t): any_slot_t;
begin
  if !OTHER_SLOTS then
    return 1 - t;
  elsif t = OTHER then
    return 0;
  else
    return OTHER;
  endif;
end;

function in_calendar(s: slot_t): boolean;
begin
  return s = 0 | !OTHER_SLOTS;
end;

function can_send(s: slot_t; p: plane_t): boolean;
begin
  if !in_calendar(s) then
    return false;
  endif;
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
  endif;
  if decision.kind != NO_TURN & decision.slot = s then
    shift(decision.seq);
  endif;
  if descriptor.valid & descriptor.slot = s then
    shift(descriptor.seq);
  endif;
  if read_data.valid & read_data.slot = s then
    shift(read_data.seq);
  endif;
  if retry.valid & retry.slot = s then
    shift(retry.seq);
  endif;
  if output.valid & output.slot = s then
    shift(output.seq);
  endif;
  if taken.valid & taken.slot = s then
    shift(taken.seq);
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
  for s: any_slot_t do
    if moved(active[s]) & (s != OTHER | OTHER_SLOTS) then
      active[s] := other(active[s]);
    endif;
  endfor;
end;

function seen(word: word_t; p: plane_t; e: entry_t): boolean;
begin
  return word.present[e] & !plane_fault[p];
end;

-- buffer read of phase 1: re-read, held read, turn read in that order
function buffer_read(): boolean;
var
  e: entry_t;
  reread: boolean;
  deferred: boolean;
begin
  reread := output_faulted() | output.valid & output.stale;
  deferred := HELD_ISSUE & descriptor.valid & retry.valid & !reread;
  undefine read_data;
  read_data.valid := false;

  if reread then
    read_data.valid := true;
    read_data.source := REREAD;
    read_data.slot := output.slot;
    copy_seq(read_data.seq, output.seq);
    read_data.present := output.present;
    read_data.plane_select := other(output.plane);
    output.stale := false;
    if descriptor.valid & descriptor.slot != OTHER then
      pending[descriptor.slot] := true;
    endif;
  elsif HELD_ISSUE & retry.valid then
    read_data.valid := true;
    read_data.source := NORMAL;
    read_data.slot := retry.slot;
    copy_seq(read_data.seq, retry.seq);
    read_data.present := retry.present;
    undefine retry;
    retry.valid := false;
  elsif descriptor.valid then
    read_data.valid := true;
    read_data.source := NORMAL;
    read_data.slot := descriptor.slot;
    copy_seq(read_data.seq, descriptor.seq);
    read_data.present := descriptor.present;
  endif;

  -- a turn read that meets a held read takes its place
  if deferred then
    retry := descriptor;
  endif;
  undefine descriptor;
  descriptor.valid := false;

  if read_data.valid & read_data.slot != OTHER then
    e := entry_of(read_data.seq);
    for q: plane_t do
      if !isundefined(buffer[q][read_data.slot][e]) then
        read_data.fresh[q] := buffer[q][read_data.slot][e] = read_data.seq;
      else
        read_data.fresh[q] := false;
      endif;
    endfor;
  endif;
  if read_data.valid then
    if read_data.source = NORMAL then
      read_data.plane_select := active[read_data.slot];
      if moved(read_data.plane_select) then
        read_data.plane_select := other(read_data.plane_select);
      endif;
    endif;
  endif;
  return reread;
end;

procedure load_output();
var selected: plane_t;
begin
  selected := read_data.plane_select;
  output.valid := true;
  output.slot := read_data.slot;
  output.plane := selected;
  output.present := read_data.present;
  output.stale := false;
  if read_data.slot != OTHER then
    if !read_data.fresh[selected] then
      error "data: stale cell loaded";
    endif;
    output.seq := read_data.seq;
  endif;
end;

procedure data_outcome(out_ready: boolean; marked: boolean);
var have: boolean;
begin
  if moved(read_data.plane_select) then
    read_data.plane_select := other(read_data.plane_select);
  endif;
  have := read_data.present[read_data.plane_select] & !plane_fault[read_data.plane_select];

  if read_data.source = REREAD then
    if output.valid & !out_ready then
      if have then
        if output.slot != read_data.slot | output.slot != OTHER & output.seq != read_data.seq then
          error "re-read of a cell that no longer waits";
        endif;
        load_output();
      else
        leave();
      endif;
    else
      hold_or_take(out_ready, marked);
    endif;
  elsif !have then
    enqueue(read_data.slot, read_data.seq);
    hold_or_take(out_ready, marked);
  elsif output.valid & !out_ready then
    if output.slot = read_data.slot & output.slot != OTHER then
      error "read data while the slot's cell waits";
    endif;
    if !retry.valid then
      retry.valid := true;
      retry.slot := read_data.slot;
      copy_seq(retry.seq, read_data.seq);
      retry.present := read_data.present;
    elsif read_data.slot != OTHER then
      pending[read_data.slot] := true;
    endif;
    hold_or_take(out_ready, marked);
  else
    if output.valid then
      take();
    endif;
    load_output();
  endif;
  undefine read_data;
  read_data.valid := false;
end;

procedure end_edge();
begin
  force_move();
  phase := (phase + 1) % 3;
  canonicalize();
end;

-- phase 0: turn's state read, previous turn's stage 2, first link's update
ruleset out_ready: boolean do
rule "phase 0"
  phase = 0
==>
var
  w: array [plane_t] of write_t;
  marked: boolean;
begin
  marked := output_faulted();

  -- state read of this frame's turn, before this cycle's write
  undefine turn;
  turn.valid := true;
  turn.slot := turn_slot;
  if turn_slot != OTHER then
    for p: plane_t do
      turn.word[p] := state[p][turn_slot];
    endfor;
  endif;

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

  -- registered take enqueued ahead of the previous turn's entry
  retire_taken();
  if decision.kind != NO_TURN then
    if decision.switched then
      active[decision.slot] := decision.active;
    endif;
    if decision.kind = READ & active[decision.slot] != decision.plane then
      error "plane choice: turn read from a plane other than the active flag";
    endif;
    if decision.clear_pending then
      pending[decision.slot] := false;
    endif;
    if decision.kind = SKIP then
      enqueue(decision.slot, decision.seq);
    elsif decision.kind = READ then
      descriptor.valid := true;
      descriptor.slot := decision.slot;
      copy_seq(descriptor.seq, decision.seq);
      descriptor.present := decision.present;
    endif;
  endif;
  undefine decision;
  decision.kind := NO_TURN;

  hold_or_take(out_ready, marked);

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
  s: any_slot_t;
  marked: boolean;
  reread: boolean;
  before: array [plane_t] of array [slot_t] of word_t;
begin
  before := state;
  marked := output_faulted();

  for p: plane_t do
    w[p] := update_of(arrival[p][1]);
  endfor;

  -- merge and match check of this frame's turn, with the active flag as
  -- this cycle's fault move leaves it
  s := turn.slot;
  turn.active := active[s];
  if MOVE_AT_MERGE & moved(turn.active) then
    turn.active := other(turn.active);
  endif;
  if s = OTHER then
    turn.matched := false;
    turn.pending := false;
  else
    -- the decision needs only the next entry's present bits
    for p: plane_t do
      turn.word[p] := merged(turn.word[p], w[p], s, p);
      for e: entry_t do
        if e != entry_of(turn.word[p].next_seq) then
          undefine turn.word[p].present[e];
        endif;
      endfor;
    endfor;
    turn.matched := output.valid & output.slot = s
                  | MATCH_TAKEN & taken.valid & taken.slot = s
                  | retry.valid & retry.slot = s;
    for i: queue_t do
      if MATCH_QUEUE & i < queued & queue[i].slot = s then
        turn.matched := true;
      endif;
    endfor;
    turn.pending := pending[s];
  endif;

  -- second link's update written
  for p: plane_t do
    if arrival[p][1].stage = COMPUTED then
      arrival[p][1].stage := WRITTEN;
    endif;
    state_write(p, w[p]);
  endfor;

  retire_taken();

  -- buffer read of the previous turn
  reread := buffer_read();
  hold_or_take(out_ready, marked & !reread);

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
ruleset out_ready: boolean; credit: boolean; second_a: 0..2; second_b: 0..2; other_cells: 0..2 do
rule "phase 2"
  phase = 2
  & (second_a = 2 | can_send(second_a, 0) & (second_a = 0 | SLOT1_SECOND_LINK))
  & (second_b = 2 | SECOND_LINK_B & can_send(second_b, 1))
  & (other_cells = 0 | turn.slot = OTHER)
==>
var
  w: write_t;
  s: any_slot_t;
  e: entry_t;
  now: plane_t;
  found: bits_t;
  only_other: boolean;
  only_active: boolean;
  marked: boolean;
  head: entry_record_t;
  before: array [plane_t] of array [slot_t] of word_t;
begin
  before := state;
  marked := output_faulted();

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
    copy_seq(w.seq, head.seq);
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
  undefine decision;
  decision.kind := NOTHING;
  decision.slot := s;
  decision.switched := false;
  decision.clear_pending := false;
  if s != OTHER & turn.word[0].next_seq != turn.word[1].next_seq then
    error "next sequence copies disagree";
  endif;
  if !turn.matched then
    now := turn.active;
    if moved(now) then
      now := other(now);
    endif;
    if s = OTHER then
      -- another slot's cell is on plane A, or on both planes
      found[0] := other_cells >= 1 & !plane_fault[0];
      found[1] := other_cells = 2 & !plane_fault[1];
    else
      e := entry_of(turn.word[0].next_seq);
      for p: plane_t do
        found[p] := seen(turn.word[p], p, e);
      endfor;
    endif;
    only_other := found[other(now)] & !found[now];
    only_active := found[now] & !found[other(now)];
    if only_other | !plane_fault[other(now)] & plane_fault[now] & !only_active then
      decision.switched := true;
      now := other(now);
      decision.active := now;
    endif;
    if s = OTHER & credit | s != OTHER & (credit & sent(s, turn.word[0].next_seq) | turn.pending) then
      decision.clear_pending := turn.pending;
      if s != OTHER then
        decision.seq := turn.word[0].next_seq;
      endif;
      if found[now] then
        decision.kind := READ;
        decision.plane := now;
        decision.present := found;
      elsif found[0] | found[1] then
        error "turn: a cell that is seen is skipped";
      else
        decision.kind := SKIP;
      endif;
    endif;
  endif;
  if decision.kind = NOTHING & !decision.switched & !decision.clear_pending then
    undefine decision;
    decision.kind := NO_TURN;
  endif;
  undefine turn;
  turn.valid := false;

  turn_slot := following(turn_slot);

  -- read data of the previous turn
  retire_taken();
  if read_data.valid then
    data_outcome(out_ready, marked);
  else
    hold_or_take(out_ready, marked);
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
  in_calendar(s) & !can_send(s, 0) & !can_send(s, 1) & !held_anywhere(s, (last_out[s] + 1) % MODULUS)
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
  undefine taken;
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
  for s: any_slot_t do
    active[s] := 0;
  endfor;
  for s: slot_t do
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
  descriptor.valid := false;
  read_data.valid := false;
  retry.valid := false;
  output.valid := false;
  taken.valid := false;
  queued := 0;
  canonicalize();
end;

invariant "next sequence copies agree"
  forall s: slot_t do state[0][s].next_seq = state[1][s].next_seq endforall;

-- cases each run must reach
cover "taken register matched"
  phase = 1 & taken.valid & taken.slot = turn.slot;

cover "turn read displaced by a re-read"
  phase = 1 & descriptor.valid & (output_faulted() | output.valid & output.stale);

cover "re-read after the fault fell"
  output.valid & output.stale & !plane_fault[output.plane];

cover "turn read deferred behind a held read"
  !OTHER_SLOTS
  | phase = 1 & descriptor.valid & retry.valid & !output_faulted() & !(output.valid & output.stale);

cover "retire queue full"
  !OTHER_SLOTS | queued = QUEUE_DEPTH;

-- from every state the playout can empty its registers and queue
liveness "pipeline drains"
  !DRAIN
  | !output.valid & !taken.valid & !retry.valid & queued = 0
    & decision.kind = NO_TURN & !descriptor.valid & !read_data.valid
    & !pending[0] & !pending[1];
