-- Dispatch pipeline model

const
  CLUSTERS: 2;
  REGS: 3;
  UOPS: 3;
  OPS: 6;
  GROUP: 2;
  ENTRIES: 1;
  RING_WAIT: 5;
  COPY_ARRIVAL: 7;

type
  cluster_t: 0..CLUSTERS - 1;
  queue_t: 0..1;
  reg_t: 0..REGS - 1;
  uop_t: 0..UOPS - 1;
  op_index_t: 0..OPS - 1;
  reg_choice_t: 0..REGS;
  count_t: 0..ENTRIES;
  kind_t: enum { ALU, COPY };
  place_t: enum { UNSENT, BUFFER, LOOKUP, STEER, INSERT, QUEUE, FLIGHT, DONE };
  presence_t: array [cluster_t] of boolean;

  -- Micro-ops take indexes 0 to UOPS-1 in program order, and the copy caused by
  -- micro-op u takes index UOPS+u.
  op_t: record
    place: place_t;
    kind: kind_t;
    has_dst: boolean;
    dst: reg_t;
    has_src: boolean;
    src: reg_t;
    look_presence: presence_t;
    look_home: cluster_t;
    cluster: cluster_t;
    queue: queue_t;
    target: cluster_t;
    stage: 0..2;
    pend: boolean;
    ready: boolean;
    timer: 0..RING_WAIT;
  end;

var
  op: array [op_index_t] of op_t;

  -- copy table and its one-cycle bypass
  presence: array [reg_t] of presence_t;
  home: array [reg_t] of cluster_t;
  wrote_presence: array [reg_t] of presence_t;
  wrote_home: array [reg_t] of boolean;

  -- sub-queue accounting
  free: array [cluster_t] of array [queue_t] of count_t;
  returned: array [cluster_t] of array [queue_t] of count_t;

  -- allocation bus in cycles 0 and 1
  alloc0: array [reg_t] of boolean;
  alloc1: array [reg_t] of boolean;

  -- cluster wake-up state
  ready_vector: array [cluster_t] of array [reg_t] of boolean;
  pending: array [cluster_t] of array [reg_t] of boolean;

  -- rename
  allocated: array [reg_t] of boolean;

  -- register files, kept apart from the wake-up logic
  landed: array [cluster_t] of array [reg_t] of boolean;
  arriving: array [cluster_t] of array [reg_t] of 0..COPY_ARRIVAL;

procedure retire(var entry: op_t; place: place_t);
begin
  undefine entry;
  entry.place := place;
end;

function in_cluster(entry: op_t): boolean;
begin
  return entry.place = INSERT | entry.place = QUEUE;
end;

function waiting(entry: op_t): boolean;
begin
  return entry.place = BUFFER | entry.place = LOOKUP | entry.place = STEER
         | in_cluster(entry);
end;

function picks(entry: op_t; c: cluster_t; q: queue_t): boolean;
begin
  return entry.place = QUEUE & entry.cluster = c & entry.queue = q
         & (!entry.has_src | entry.ready);
end;

function used(k: cluster_t; y: queue_t): 0..OPS;
var
  count: 0..OPS;
begin
  count := 0;
  for i: op_index_t do
    if in_cluster(op[i]) & op[i].cluster = k & op[i].queue = y then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function next_unsent(): uop_t;
begin
  for u: uop_t do
    if op[u].place = UNSENT then
      return u;
    endif;
  endfor;
  return UOPS - 1;
end;

-- Rename sends the next micro-op on a free destination
ruleset d: reg_choice_t; s: reg_choice_t do
rule "rename"
  op[UOPS - 1].place = UNSENT
  & (d < REGS -> !allocated[d])
  & (s < REGS -> allocated[s])
==>
var
  u: uop_t;
begin
  u := next_unsent();
  op[u].place := BUFFER;
  op[u].kind := ALU;
  op[u].has_dst := (d < REGS);
  if d < REGS then
    op[u].dst := d;
    allocated[d] := true;
  endif;
  op[u].has_src := (s < REGS);
  if s < REGS then
    op[u].src := s;
  endif;
end;
endruleset;

-- Rename frees a register once no reader is left and its copies have landed
ruleset r: reg_t do
rule "free register"
  allocated[r]
  & forall i: op_index_t do
      !(waiting(op[i]) & op[i].has_src & op[i].src = r)
      & !(waiting(op[i]) & op[i].has_dst & op[i].dst = r)
      & !(op[i].place = FLIGHT & op[i].kind = COPY & op[i].src = r)
    endforall
  & forall c: cluster_t do arriving[c][r] = 0 endforall
==>
begin
  allocated[r] := false;
end;
endruleset;

-- Every clock edge, with the steering choice of the first two micro-ops in S
ruleset first: cluster_t; second: cluster_t do
rule "clock"
  true
==>
var
  wake: array [cluster_t] of array [reg_t] of boolean;
  served: boolean;
  picked: array [cluster_t] of array [queue_t] of boolean;
  fresh: array [op_index_t] of boolean;
  lands: array [cluster_t] of array [reg_t] of boolean;
  arrival: array [cluster_t] of array [reg_t] of 0..COPY_ARRIVAL;
  slot: array [cluster_t] of array [queue_t] of boolean;
  new_alloc: array [reg_t] of boolean;
  group_writes: array [reg_t] of boolean;
  group_cluster: array [reg_t] of cluster_t;
  group_copies: array [reg_t] of presence_t;
  source_presence: presence_t;
  source_home: cluster_t;
  corrected_presence: array [uop_t] of presence_t;
  corrected_home: array [uop_t] of cluster_t;
  position: 0..UOPS;
  stopped: boolean;
  c: cluster_t;
  q: queue_t;
  copy_queue: queue_t;
  copy_fits: boolean;
  fits: boolean;
  needs_copy: boolean;
  producer_pend: boolean;
  r: reg_t;
  steer_empty: boolean;
  lookup_empty: boolean;
  taken: 0..GROUP;
begin
  for k: cluster_t do
    for x: reg_t do
      wake[k][x] := false;
      lands[k][x] := false;
      arrival[k][x] := 0;
    endfor;
    for y: queue_t do
      picked[k][y] := false;
      slot[k][y] := false;
    endfor;
  endfor;
  for x: reg_t do
    new_alloc[x] := false;
    group_writes[x] := false;
    undefine group_cluster[x];
    for k: cluster_t do
      group_copies[x][k] := false;
    endfor;
  endfor;

  -- Pick, one entry per sub-queue
  for i: op_index_t do
    fresh[i] := false;
    for k: cluster_t do
      for y: queue_t do
        if picks(op[i], k, y) then
          if op[i].has_src then
            assert landed[k][op[i].src] "source used before its value landed";
          endif;
          picked[k][y] := true;
          if op[i].kind = ALU then
            if op[i].has_dst then
              wake[k][op[i].dst] := true;
              lands[k][op[i].dst] := true;
            endif;
            retire(op[i], DONE);
          else
            arrival[op[i].target][op[i].src] := COPY_ARRIVAL;
            fresh[i] := true;
            op[i].place := FLIGHT;
            op[i].timer := RING_WAIT;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  -- Pending remote wake-ups, even registers on lane 0 and odd on lane 1
  for k: cluster_t do
    served := false;
    for x: reg_t do
      if x % 2 = 0 & pending[k][x] & !served then
        wake[k][x] := true;
        pending[k][x] := false;
        served := true;
      endif;
    endfor;
    served := false;
    for x: reg_t do
      if x % 2 = 1 & pending[k][x] & !served then
        wake[k][x] := true;
        pending[k][x] := false;
        served := true;
      endif;
    endfor;
  endfor;

  -- Match sources in the insertion stage and in the entries
  for i: op_index_t do
    if in_cluster(op[i]) & op[i].has_src then
      if op[i].place = QUEUE | op[i].stage > 0 then
        if wake[op[i].cluster][op[i].src]
           & !(op[i].place = INSERT & op[i].stage = 1 & op[i].pend) then
          op[i].ready := true;
        endif;
      endif;
      if op[i].place = INSERT & op[i].stage = 1 & !op[i].pend
         & ready_vector[op[i].cluster][op[i].src] then
        op[i].ready := true;
      endif;
    endif;
  endfor;

  -- Advance the insertion stage and the ring
  for i: op_index_t do
    if op[i].place = INSERT then
      if op[i].stage = 2 then
        op[i].place := QUEUE;
      else
        op[i].stage := op[i].stage + 1;
      endif;
    elsif op[i].place = FLIGHT & !fresh[i] then
      if op[i].timer > 0 then
        op[i].timer := op[i].timer - 1;
      else
        pending[op[i].target][op[i].src] := true;
        retire(op[i], DONE);
      endif;
    endif;
  endfor;

  -- Correct the captured lookups with last cycle's table writes
  for u: uop_t do
    if op[u].place = STEER & op[u].has_src then
      r := op[u].src;
      for k: cluster_t do
        corrected_presence[u][k] := (wrote_presence[r][k]
                                     ? presence[r][k]
                                     : op[u].look_presence[k]);
      endfor;
      corrected_home[u] := (wrote_home[r] ? home[r] : op[u].look_home);
    else
      undefine corrected_presence[u];
      undefine corrected_home[u];
    endif;
  endfor;

  -- Steer in age order and stop at the first micro-op that does not fit
  position := 0;
  stopped := false;
  for u: uop_t do
    if op[u].place = STEER & !stopped then
      c := (position = 0 ? first : second);
      position := position + 1;

      -- Apply the in-group bypass
      needs_copy := false;
      if op[u].has_src then
        r := op[u].src;
        if group_writes[r] then
          for k: cluster_t do
            source_presence[k] := (k = group_cluster[r]) | group_copies[r][k];
          endfor;
          source_home := group_cluster[r];
        else
          for k: cluster_t do
            source_presence[k] := corrected_presence[u][k] | group_copies[r][k];
          endfor;
          source_home := corrected_home[u];
        endif;
        needs_copy := !source_presence[c];
      endif;

      -- Find a sub-queue for the micro-op
      fits := false;
      if !slot[c][0] & free[c][0] > 0 then
        fits := true;
        q := 0;
      endif;
      if !slot[c][1] & free[c][1] > 0 then
        if !fits | free[c][1] > free[c][0] then
          q := 1;
        endif;
        fits := true;
      endif;

      -- Find a slot for the copy in the home cluster
      copy_fits := true;
      if needs_copy then
        if !slot[source_home][1] & free[source_home][1] > 0 then
          copy_queue := 1;
        elsif !slot[source_home][0] & free[source_home][0] > 0 then
          copy_queue := 0;
        else
          copy_fits := false;
        endif;
      endif;

      if needs_copy then
        assert forall i: op_index_t do
                 !((in_cluster(op[i]) | op[i].place = FLIGHT) & op[i].kind = COPY
                   & op[i].src = op[u].src & op[i].target = c)
               endforall
               "second copy of a register to one cluster";
      endif;

      if !fits | !copy_fits then
        stopped := true;
      else
        producer_pend := op[u].has_src & group_writes[op[u].src];

        op[u].place := INSERT;
        op[u].cluster := c;
        op[u].queue := q;
        op[u].stage := 0;
        op[u].ready := false;
        op[u].pend := producer_pend;
        undefine op[u].look_presence;
        undefine op[u].look_home;
        slot[c][q] := true;
        free[c][q] := free[c][q] - 1;

        if op[u].has_dst then
          new_alloc[op[u].dst] := true;
          group_writes[op[u].dst] := true;
          group_cluster[op[u].dst] := c;
          for k: cluster_t do
            group_copies[op[u].dst][k] := false;
          endfor;
        endif;

        if needs_copy then
          op[UOPS + u].place := INSERT;
          op[UOPS + u].kind := COPY;
          op[UOPS + u].has_dst := false;
          op[UOPS + u].has_src := true;
          op[UOPS + u].src := op[u].src;
          op[UOPS + u].cluster := source_home;
          op[UOPS + u].queue := copy_queue;
          op[UOPS + u].target := c;
          op[UOPS + u].stage := 0;
          op[UOPS + u].ready := false;
          op[UOPS + u].pend := producer_pend;
          slot[source_home][copy_queue] := true;
          free[source_home][copy_queue] := free[source_home][copy_queue] - 1;
          group_copies[op[u].src][c] := true;
        endif;
      endif;
    endif;
  endfor;

  -- Move L into S once S is empty, and refill L from the buffer
  steer_empty := forall u: uop_t do op[u].place != STEER endforall;
  lookup_empty := forall u: uop_t do op[u].place != LOOKUP endforall;
  for u: uop_t do
    if op[u].place = STEER & op[u].has_src then
      op[u].look_presence := corrected_presence[u];
      op[u].look_home := corrected_home[u];
    endif;
  endfor;
  if steer_empty then
    for u: uop_t do
      if op[u].place = LOOKUP then
        op[u].place := STEER;
        if op[u].has_src then
          op[u].look_presence := presence[op[u].src];
          op[u].look_home := home[op[u].src];
        endif;
      endif;
    endfor;
  endif;
  if steer_empty | lookup_empty then
    taken := 0;
    for u: uop_t do
      if op[u].place = BUFFER & taken < GROUP then
        op[u].place := LOOKUP;
        taken := taken + 1;
      endif;
    endfor;
  endif;

  -- Clear reallocated registers at the end of cycle 1
  for k: cluster_t do
    for x: reg_t do
      if wake[k][x] then
        ready_vector[k][x] := true;
      endif;
      if alloc1[x] then
        ready_vector[k][x] := false;
        pending[k][x] := false;
      endif;
    endfor;
  endfor;
  alloc1 := alloc0;
  alloc0 := new_alloc;

  -- Return freed entries to dispatch one cycle after they leave
  for k: cluster_t do
    for y: queue_t do
      free[k][y] := free[k][y] + returned[k][y];
      returned[k][y] := (picked[k][y] ? 1 : 0);
    endfor;
  endfor;

  -- Write the copy table
  for x: reg_t do
    wrote_home[x] := group_writes[x];
    for k: cluster_t do
      wrote_presence[x][k] := group_writes[x] | group_copies[x][k];
      if group_writes[x] then
        presence[x][k] := (k = group_cluster[x]) | group_copies[x][k];
      elsif group_copies[x][k] then
        presence[x][k] := true;
      endif;
    endfor;
    if group_writes[x] then
      home[x] := group_cluster[x];
    endif;
  endfor;

  -- Move values into the register files
  for k: cluster_t do
    for x: reg_t do
      if arriving[k][x] > 0 then
        arriving[k][x] := arriving[k][x] - 1;
        if arriving[k][x] = 0 then
          landed[k][x] := true;
        endif;
      endif;
      if arrival[k][x] > 0 & arriving[k][x] = 0 & !landed[k][x] then
        arriving[k][x] := arrival[k][x];
      endif;
      if lands[k][x] then
        landed[k][x] := true;
      endif;
      if new_alloc[x] then
        landed[k][x] := false;
        arriving[k][x] := 0;
      endif;
    endfor;
  endfor;
end;
endruleset;

startstate "reset"
begin
  for i: op_index_t do
    retire(op[i], UNSENT);
  endfor;

  for x: reg_t do
    for k: cluster_t do
      presence[x][k] := (x % CLUSTERS = k);
      wrote_presence[x][k] := false;
      ready_vector[k][x] := (x % CLUSTERS = k);
      landed[k][x] := (x % CLUSTERS = k);
      arriving[k][x] := 0;
      pending[k][x] := false;
    endfor;
    home[x] := x % CLUSTERS;
    wrote_home[x] := false;
    alloc0[x] := false;
    alloc1[x] := false;
    allocated[x] := (x < CLUSTERS);
  endfor;

  for k: cluster_t do
    for y: queue_t do
      free[k][y] := ENTRIES;
      returned[k][y] := 0;
    endfor;
  endfor;
end;

invariant "a sub-queue takes no insertion beyond its entries"
  forall k: cluster_t do
    forall y: queue_t do
      free[k][y] + returned[k][y] + used(k, y) <= ENTRIES
    endforall
  endforall;

invariant "presence only where the value is or will be"
  forall x: reg_t do
    forall k: cluster_t do
      presence[x][k] ->
        (landed[k][x] | arriving[k][x] > 0
         | exists i: op_index_t do
             (in_cluster(op[i]) | op[i].place = FLIGHT)
             & ((op[i].kind != COPY & op[i].has_dst & op[i].dst = x & op[i].cluster = k)
                | (op[i].kind = COPY & op[i].src = x & op[i].target = k))
           endexists)
    endforall
  endforall;

invariant "the home cluster is present"
  forall x: reg_t do
    presence[x][home[x]]
  endforall;

invariant "every waiting source has a wake-up on its way"
  forall i: op_index_t do
    (in_cluster(op[i]) & op[i].has_src & !op[i].ready) ->
      (pending[op[i].cluster][op[i].src]
       | (op[i].place = INSERT & op[i].stage < 2 & !op[i].pend
          & ready_vector[op[i].cluster][op[i].src])
       | exists j: op_index_t do
           (in_cluster(op[j]) & op[j].kind = ALU & op[j].has_dst
            & op[j].dst = op[i].src & op[j].cluster = op[i].cluster)
           | ((in_cluster(op[j]) | op[j].place = FLIGHT) & op[j].kind = COPY
              & op[j].src = op[i].src & op[j].target = op[i].cluster)
         endexists)
  endforall;
