-- Copy, cancel and flush protocol model

const
  LOAD_SHADOW: 6;
  PENDING_AGE: 6;
  LANDING_AGE: 7;
  HOLD: 6;
  RES_LIMIT: 4;

type
  cluster_t: 0..1;
  vector_t: 0..4;
  data_t: enum { NONE, SPEC, FINAL };
  place_t: enum { IDLE, OUTPUT, INSERT, QUEUE, ISSUED, DONE, FLUSHED };
  op_id_t: enum { X, Y, N, Z, X2 };

  -- A vector v > 0 holds the load's bit at position j = v - 1. The load's own
  -- wake-up carries v = 4, which is j = 2 once stored.
  op_t: record
    place: place_t;
    cluster: cluster_t;
    stage: 0..2;
    copy: boolean;
    target: cluster_t;
    has_src: boolean;
    pend: boolean;
    ready: boolean;
    vector: vector_t;
    used: data_t;
    marked: boolean;
  end;

  lane_t: record
    age: 0..LANDING_AGE;
    vector: vector_t;
    data: data_t;
    reused: boolean;
  end;

var
  op: array [op_id_t] of op_t;
  lane: array [op_id_t] of lane_t;

  -- load L in C0, writing register r
  load_age: 0..LANDING_AGE;
  load_gone: boolean;
  load_missed: boolean;
  load_confirmed: boolean;
  result_due: boolean;

  -- copy table entry of r
  presence: array [cluster_t] of boolean;
  home: cluster_t;

  -- cluster state for r
  ready_vector: array [cluster_t] of boolean;
  history: vector_t;
  pending: boolean;
  clear0: boolean;
  clear1: boolean;

  -- flush
  flush_point: enum { NO_FLUSH, YOUNG, ALL };
  flush_now: boolean;
  since_flush: 0..HOLD;
  report_due: boolean;
  report_valid: boolean;
  quiet: 0..2;
  reused: boolean;
  producer_picked: boolean;

  -- value of r in each register file, kept apart from the wake-up logic
  data: array [cluster_t] of data_t;

procedure leave(var entry: op_t; place: place_t);
begin
  undefine entry;
  entry.place := place;
end;

-- Grant into O, which loads the dq_ flops in the next cycle
procedure grant(var entry: op_t; c: cluster_t; copy: boolean; target: cluster_t;
                has_src: boolean; pend: boolean);
begin
  entry.place := OUTPUT;
  entry.cluster := c;
  entry.stage := 0;
  entry.copy := copy;
  if copy then
    entry.target := target;
  endif;
  entry.has_src := has_src;
  entry.pend := pend;
  entry.ready := !has_src;
  entry.vector := 0;
  entry.marked := false;
end;

function shift(v: vector_t): vector_t;
begin
  return (v > 0 ? v - 1 : 0);
end;

function live(i: op_id_t): boolean;
begin
  return op[i].place = INSERT | op[i].place = QUEUE | op[i].place = ISSUED;
end;

-- In O or in the cluster
function outstanding(i: op_id_t): boolean;
begin
  return op[i].place = OUTPUT | live(i);
end;

function hold_over(): boolean;
begin
  return flush_point != NO_FLUSH & !flush_now & since_flush = HOLD & quiet = 2;
end;

function flushed_by(i: op_id_t): boolean;
begin
  return (i = X | i = Y) & flush_point != NO_FLUSH;
end;

ruleset pick_load: boolean; cancel: boolean; result: boolean; pick_copy: boolean;
        broadcast: boolean; dispatch_y: boolean; flush: boolean; flush_all: boolean;
        dispatch_z: boolean; producer_cluster: cluster_t do
rule "clock"
  (pick_load -> load_age = 0 & !load_gone)
  & (cancel -> load_age = LOAD_SHADOW)
  & (result -> result_due & load_age = LANDING_AGE
               & (load_gone -> since_flush <= RES_LIMIT))
  & (broadcast -> pending)
  & (dispatch_y -> op[Y].place = IDLE & flush_point = NO_FLUSH)
  & (flush -> flush_point = NO_FLUSH & !flush_now)
  & (flush_all -> flush)
  & (dispatch_z -> op[Z].place = IDLE & hold_over())
  & (producer_cluster = 1 -> dispatch_z & flush_point = ALL)
==>
var
  wake: array [cluster_t] of boolean;
  wake_vector: array [cluster_t] of vector_t;
  cancelled: boolean;
  picked: array [op_id_t] of boolean;
  needs_copy: boolean;
  source_home: cluster_t;
begin
  cancelled := cancel;
  for c: cluster_t do
    wake[c] := false;
    wake_vector[c] := 0;
  endfor;
  for i: op_id_t do
    picked[i] := false;
  endfor;

  -- Load pick, its delayed wake-up, cancel and result
  if load_age = 3 then
    wake[0] := true;
    wake_vector[0] := 4;
  endif;
  if cancelled then
    load_missed := true;
    result_due := true;
    if !reused then
      data[0] := NONE;
    endif;
  elsif load_age = LOAD_SHADOW then
    load_confirmed := true;
    if !reused & data[0] = SPEC then
      data[0] := FINAL;
    endif;
  endif;
  if result then
    wake[0] := true;
    wake_vector[0] := 0;
    result_due := false;
  endif;

  -- Producer N broadcasts at its pick
  if op[N].place = QUEUE & op[N].ready then
    wake[op[N].cluster] := true;
    wake_vector[op[N].cluster] := 0;
    picked[N] := true;
  endif;

  -- Pending remote wake-up in C1
  if broadcast then
    wake[1] := true;
    wake_vector[1] := 0;
    pending := false;
  endif;

  -- Cancel check on every held vector
  if cancelled then
    if history = 1 then
      history := 0;
    endif;
    for i: op_id_t do
      if lane[i].age > 0 & lane[i].age <= 2 & lane[i].vector = 1 then
        undefine lane[i];
        lane[i].age := 0;
      endif;
    endfor;
    for i: op_id_t do
      if live(i) & op[i].has_src & op[i].ready & op[i].vector = 1 then
        op[i].ready := false;
        op[i].vector := 0;
        if op[i].place = ISSUED then
          if op[i].marked then
            leave(op[i], FLUSHED);
            report_due := true;
          else
            op[i].place := QUEUE;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- Picks of copies and consumers
  for i: op_id_t do
    if i != N & op[i].place = QUEUE & op[i].ready
       & (op[i].copy -> pick_copy) then
      assert data[op[i].cluster] != NONE "source used before its value landed";
      op[i].used := data[op[i].cluster];
      picked[i] := true;
      if op[i].copy then
        assert lane[i].age = 0 "copy reissued while its first lane is on the ring";
        lane[i].age := 1;
        lane[i].vector := shift(op[i].vector);
        lane[i].data := data[op[i].cluster];
        lane[i].reused := reused;
      endif;
      if shift(op[i].vector) = 0 then
        assert op[i].used != SPEC | load_confirmed "left its entry inside the load shadow";
        leave(op[i], DONE);
      else
        op[i].place := ISSUED;
        op[i].vector := shift(op[i].vector);
      endif;
    endif;
  endfor;

  -- Flush cycle
  if flush_now then
    for i: op_id_t do
      if flushed_by(i) then
        if op[i].place = OUTPUT then
          cover op[i].copy "the flush removes a copy from O";
          if op[i].copy then
            presence[op[i].target] := false;
          endif;
          leave(op[i], FLUSHED);
        elsif op[i].place = ISSUED & op[i].copy then
          op[i].marked := true;
        elsif op[i].place = INSERT | op[i].place = QUEUE | op[i].place = ISSUED then
          if op[i].copy then
            report_due := true;
          endif;
          leave(op[i], FLUSHED);
        endif;
      endif;
    endfor;
    if flush_point = ALL then
      load_gone := true;
    endif;
  endif;

  -- Match wake-ups in the insertion stage and the entries
  for i: op_id_t do
    if live(i) & op[i].has_src & !op[i].ready then
      if op[i].place != INSERT | op[i].stage > 0 then
        if wake[op[i].cluster]
           & !(op[i].place = INSERT & op[i].stage = 1 & op[i].pend) then
          op[i].ready := true;
          op[i].vector := wake_vector[op[i].cluster];
        endif;
      endif;
      if op[i].place = INSERT & op[i].stage = 1 & !op[i].pend then
        if ready_vector[op[i].cluster] then
          op[i].ready := true;
          op[i].vector := 0;
        elsif op[i].cluster = 0 & history > 0 then
          op[i].ready := true;
          op[i].vector := history;
        endif;
      endif;
    endif;
  endfor;

  -- Ready vector and history
  for c: cluster_t do
    if wake[c] & wake_vector[c] = 0 then
      ready_vector[c] := true;
    endif;
  endfor;
  if history = 1 then
    ready_vector[0] := true;
  endif;
  history := shift(history);
  if wake[0] & wake_vector[0] > 0 then
    history := shift(wake_vector[0]);
  endif;

  -- Ring lanes and landing in C1
  for i: op_id_t do
    if lane[i].age > 0 & !picked[i] then
      if lane[i].age = PENDING_AGE then
        pending := true;
        assert lane[i].reused != reused | presence[1]
               "copy lands where the table shows no presence";
      endif;
      if lane[i].age = LANDING_AGE then
        if lane[i].reused = reused then
          if lane[i].data = FINAL | !load_missed then
            data[1] := FINAL;
          endif;
        else
          assert !producer_picked "stale copy overwrites a reallocated register";
        endif;
        undefine lane[i];
        lane[i].age := 0;
      else
        lane[i].age := lane[i].age + 1;
        lane[i].vector := shift(lane[i].vector);
      endif;
    endif;
  endfor;

  -- Shift the entries' vectors, and release issued entries whose shadow closed
  for i: op_id_t do
    if live(i) & op[i].has_src & op[i].ready & !picked[i] then
      op[i].vector := shift(op[i].vector);
      if op[i].place = ISSUED & op[i].vector = 0 then
        assert op[i].used != SPEC | load_confirmed "left its entry inside the load shadow";
        leave(op[i], DONE);
      endif;
    endif;
  endfor;

  -- Clear a reallocated register at the end of cycle 1
  if clear1 then
    ready_vector[0] := false;
    ready_vector[1] := false;
    pending := false;
    assert forall i: op_id_t do
             !(lane[i].age > 0 & lane[i].age < PENDING_AGE & !lane[i].reused)
           endforall
           "register reallocated while a copy of it is on the ring";
  endif;
  clear1 := clear0;
  clear0 := false;

  -- Advance the insertion stage
  for i: op_id_t do
    if op[i].place = INSERT then
      if op[i].stage = 2 then
        op[i].place := QUEUE;
      else
        op[i].stage := op[i].stage + 1;
      endif;
    endif;
  endfor;

  -- Load the dq_ flops from O, and start the da_ clear of N
  for i: op_id_t do
    if op[i].place = OUTPUT then
      op[i].place := INSERT;
      if i = N then
        clear0 := true;
      endif;
    endif;
  endfor;

  -- Producer N
  if picked[N] then
    producer_picked := true;
    data[op[N].cluster] := FINAL;
    leave(op[N], DONE);
  endif;

  -- Result of a missed load
  if result & !reused then
    data[0] := FINAL;
  endif;

  -- Load pick and age
  if pick_load then
    load_age := 1;
    if !reused then
      data[0] := NONE;
    endif;
  elsif load_age > 0 & load_age < LANDING_AGE then
    load_age := load_age + 1;
  endif;
  if load_age = 4 & !load_missed & !reused then
    data[0] := SPEC;
  endif;

  -- Flushed-copy reports reach dispatch one a cycle from f+1
  if report_valid then
    assert presence[1] "flushed-copy report for a bit the table does not hold";
    presence[1] := false;
  endif;
  report_valid := report_due;
  report_due := false;
  if report_valid
     | exists i: op_id_t do op[i].place = ISSUED & op[i].marked endexists then
    quiet := 0;
  elsif quiet < 2 then
    quiet := quiet + 1;
  endif;

  -- Grant consumer Y with its copy X
  if dispatch_y then
    grant(op[Y], 1, false, 0, true, false);
    if !presence[1] then
      grant(op[X], home, true, 1, true, false);
      presence[1] := true;
    endif;
  endif;

  -- Grant after the hold, with producer N when r was freed
  if dispatch_z then
    if flush_point = ALL then
      grant(op[N], producer_cluster, false, 0, false, false);
      presence[producer_cluster] := true;
      presence[1 - producer_cluster] := false;
      home := producer_cluster;
      reused := true;
      data[0] := NONE;
      data[1] := NONE;
    endif;
    needs_copy := !presence[1];
    source_home := home;
    grant(op[Z], 1, false, 0, true, flush_point = ALL);
    if needs_copy then
      grant(op[X2], source_home, true, 1, true, flush_point = ALL);
      presence[1] := true;
    endif;
  endif;

  -- Flush registered in the top, acting in the next cycle
  if flush_point != NO_FLUSH & since_flush < HOLD then
    since_flush := since_flush + 1;
  endif;
  flush_now := flush;
  if flush then
    flush_point := (flush_all ? ALL : YOUNG);
    since_flush := 0;
  endif;
end;
endruleset;

startstate "reset"
begin
  for i: op_id_t do
    leave(op[i], IDLE);
    undefine lane[i];
    lane[i].age := 0;
  endfor;
  load_age := 0;
  load_gone := false;
  load_missed := false;
  load_confirmed := false;
  result_due := false;
  presence[0] := true;
  presence[1] := false;
  home := 0;
  ready_vector[0] := false;
  ready_vector[1] := false;
  history := 0;
  pending := false;
  clear0 := false;
  clear1 := false;
  flush_point := NO_FLUSH;
  flush_now := false;
  since_flush := 0;
  report_due := false;
  report_valid := false;
  quiet := 2;
  reused := false;
  producer_picked := false;
  data[0] := NONE;
  data[1] := NONE;
end;

invariant "presence only where the value is or will be"
  (flush_point = ALL & !reused)
  | report_due | report_valid
  | forall c: cluster_t do
      presence[c] ->
        (data[c] != NONE
         | (c = 0 & !reused)
         | (reused & outstanding(N) & op[N].cluster = c)
         | (exists i: op_id_t do
              outstanding(i) & op[i].copy & op[i].target = c
            endexists)
         | (c = 1 & exists i: op_id_t do
                      lane[i].age > 0 & lane[i].reused = reused
                    endexists))
    endforall;

invariant "every copy in O, in the cluster or on the ring holds its presence bit"
  forall i: op_id_t do
    (outstanding(i) & op[i].copy -> presence[op[i].target])
    & (lane[i].age > 0 & lane[i].reused = reused -> presence[1])
  endforall;

-- N is granted at the reallocation and its da_ clear starts when O sends it
invariant "the ready vector holds only final values"
  forall c: cluster_t do
    ready_vector[c] -> data[c] = FINAL | op[N].place = OUTPUT | clear0 | clear1
  endforall;

liveness "every micro-op issues and dispatch resumes"
  forall i: op_id_t do
    op[i].place = IDLE | op[i].place = DONE | op[i].place = FLUSHED
  endforall
  & (flush_point != NO_FLUSH -> op[Z].place != IDLE)
  & (result_due -> load_gone);
