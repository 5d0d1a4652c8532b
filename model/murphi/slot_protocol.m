-- one slot of the playout over two planes

const
  MODULUS: 16;
  WINDOW: 4;
  SKEW: 2;
  AHEAD: 5;
  TARGET: 2;
  QUEUE_DEPTH: 2;
  MATCH_OUTPUT: true;
  CLEAR_PASSED: true;
  RESTART: true;
  WAIT_LATE_COPIES: true;
  SINGLE_FAULT: true;
  HOLD_FAULTS: false;

type
  seq_t: 0..MODULUS-1;
  plane_t: scalarset(2);
  entry_t: 0..WINDOW-1;
  flight_t: 0..SKEW-1;
  queue_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  holder_t: enum { EMPTY, OWN };
  operation_t: enum { RETIRE, ACQUIRE_START, ACQUIRE_END };

  bits_t: array [plane_t] of boolean;

  read_t: record
    valid: boolean;
    seq: seq_t;
    present: bits_t;
  end;

  retry_t: record
    holder: holder_t;
    seq: seq_t;
    present: bits_t;
  end;

  output_t: record
    holder: holder_t;
    seq: seq_t;
    plane: plane_t;
    present: bits_t;
    data: seq_t;
  end;

  update_t: record
    operation: operation_t;
    seq: seq_t;
    discard: array [plane_t] of array [entry_t] of boolean;
    anchor: boolean;
  end;

var
  -- source and fabric
  source: seq_t;
  flight: array [plane_t] of array [flight_t] of boolean;
  plane_fault: bits_t;
  link_fault: bits_t;
  faults_held: boolean;

  -- plane state words
  next_seq: array [plane_t] of seq_t;
  high_seq: array [plane_t] of seq_t;
  present: array [plane_t] of array [entry_t] of boolean;
  acquire: bits_t;
  reported: bits_t;
  outside: bits_t;
  eight_turns: boolean;
  anchored: boolean;

  -- plane buffers hold the sequence of the stored cell
  buffer: array [plane_t] of array [entry_t] of seq_t;

  -- playout
  active: plane_t;
  pending: boolean;
  read: read_t;
  retry: retry_t;
  output: output_t;
  reread: boolean;
  queue: array [queue_t] of update_t;
  queued: count_t;

  -- checker
  last_out: seq_t;

function distance(later: seq_t; earlier: seq_t): seq_t;
begin
  return (later - earlier + MODULUS) % MODULUS;
end;

-- the rate loop gives no credit for a cell that the source has not sent
function sent(q: seq_t): boolean;
begin
  return distance(source, q) >= 1 & distance(source, q) <= MODULUS / 2;
end;

function ahead(q: seq_t; reference: seq_t): boolean;
begin
  return distance(q, reference) < MODULUS / 2;
end;

function entry_of(q: seq_t): entry_t;
begin
  return q % WINDOW;
end;

-- the newest sequence up to high that ends in entry e
function implied(high: seq_t; e: entry_t): seq_t;
begin
  return distance(high, distance(high, e) % WINDOW);
end;

function other(p: plane_t): plane_t;
begin
  for r: plane_t do
    if r != p then
      return r;
    endif;
  endfor;
  error "one plane only";
end;

-- both planes hold the same next sequence and acquire flag
function next_sequence(): seq_t;
begin
  for p: plane_t do
    return next_seq[p];
  endfor;
end;

function acquiring(): boolean;
begin
  for p: plane_t do
    return acquire[p];
  endfor;
end;

function copies_agree(): boolean;
begin
  for p: plane_t do
    for r: plane_t do
      if next_seq[p] != next_seq[r] | acquire[p] != acquire[r] then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function healthy(p: plane_t): boolean;
begin
  return !plane_fault[p] & !link_fault[p];
end;

function no_fault(): boolean;
begin
  return forall p: plane_t do !plane_fault[p] & !link_fault[p] endforall;
end;

function seen(p: plane_t; e: entry_t): boolean;
begin
  return present[p][e] & !plane_fault[p];
end;

function anything_present(): boolean;
begin
  for p: plane_t do
    for e: entry_t do
      if seen(p, e) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- an entry is referenced while a read, a held read or the waiting cell uses it
function referenced(e: entry_t): boolean;
begin
  if read.valid & entry_of(read.seq) = e then
    return true;
  endif;
  if retry.holder = OWN & entry_of(retry.seq) = e then
    return true;
  endif;
  if output.holder = OWN & entry_of(output.seq) = e then
    return true;
  endif;
  return false;
end;

function queue_holds_retire(q: seq_t): boolean;
begin
  for i: queue_t do
    if i < queued & queue[i].operation = RETIRE & queue[i].seq = q then
      return true;
    endif;
  endfor;
  return false;
end;

procedure enqueue(operation: operation_t; q: seq_t);
begin
  if queued = QUEUE_DEPTH then
    error "retire queue overflow";
  endif;
  undefine queue[queued];
  queue[queued].operation := operation;
  queue[queued].seq := q;
  for p: plane_t do
    for e: entry_t do
      queue[queued].discard[p][e] := false;
    endfor;
  endfor;
  queued := queued + 1;
end;

procedure shift(var q: seq_t; amount: seq_t);
begin
  if !isundefined(q) then
    q := distance(q, amount);
  endif;
end;

-- rotate every sequence so that the last cell taken is 0, and the entries
-- with them, and clear what no rule reads
procedure canonicalize();
var
  amount: seq_t;
  turn_by: entry_t;
  bits: array [entry_t] of boolean;
  cells: array [entry_t] of seq_t;
begin
  for p: plane_t do
    for e: entry_t do
      if !present[p][e] & !referenced(e) then
        undefine buffer[p][e];
      endif;
    endfor;
    if !acquire[p] | !reported[p] then
      undefine high_seq[p];
    endif;
  endfor;
  if !acquiring() then
    eight_turns := false;
    anchored := false;
  elsif !anchored then
    -- an acquisition without anchor never reads next_seq
    for p: plane_t do
      next_seq[p] := last_out;
    endfor;
  endif;

  amount := last_out;
  if amount != 0 then
    shift(source, amount);
    shift(last_out, amount);
    for p: plane_t do
      shift(next_seq[p], amount);
      shift(high_seq[p], amount);
      for e: entry_t do
        shift(buffer[p][e], amount);
      endfor;
    endfor;
    shift(read.seq, amount);
    shift(retry.seq, amount);
    shift(output.seq, amount);
    shift(output.data, amount);
    for i: queue_t do
      shift(queue[i].seq, amount);
    endfor;
  endif;

  turn_by := amount % WINDOW;
  if turn_by != 0 then
    for p: plane_t do
      bits := present[p];
      cells := buffer[p];
      for e: entry_t do
        present[p][e] := bits[(e + turn_by) % WINDOW];
        if isundefined(cells[(e + turn_by) % WINDOW]) then
          undefine buffer[p][e];
        else
          buffer[p][e] := cells[(e + turn_by) % WINDOW];
        endif;
      endfor;
      for i: queue_t do
        if i < queued then
          bits := queue[i].discard[p];
          for e: entry_t do
            queue[i].discard[p][e] := bits[(e + turn_by) % WINDOW];
          endfor;
        endif;
      endfor;
    endfor;
  endif;
end;

function reporters(): 0..2;
var count: 0..2;
begin
  count := 0;
  for p: plane_t do
    if reported[p] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- mean of the reporting planes' newest sequences, less the target, plus one
function acquisition_next(): seq_t;
var
  n: seq_t;
  d: seq_t;
begin
  for p: plane_t do
    if reported[p] then
      n := (high_seq[p] + 1 - TARGET + MODULUS) % MODULUS;
      for r: plane_t do
        if r != p & reported[r] then
          d := (distance(high_seq[r], high_seq[p]) + MODULUS / 2) % MODULUS;
          n := (high_seq[p] + (d + 1 + MODULUS / 2) / 2 - MODULUS / 2 + 1 - TARGET + MODULUS) % MODULUS;
        endif;
      endfor;
      return n;
    endif;
  endfor;
  error "no plane has reported";
end;

procedure load_output(p: plane_t; q: seq_t; carried: bits_t);
begin
  if output.holder != EMPTY then
    error "output load while the output register is full";
  endif;
  if isundefined(buffer[p][entry_of(q)]) then
    error "data: load from an entry that holds no cell";
  endif;
  if buffer[p][entry_of(q)] != q then
    error "data: stale cell loaded";
  endif;
  output.holder := OWN;
  output.seq := q;
  output.plane := p;
  output.present := carried;
  output.data := buffer[p][entry_of(q)];
end;

procedure finish();
begin
  canonicalize();
end;

ruleset start: seq_t; first: plane_t do
startstate "core reset"
begin
  undefine flight;
  undefine buffer;
  undefine high_seq;
  undefine read;
  undefine retry;
  undefine output;
  undefine queue;

  -- traffic starts at any sequence relative to the empty state word
  source := start;
  last_out := distance(start, 1);
  for p: plane_t do
    for k: flight_t do
      flight[p][k] := false;
    endfor;
    plane_fault[p] := false;
    link_fault[p] := false;
    next_seq[p] := 0;
    for e: entry_t do
      present[p][e] := false;
    endfor;
    acquire[p] := true;
    reported[p] := false;
    outside[p] := false;
  endfor;
  faults_held := false;
  eight_turns := false;
  anchored := false;
  active := first;
  pending := false;
  read.valid := false;
  retry.holder := EMPTY;
  output.holder := EMPTY;
  reread := false;
  queued := 0;
  canonicalize();
end;
endruleset;

-- source sends each cell on both planes
rule "send"
  distance(source, last_out) <= AHEAD
  & forall p: plane_t do !flight[p][SKEW-1] endforall
  & exists p: plane_t do !flight[p][0] endexists
==>
begin
  for p: plane_t do
    for k: flight_t do
      if k > 0 then
        flight[p][SKEW-k] := flight[p][SKEW-1-k];
      endif;
    endfor;
    flight[p][0] := true;
  endfor;
  source := (source + 1) % MODULUS;
  finish();
end;

-- the checker forgets a sequence that no plane holds, so the source can go on
rule "sequence lost"
  distance(source, last_out) > AHEAD
  & forall p: plane_t do
      !(present[p][entry_of(last_out + 1)] & buffer[p][entry_of(last_out + 1)] = (last_out + 1) % MODULUS)
    endforall
  & !referenced(entry_of(last_out + 1))
==>
begin
  last_out := (last_out + 1) % MODULUS;
  finish();
end;

ruleset p: plane_t; k: flight_t do
rule "lose"
  flight[p][k]
==>
begin
  flight[p][k] := false;
  finish();
end;
endruleset;

-- a cell arrives on a link without a fault
ruleset p: plane_t; k: flight_t do
rule "arrival"
  flight[p][k]
==>
var
  q: seq_t;
  e: entry_t;
begin
  flight[p][k] := false;
  q := distance(source, k + 1);
  e := entry_of(q);

  if acquire[p] & anchored & !ahead(q, next_seq[p]) then
    -- late copy while the slot acquires from its own stream
  elsif acquire[p] & reported[p] & CLEAR_PASSED
        & distance(high_seq[p], q) >= WINDOW & distance(high_seq[p], q) <= MODULUS / 2 then
    -- four or more behind the newest cell of the plane
  elsif acquire[p] | distance(q, next_seq[p]) < WINDOW then
    if !isundefined(buffer[p][e]) & buffer[p][e] != q then
      if referenced(e) then
        error "ownership: entry of a read or waiting cell overwritten";
      endif;
      if present[p][e] & !acquire[p] then
        error "ownership: unplayed cell overwritten";
      endif;
    endif;
    buffer[p][e] := q;
    link_fault[p] := false;
    if acquire[p] then
      if !reported[p] | ahead(q, high_seq[p]) then
        -- entries of the sequences passed over
        for e2: entry_t do
          if CLEAR_PASSED & e2 != e
             & (!reported[p] | distance(q, e2) % WINDOW < distance(q, high_seq[p])) then
            present[p][e2] := false;
          endif;
        endfor;
        high_seq[p] := q;
      endif;
      present[p][e] := true;
      reported[p] := true;

      -- a waiting end of acquisition keeps the entry only inside its window
      for i: queue_t do
        if i < queued & queue[i].operation = ACQUIRE_END then
          queue[i].discard[p][e] := distance(q, queue[i].seq) >= WINDOW;
        endif;
      endfor;
    else
      present[p][e] := true;
      outside[p] := false;
    endif;
  elsif ahead(q, next_seq[p]) then
    outside[p] := true;
  endif;
  finish();
end;
endruleset;

-- a copy of a cell already taken is still in flight
function late_copy_in_flight(): boolean;
var q: seq_t;
begin
  for p: plane_t do
    for k: flight_t do
      q := distance(source, k + 1);
      if flight[p][k] & (q = last_out | !ahead(q, last_out)) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- the restart needs eight skipped turns and a late arrival on a healthy
-- plane. The model has no time, so any turn that finds nothing present may
-- restart once no copy of a taken cell is in flight, as eight turns ensure.
function restart_possible(): boolean;
begin
  return RESTART
       & !(MATCH_OUTPUT & output.holder = OWN | queued > 0) & retry.holder != OWN & !acquiring()
       & !anything_present() & !exists p: plane_t do outside[p] & healthy(p) endexists
       & (!WAIT_LATE_COPIES | !late_copy_in_flight());
end;

-- turn of the slot, credit, a stolen read phase and a restart chosen freely
ruleset credit: boolean; stolen: boolean; restart: boolean do
rule "turn"
  !read.valid & !reread & (!restart | restart_possible())
==>
var
  q: seq_t;
  e: entry_t;
  n: seq_t;
  d: seq_t;
  update: update_t;
begin
  if !copies_agree() then
    error "plane state copies disagree";
  endif;

  if MATCH_OUTPUT & output.holder = OWN | queued > 0 then
    -- the waiting cell or a queued update owns the slot

  elsif retry.holder = OWN then
    read.valid := true;
    read.seq := retry.seq;
    read.present := retry.present;
    undefine retry;
    retry.holder := EMPTY;

  elsif acquiring() then
    if stolen then
      eight_turns := true;
    endif;
    if reporters() = 2 | reporters() = 1 & eight_turns then
      n := acquisition_next();
      if anchored & !ahead(n, next_sequence()) then
        n := next_sequence();
      endif;
      enqueue(ACQUIRE_END, n);
      for p: plane_t do
        for e2: entry_t do
          if present[p][e2] then
            if !reported[p] then
              queue[queued-1].discard[p][e2] := true;
            elsif distance(implied(high_seq[p], e2), n) >= WINDOW then
              queue[queued-1].discard[p][e2] := true;
            endif;
          endif;
        endfor;
      endfor;
    endif;

  elsif !anything_present() & exists p: plane_t do outside[p] & healthy(p) endexists then
    enqueue(ACQUIRE_START, 0);
    undefine queue[queued-1].seq;
    queue[queued-1].anchor := true;

  -- restart after a step back of the source, without anchor
  elsif restart then
    enqueue(ACQUIRE_START, 0);
    undefine queue[queued-1].seq;
    queue[queued-1].anchor := false;

  else
    q := next_sequence();
    e := entry_of(q);
    -- a cell seen on one plane only is played from that plane
    if seen(other(active), e) & !seen(active, e) then
      active := other(active);
    elsif healthy(other(active)) & !healthy(active) & !(seen(active, e) & !seen(other(active), e)) then
      active := other(active);
    endif;

    if credit & sent(q) | pending then
      if seen(active, e) then
        if stolen then
          pending := true;
        else
          read.valid := true;
          read.seq := q;
          for p: plane_t do
            read.present[p] := present[p][e];
          endfor;
          pending := false;
        endif;
      elsif forall p: plane_t do !seen(p, e) endforall then
        enqueue(RETIRE, q);
        pending := false;
      else
        error "turn: cell present only on a plane that is not healthy";
      endif;
    endif;
  endif;
  finish();
end;
endruleset;

-- buffer data reaches the plane select, with the output and retry
-- registers possibly holding other slots' cells
ruleset blocked: boolean; retry_busy: boolean do
rule "read data"
  read.valid & (blocked | !retry_busy)
==>
var
  selected: plane_t;
  carried: read_t;
begin
  carried := read;
  undefine read;
  read.valid := false;
  selected := active;
  if plane_fault[selected] & !plane_fault[other(selected)] then
    selected := other(selected);
  endif;

  if !carried.present[selected] | plane_fault[selected] then
    enqueue(RETIRE, carried.seq);
  elsif output.holder = OWN then
    error "read data while the slot's cell waits";
  elsif blocked then
    if retry.holder = OWN then
      error "second held read of one slot";
    elsif retry_busy then
      pending := true;
    else
      retry.holder := OWN;
      retry.seq := carried.seq;
      retry.present := carried.present;
    endif;
  else
    load_output(selected, carried.seq, carried.present);
  endif;
  finish();
end;
endruleset;

rule "held read issued"
  retry.holder = OWN & !read.valid
==>
begin
  read.valid := true;
  read.seq := retry.seq;
  read.present := retry.present;
  undefine retry;
  retry.holder := EMPTY;
  finish();
end;

rule "take"
  output.holder = OWN
==>
var
  d: seq_t;
begin
  d := distance(output.seq, last_out);
  if d = 0 then
    error "order: cell output twice";
  endif;
  if d > AHEAD then
    error "order: cell output out of order";
  endif;
  if output.data != output.seq then
    error "data: output cell differs from its read";
  endif;
  last_out := output.seq;
  enqueue(RETIRE, output.seq);
  undefine output;
  output.holder := EMPTY;
  reread := false;
  finish();
end;

rule "plane fault re-read data"
  reread
==>
var
  p: plane_t;
  e: entry_t;
begin
  reread := false;
  if output.holder != OWN then
    error "re-read without a waiting cell";
  endif;
  p := other(output.plane);
  e := entry_of(output.seq);
  if !output.present[p] then
    enqueue(RETIRE, output.seq);
    undefine output;
    output.holder := EMPTY;
  else
    if isundefined(buffer[p][e]) then
      error "data: re-read from an entry that holds no cell";
    endif;
    if buffer[p][e] != output.seq then
      error "data: re-read loads a stale cell";
    endif;
    output.plane := p;
    output.data := buffer[p][e];
  endif;
  finish();
end;

rule "update written"
  queued > 0
==>
var
  head: update_t;
begin
  head := queue[0];
  for i: queue_t do
    if i + 1 < queued then
      queue[i] := queue[i+1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];

  switch head.operation
  case RETIRE:
    if acquiring() | next_sequence() != head.seq then
      error "retire of a sequence that is not next";
    endif;
    for p: plane_t do
      next_seq[p] := (head.seq + 1) % MODULUS;
      present[p][entry_of(head.seq)] := false;
    endfor;
  case ACQUIRE_START:
    anchored := head.anchor;
    for p: plane_t do
      acquire[p] := true;
      reported[p] := false;
      outside[p] := false;
      for e: entry_t do
        present[p][e] := false;
      endfor;
    endfor;
  case ACQUIRE_END:
    for p: plane_t do
      next_seq[p] := head.seq;
      for e: entry_t do
        if head.discard[p][e] then
          present[p][e] := false;
        endif;
      endfor;
      acquire[p] := false;
      reported[p] := false;
    endfor;
  endswitch;
  finish();
end;

-- faults
ruleset p: plane_t do
rule "plane fault rises"
  !faults_held & !plane_fault[p] & (!SINGLE_FAULT | no_fault())
==>
begin
  plane_fault[p] := true;
  if active = p & !plane_fault[other(p)] then
    active := other(p);
  endif;
  if output.holder = OWN & output.plane = p & !plane_fault[other(p)] then
    reread := true;
  endif;
  finish();
end;

rule "plane fault falls"
  !faults_held & plane_fault[p]
==>
begin
  plane_fault[p] := false;
  finish();
end;
endruleset;

-- fault of the link that last delivered the slot on the plane
ruleset p: plane_t do
rule "link fault changes"
  !faults_held & (link_fault[p] | !SINGLE_FAULT | no_fault())
==>
begin
  link_fault[p] := !link_fault[p];
  finish();
end;
endruleset;

-- a fault rule is enabled in every state, so deadlock detection needs the
-- faults held, from any state on
rule "faults held"
  HOLD_FAULTS & !faults_held
==>
begin
  faults_held := true;
  finish();
end;

-- while acquiring, entry e holds the newest cell up to high_seq that ends in e
invariant "acquisition entries hold the newest cells"
  forall p: plane_t do
    forall e: entry_t do
      !(acquire[p] & present[p][e])
      | reported[p] & !isundefined(buffer[p][e]) & buffer[p][e] = implied(high_seq[p], e)
    endforall
  endforall;
