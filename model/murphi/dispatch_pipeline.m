-- Dispatch pipeline model

const
  CLUSTERS: 2;
  REGS: 3;
  UOPS: 3;
  SOURCES: 2;
  OPS: 9;
  GROUP: 3;
  ENTRIES: 1;
  RING_WAIT: 5;
  COPY_ARRIVAL: 7;
  OPTIONS: 4;
  MASKS: 4;

type
  cluster_t: 0..CLUSTERS - 1;
  queue_t: 0..1;
  reg_t: 0..REGS - 1;
  uop_t: 0..UOPS - 1;
  uop_choice_t: 0..UOPS;
  source_t: 0..SOURCES - 1;
  op_index_t: 0..OPS - 1;
  reg_choice_t: 0..REGS;
  option_t: 0..OPTIONS - 1;
  choice_t: 0..OPTIONS;
  mask_t: 0..MASKS - 1;
  count_t: 0..ENTRIES;
  kind_t: enum { ALU, COPY };
  place_t: enum { UNSENT, BUFFER, LOOKUP, STEER, OUTPUT, INSERT, QUEUE, FLIGHT, DONE };
  verdict_t: enum { OPEN, FIRST, SECOND, HELD };
  presence_t: array [cluster_t] of boolean;
  slots_t: array [cluster_t] of array [queue_t] of boolean;

  -- Micro-ops take indexes 0 to UOPS-1 in program order, and the copy for
  -- source j of micro-op u takes index UOPS+SOURCES*u+j. A copy reads its
  -- register as source 0. Option o of a micro-op is cluster o/2, sub-queue
  -- o%2, and the choice OPTIONS stands for no option.
  op_t: record
    place: place_t;
    kind: kind_t;
    has_dst: boolean;
    dst: reg_t;
    has_src: array [source_t] of boolean;
    src: array [source_t] of reg_t;
    look_presence: array [source_t] of presence_t;
    look_home: array [source_t] of cluster_t;
    verdict: verdict_t;
    cluster: cluster_t;
    queue: queue_t;
    target: cluster_t;
    stage: 0..2;
    pend: array [source_t] of boolean;
    ready: array [source_t] of boolean;
    timer: 0..RING_WAIT;
  end;

var
  op: array [op_index_t] of op_t;

  -- grant of the cycle in progress, with the micro-op whose turn it is, its
  -- options with every cluster enabled and their slots
  steering: boolean;
  enable: mask_t;
  granted_slots: slots_t;
  turn: uop_choice_t;
  offered: array [option_t] of boolean;
  offered_slots: array [option_t] of slots_t;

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

function in_cluster(i: op_index_t): boolean;
begin
  return op[i].place = INSERT | op[i].place = QUEUE;
end;

function waiting(i: op_index_t): boolean;
begin
  return op[i].place = BUFFER | op[i].place = LOOKUP | op[i].place = STEER
         | op[i].place = OUTPUT | in_cluster(i);
end;

function reads(i: op_index_t; r: reg_t): boolean;
begin
  return exists j: source_t do op[i].has_src[j] & op[i].src[j] = r endexists;
end;

function picks(i: op_index_t): boolean;
begin
  return op[i].place = QUEUE
         & forall j: source_t do !op[i].has_src[j] | op[i].ready[j] endforall;
end;

function entries_kept(): boolean;
var
  count: array [cluster_t] of array [queue_t] of 0..OPS + 2;
begin
  for k: cluster_t do
    for y: queue_t do
      count[k][y] := free[k][y] + returned[k][y];
    endfor;
  endfor;
  for i: op_index_t do
    if op[i].place = OUTPUT | in_cluster(i) then
      count[op[i].cluster][op[i].queue] := count[op[i].cluster][op[i].queue] + 1;
    endif;
  endfor;
  return forall k: cluster_t do
           forall y: queue_t do count[k][y] = ENTRIES endforall
         endforall;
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

function enabled(mask: mask_t; k: cluster_t): boolean;
var
  rest: 0..MASKS - 1;
begin
  rest := mask;
  for c: cluster_t do
    if c = k then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

function granted(u: uop_t): boolean;
begin
  return op[u].place = STEER
         & (op[u].verdict = FIRST | op[u].verdict = SECOND);
end;

function oldest_in_steer(u: uop_t): boolean;
begin
  return forall v: uop_t do v < u -> op[v].place != STEER endforall;
end;

function youngest_in_steer(u: uop_t): boolean;
begin
  return forall v: uop_t do v > u -> op[v].place != STEER endforall;
end;

function next_open(): uop_choice_t;
begin
  for u: uop_t do
    if op[u].place = STEER & op[u].verdict = OPEN then
      return u;
    endif;
  endfor;
  return UOPS;
end;

-- Older micro-op waiting in S that writes source j of u, UOPS when none
function producer(u: uop_t; j: source_t): uop_choice_t;
begin
  for v: uop_t do
    if v < u & op[v].place = STEER & op[v].has_dst & op[v].dst = op[u].src[j] then
      return v;
    endif;
  endfor;
  return UOPS;
end;

-- Corrected lookup of source j of u in S
function present(u: uop_t; j: source_t; k: cluster_t): boolean;
var
  r: reg_t;
begin
  r := op[u].src[j];
  if wrote_presence[r][k] then
    return presence[r][k];
  endif;
  return op[u].look_presence[j][k];
end;

function source_home(u: uop_t; j: source_t): cluster_t;
var
  r: reg_t;
begin
  r := op[u].src[j];
  if wrote_home[r] then
    return home[r];
  endif;
  return op[u].look_home[j];
end;

-- A copy for source j of u placed in cluster c. A register read by both
-- sources is copied once, for the first of them.
function needs_copy(u: uop_t; j: source_t; c: cluster_t): boolean;
begin
  if !op[u].has_src[j] | producer(u, j) < UOPS then
    return false;
  endif;
  for i: source_t do
    if i < j & op[u].has_src[i] & op[u].src[i] = op[u].src[j] then
      return false;
    endif;
  endfor;
  return !present(u, j, c);
end;

-- Both sources of u placed in cluster c need copies from one home
function paired(u: uop_t; c: cluster_t): boolean;
begin
  return needs_copy(u, 0, c) & needs_copy(u, 1, c)
         & source_home(u, 0) = source_home(u, 1);
end;

-- Sub-queue of the copy for source j of u placed in cluster c. A copy takes
-- sub-queue 1 of its home when that has room, else sub-queue 0. The copy of
-- src1 takes the other one when both copies come from one home, and the
-- option then needs room in both.
function copy_queue(u: uop_t; j: source_t; c: cluster_t): queue_t;
var
  h: cluster_t;
  q: queue_t;
begin
  h := source_home(u, j);
  q := (free[h][1] > 0 ? 1 : 0);
  if j = 1 & paired(u, c) then
    return 1 - q;
  endif;
  return q;
end;

-- Insertion slots of option o of u and of its copies
function slots(u: uop_t; o: option_t): slots_t;
var
  taken: slots_t;
  c: cluster_t;
begin
  for k: cluster_t do
    for y: queue_t do
      taken[k][y] := false;
    endfor;
  endfor;
  c := o / 2;
  taken[c][o % 2] := true;
  for j: source_t do
    if needs_copy(u, j, c) then
      taken[source_home(u, j)][copy_queue(u, j, c)] := true;
    endif;
  endfor;
  return taken;
end;

function overlap(mine: slots_t; theirs: slots_t): boolean;
begin
  return exists k: cluster_t do
           exists y: queue_t do mine[k][y] & theirs[k][y] endexists
         endexists;
end;

-- Option o of u against the state at the start of the cycle, with every
-- cluster enabled. A follower is kept to the cluster of its producer's first
-- option, which is the granted cluster when the producer was granted its
-- first option. A follower of a producer granted its second option is given
-- no option, because the grant holds it whatever it chooses.
function is_option(u: uop_t; o: option_t): boolean;
var
  c: cluster_t;
  h: cluster_t;
  q: queue_t;
  v: uop_choice_t;
  taken: slots_t;
begin
  c := o / 2;
  if free[c][o % 2] = 0 then
    return false;
  endif;

  -- Follow older producers
  for j: source_t do
    if op[u].has_src[j] then
      v := producer(u, j);
      if v < UOPS then
        if op[v].verdict != FIRST | op[v].cluster != c then
          return false;
        endif;
      endif;
    endif;
  endfor;

  -- Find a free slot for every copy, apart from the others
  for k: cluster_t do
    for y: queue_t do
      taken[k][y] := false;
    endfor;
  endfor;
  taken[c][o % 2] := true;
  for j: source_t do
    if needs_copy(u, j, c) then
      h := source_home(u, j);
      q := copy_queue(u, j, c);
      if free[h][q] = 0 | taken[h][q] then
        return false;
      endif;
      taken[h][q] := true;
    endif;
  endfor;
  return true;
end;

-- A copy of option o of u takes a register to a cluster to which an older
-- grant of the cycle already takes it
function repeats_copy(u: uop_t; o: option_t): boolean;
var
  c: cluster_t;
begin
  c := o / 2;
  return exists v: uop_t do
           v < u & granted(v) & op[v].cluster = c
           & exists i: source_t do
               exists j: source_t do
                 needs_copy(v, i, c) & needs_copy(u, j, c) & op[v].src[i] = op[u].src[j]
               endexists
             endexists
         endexists;
end;

-- Cluster c has room for u, and the homes of its copies have room for them
function room_for(u: uop_t; c: cluster_t): boolean;
var
  wanted: array [cluster_t] of 0..SOURCES + 1;
  open: array [cluster_t] of 0..2;
begin
  for k: cluster_t do
    wanted[k] := (k = c ? 1 : 0);
    open[k] := (free[k][0] > 0 ? 1 : 0) + (free[k][1] > 0 ? 1 : 0);
  endfor;
  for j: source_t do
    if needs_copy(u, j, c) then
      wanted[source_home(u, j)] := wanted[source_home(u, j)] + 1;
    endif;
  endfor;
  return forall k: cluster_t do wanted[k] <= open[k] endforall;
end;

-- Options of the micro-op whose turn it is, for the guard of the steering rule
procedure next_turn();
begin
  turn := next_open();
  for o: option_t do
    if turn < UOPS & is_option(turn, o) then
      offered[o] := true;
      offered_slots[o] := slots(turn, o);
    else
      offered[o] := false;
      undefine offered_slots[o];
    endif;
  endfor;
end;

function open_to(mask: mask_t; o: option_t): boolean;
begin
  return enabled(mask, o / 2) & offered[o];
end;

-- The environment ranks the options, so any option may come first, and any
-- option apart from it second. The second option is left out when the first
-- is granted, since it then changes nothing.
function valid_choice(mask: mask_t; first: choice_t; second: choice_t): boolean;
begin
  if first = OPTIONS then
    return second = OPTIONS & !exists o: option_t do open_to(mask, o) endexists;
  endif;
  if !open_to(mask, first) then
    return false;
  endif;
  if !overlap(offered_slots[first], granted_slots) & !repeats_copy(turn, first) then
    return second = OPTIONS;
  endif;
  if second < OPTIONS then
    return open_to(mask, second) & !overlap(offered_slots[first], offered_slots[second]);
  endif;
  return !exists o: option_t do
            open_to(mask, o) & !overlap(offered_slots[first], offered_slots[o])
          endexists;
end;

-- Rename frees a register once no reader is left and its copies have landed.
-- Free it only when it is reused, because no other rule can tell the
-- difference and idle frees would only add states.
function reusable(r: reg_t): boolean;
begin
  return forall i: op_index_t do
           !(waiting(i) & reads(i, r))
           & !(waiting(i) & op[i].has_dst & op[i].dst = r)
           & !(op[i].place = FLIGHT & op[i].kind = COPY & op[i].src[0] = r)
         endforall
         & forall c: cluster_t do arriving[c][r] = 0 endforall;
end;

-- Rename sends the next micro-op on a free destination. The sources are
-- symmetric, so a second source comes only with a first, in register order.
-- Only the last micro-op may read two registers, which is enough for it to
-- follow two producers and keeps the run within its time limit.
ruleset d: reg_choice_t; a: reg_choice_t; b: reg_choice_t do
rule "rename"
  !steering
  & op[UOPS - 1].place = UNSENT
  & (a < REGS -> (allocated[a] & a != d))
  & (b < REGS -> (a <= b & allocated[b] & b != d & next_unsent() = UOPS - 1))
  & (d < REGS -> (!allocated[d] | reusable(d)))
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
  op[u].has_src[0] := (a < REGS);
  if a < REGS then
    op[u].src[0] := a;
  endif;
  op[u].has_src[1] := (b < REGS);
  if b < REGS then
    op[u].src[1] := b;
  endif;
end;
endruleset;

-- Clock edge at the end of the cycle, with the grant of S complete
procedure edge();
var
  wake: array [cluster_t] of array [reg_t] of boolean;
  served: boolean;
  picked: array [cluster_t] of array [queue_t] of boolean;
  fresh: array [op_index_t] of boolean;
  lands: array [cluster_t] of array [reg_t] of boolean;
  arrival: array [cluster_t] of array [reg_t] of 0..COPY_ARRIVAL;
  slot: array [cluster_t] of array [queue_t] of boolean;
  new_alloc: array [reg_t] of boolean;
  sent_alloc: array [reg_t] of boolean;
  group_writes: array [reg_t] of boolean;
  group_cluster: array [reg_t] of cluster_t;
  group_copies: array [reg_t] of presence_t;
  goes: array [uop_t] of boolean;
  copy_needed: array [uop_t] of array [source_t] of boolean;
  copy_home: array [uop_t] of array [source_t] of cluster_t;
  copy_slot: array [uop_t] of array [source_t] of queue_t;
  same_cycle: array [uop_t] of array [source_t] of boolean;
  follows: array [uop_t] of array [source_t] of boolean;
  c: cluster_t;
  h: cluster_t;
  q: queue_t;
  x: op_index_t;
  r: reg_t;
  steer_empty: boolean;
  lookup_empty: boolean;
  taken: 0..GROUP;
begin
  for k: cluster_t do
    for y: reg_t do
      wake[k][y] := false;
      lands[k][y] := false;
      arrival[k][y] := 0;
    endfor;
    for y: queue_t do
      picked[k][y] := false;
      slot[k][y] := false;
    endfor;
  endfor;
  for y: reg_t do
    new_alloc[y] := false;
    sent_alloc[y] := false;
    group_writes[y] := false;
    undefine group_cluster[y];
    for k: cluster_t do
      group_copies[y][k] := false;
    endfor;
  endfor;

  -- Pick every ready entry, at most one per sub-queue with one entry each
  for i: op_index_t do
    fresh[i] := false;
    if picks(i) then
      c := op[i].cluster;
      for j: source_t do
        if op[i].has_src[j] then
          assert landed[c][op[i].src[j]] "source used before its value landed";
        endif;
      endfor;
      picked[c][op[i].queue] := true;
      if op[i].kind = ALU then
        if op[i].has_dst then
          wake[c][op[i].dst] := true;
          lands[c][op[i].dst] := true;
        endif;
        retire(op[i], DONE);
      else
        arrival[op[i].target][op[i].src[0]] := COPY_ARRIVAL;
        fresh[i] := true;
        op[i].place := FLIGHT;
        op[i].timer := RING_WAIT;
      endif;
    endif;
  endfor;

  -- Pending remote wake-ups, even registers on lane 0 and odd on lane 1
  for k: cluster_t do
    served := false;
    for y: reg_t do
      if y % 2 = 0 & pending[k][y] & !served then
        wake[k][y] := true;
        pending[k][y] := false;
        served := true;
      endif;
    endfor;
    served := false;
    for y: reg_t do
      if y % 2 = 1 & pending[k][y] & !served then
        wake[k][y] := true;
        pending[k][y] := false;
        served := true;
      endif;
    endfor;
  endfor;

  -- Match sources in the insertion stage and in the entries
  for i: op_index_t do
    if in_cluster(i) then
      for j: source_t do
        if op[i].has_src[j] then
          if op[i].place = QUEUE | op[i].stage > 0 then
            if wake[op[i].cluster][op[i].src[j]]
               & !(op[i].place = INSERT & op[i].stage = 1 & op[i].pend[j]) then
              op[i].ready[j] := true;
            endif;
          endif;
          if op[i].place = INSERT & op[i].stage = 1 & !op[i].pend[j] then
            assert !alloc0[op[i].src[j]] & !alloc1[op[i].src[j]]
                   "a source reads the ready vector before its producer's da_ clear";
          endif;
          if op[i].place = INSERT & op[i].stage = 1 & !op[i].pend[j]
             & ready_vector[op[i].cluster][op[i].src[j]] then
            op[i].ready[j] := true;
          endif;
        endif;
      endfor;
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
        pending[op[i].target][op[i].src[0]] := true;
        retire(op[i], DONE);
      endif;
    endif;
  endfor;

  -- Load the dq_ and da_ flops from O
  for i: op_index_t do
    if op[i].place = OUTPUT then
      for j: source_t do
        if op[i].has_src[j] then
          assert op[i].pend[j] = exists v: op_index_t do
                                   op[v].place = OUTPUT & op[v].kind = ALU & op[v].has_dst
                                   & op[v].dst = op[i].src[j]
                                 endexists
                 "pend differs from a producer leaving dispatch in the same cycle";
        endif;
      endfor;
    endif;
  endfor;
  for i: op_index_t do
    if op[i].place = OUTPUT then
      op[i].place := INSERT;
      op[i].stage := 0;
      if op[i].kind = ALU & op[i].has_dst then
        sent_alloc[op[i].dst] := true;
      endif;
    endif;
  endfor;

  -- Work out the copies and pending sources of the grant before S changes
  for u: uop_t do
    goes[u] := granted(u);
    for j: source_t do
      copy_needed[u][j] := false;
      same_cycle[u][j] := false;
      follows[u][j] := op[u].place = STEER & op[u].has_src[j] & producer(u, j) < UOPS;
      undefine copy_home[u][j];
      undefine copy_slot[u][j];
    endfor;
  endfor;
  for u: uop_t do
    if goes[u] then
      for j: source_t do
        if needs_copy(u, j, op[u].cluster) then
          copy_needed[u][j] := true;
          copy_home[u][j] := source_home(u, j);
          copy_slot[u][j] := copy_queue(u, j, op[u].cluster);
        endif;
        if op[u].has_src[j] then
          same_cycle[u][j] := exists v: uop_t do
                                goes[v] & op[v].has_dst & op[v].dst = op[u].src[j]
                              endexists;
        endif;
      endfor;
    endif;
  endfor;

  -- Dispatch the granted micro-ops and their copies
  for u: uop_t do
    if goes[u] then
      assert forall v: uop_t do
               v < u -> (op[v].place != BUFFER & op[v].place != LOOKUP
                         & (op[v].place = STEER -> goes[v]))
             endforall
             "micro-op dispatched ahead of an older one";
      c := op[u].cluster;
      q := op[u].queue;
      assert !slot[c][q] "two insertions in one slot";
      slot[c][q] := true;

      op[u].place := OUTPUT;
      undefine op[u].verdict;
      undefine op[u].look_presence;
      undefine op[u].look_home;
      for j: source_t do
        if op[u].has_src[j] then
          op[u].ready[j] := false;
          op[u].pend[j] := same_cycle[u][j];
        endif;
      endfor;

      if op[u].has_dst then
        new_alloc[op[u].dst] := true;
        group_writes[op[u].dst] := true;
        group_cluster[op[u].dst] := c;
        for k: cluster_t do
          group_copies[op[u].dst][k] := false;
        endfor;
      endif;

      for j: source_t do
        if copy_needed[u][j] then
          r := op[u].src[j];
          h := copy_home[u][j];
          assert forall i: op_index_t do
                   !((op[i].place = OUTPUT | in_cluster(i) | op[i].place = FLIGHT)
                     & op[i].kind = COPY
                     & op[i].src[0] = r & op[i].target = c)
                 endforall
                 "second copy of a register to one cluster";
          assert !slot[h][copy_slot[u][j]] "two insertions in one slot";
          slot[h][copy_slot[u][j]] := true;

          x := UOPS + SOURCES * u + j;
          op[x].place := OUTPUT;
          op[x].kind := COPY;
          op[x].has_dst := false;
          op[x].has_src[0] := true;
          op[x].src[0] := r;
          op[x].has_src[1] := false;
          op[x].cluster := h;
          op[x].queue := copy_slot[u][j];
          op[x].target := c;
          op[x].ready[0] := false;
          op[x].pend[0] := same_cycle[u][j];
          group_copies[r][c] := true;
        endif;
      endfor;
    endif;
  endfor;

  cover forall u: uop_t do goes[u] endforall "three micro-ops leave in one cycle";
  cover exists u: uop_t do
          exists j: source_t do goes[u] & same_cycle[u][j] endexists
        endexists
        "a consumer leaves with its producer";
  cover exists u: uop_t do
          goes[u] & copy_needed[u][0] & op[u].has_src[1] & op[u].src[1] = op[u].src[0]
        endexists
        "one copy serves both sources";
  cover exists u: uop_t do
          goes[u] & copy_needed[u][0] & copy_needed[u][1]
          & copy_home[u][0] = copy_home[u][1]
        endexists
        "two copies from one home take both its sub-queues";

  -- Take the inserted entries off the free counts
  assert slot = granted_slots "insertions differ from the granted slots";
  for k: cluster_t do
    for y: queue_t do
      if slot[k][y] then
        assert free[k][y] > 0 "insertion without a free entry";
        free[k][y] := free[k][y] - 1;
      endif;
    endfor;
  endfor;

  -- Keep the corrected lookups of the micro-ops left in S. The lookup of a
  -- source that follows a producer is never read, because the producer's
  -- table write replaces all of it.
  for u: uop_t do
    if op[u].place = STEER then
      op[u].verdict := OPEN;
      for j: source_t do
        if follows[u][j] then
          undefine op[u].look_presence[j];
          undefine op[u].look_home[j];
        elsif op[u].has_src[j] then
          for k: cluster_t do
            op[u].look_presence[j][k] := present(u, j, k);
          endfor;
          op[u].look_home[j] := source_home(u, j);
        endif;
      endfor;
    endif;
  endfor;
  steering := false;
  undefine enable;
  for k: cluster_t do
    for y: queue_t do
      granted_slots[k][y] := false;
    endfor;
  endfor;

  -- Move L into S once S is empty, and refill L from the buffer
  steer_empty := forall u: uop_t do op[u].place != STEER endforall;
  lookup_empty := forall u: uop_t do op[u].place != LOOKUP endforall;
  if steer_empty then
    for u: uop_t do
      if op[u].place = LOOKUP then
        op[u].place := STEER;
        op[u].verdict := OPEN;
        for j: source_t do
          if op[u].has_src[j] then
            op[u].look_presence[j] := presence[op[u].src[j]];
            op[u].look_home[j] := home[op[u].src[j]];
          endif;
        endfor;
      endif;
    endfor;
    for u: uop_t do
      for j: source_t do
        if op[u].place = STEER & op[u].has_src[j] & producer(u, j) < UOPS then
          undefine op[u].look_presence[j];
          undefine op[u].look_home[j];
        endif;
      endfor;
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
    for y: reg_t do
      if wake[k][y] then
        ready_vector[k][y] := true;
      endif;
      if alloc1[y] then
        ready_vector[k][y] := false;
        pending[k][y] := false;
      endif;
    endfor;
  endfor;
  alloc1 := alloc0;
  alloc0 := sent_alloc;

  -- Return freed entries to dispatch one cycle after they leave
  for k: cluster_t do
    for y: queue_t do
      free[k][y] := free[k][y] + returned[k][y];
      returned[k][y] := (picked[k][y] ? 1 : 0);
    endfor;
  endfor;

  -- Write the copy table
  for y: reg_t do
    wrote_home[y] := group_writes[y];
    for k: cluster_t do
      wrote_presence[y][k] := group_writes[y] | group_copies[y][k];
      if group_writes[y] then
        presence[y][k] := (k = group_cluster[y]) | group_copies[y][k];
      elsif group_copies[y][k] then
        presence[y][k] := true;
      endif;
    endfor;
    if group_writes[y] then
      home[y] := group_cluster[y];
    endif;
  endfor;

  -- Drop the lookup bits that the next correction replaces, and forget the
  -- writes that no lookup in S will be corrected with
  for u: uop_t do
    for j: source_t do
      if op[u].place = STEER & op[u].has_src[j] & producer(u, j) = UOPS then
        for k: cluster_t do
          if wrote_presence[op[u].src[j]][k] then
            undefine op[u].look_presence[j][k];
          endif;
        endfor;
        if wrote_home[op[u].src[j]] then
          undefine op[u].look_home[j];
        endif;
      endif;
    endfor;
  endfor;
  for y: reg_t do
    if !exists u: uop_t do
         exists j: source_t do
           op[u].place = STEER & op[u].has_src[j] & op[u].src[j] = y
           & producer(u, j) = UOPS
         endexists
       endexists then
      wrote_home[y] := false;
      for k: cluster_t do
        wrote_presence[y][k] := false;
      endfor;
    endif;
  endfor;

  -- Move values into the register files
  for k: cluster_t do
    for y: reg_t do
      if arriving[k][y] > 0 then
        arriving[k][y] := arriving[k][y] - 1;
        if arriving[k][y] = 0 then
          landed[k][y] := true;
        endif;
      endif;
      if arrival[k][y] > 0 & arriving[k][y] = 0 & !landed[k][y] then
        arriving[k][y] := arrival[k][y];
      endif;
      if lands[k][y] then
        landed[k][y] := true;
      endif;
      if new_alloc[y] then
        landed[k][y] := false;
        arriving[k][y] := 0;
      endif;
    endfor;
  endfor;

  next_turn();
end;


-- Each micro-op in S in turn, from the oldest, with its first and second
-- option. The choices all rest on the state at the start of the cycle, which
-- no rule changes until the clock edge. The environment also sets CTRL.ENABLE
-- for the cycle with the first choice. Where the setting cannot change the
-- outcome, only one setting is tried: none for a micro-op without a choice,
-- and all clusters for a lone micro-op's first choice.
ruleset mask: mask_t; first: choice_t; second: choice_t do
rule "steer"
  turn < UOPS
  & (steering -> mask = enable)
  & (first = OPTIONS -> second = OPTIONS)
  & (!steering & first = OPTIONS -> mask = 0)
  & (!steering & first < OPTIONS & youngest_in_steer(turn) -> mask = MASKS - 1)
  & valid_choice(mask, first, second)
==>
var
  u: uop_t;
  blocked: boolean;
begin
  u := turn;
  steering := true;
  enable := mask;

  -- Hold a follower whose producer was not granted its first option
  blocked := exists j: source_t do
               op[u].has_src[j] & producer(u, j) < UOPS
               & op[producer(u, j)].verdict != FIRST
             endexists;

  -- Check that a repeated copy also collides. Every micro-op with a copy
  -- from a home takes that home's usual slot, so with two sub-queues the
  -- slot rule alone never lets a register reach one target twice.
  for o: option_t do
    if (o = first | o = second) & repeats_copy(u, o) then
      assert overlap(offered_slots[o], granted_slots)
             "a second copy of a register is refused where the slots allow it";
    endif;
  endfor;

  -- Grant the first option whose slots and copies no older grant of the cycle uses
  if !blocked & first < OPTIONS & !overlap(offered_slots[first], granted_slots)
     & !repeats_copy(u, first) then
    op[u].verdict := FIRST;
    op[u].cluster := first / 2;
    op[u].queue := first % 2;
  elsif !blocked & second < OPTIONS & !overlap(offered_slots[second], granted_slots)
        & !repeats_copy(u, second) then
    op[u].verdict := SECOND;
    op[u].cluster := second / 2;
    op[u].queue := second % 2;
  else
    op[u].verdict := HELD;
  endif;

  -- Show that the cases of the rule occur
  cover op[u].verdict = SECOND "a micro-op is granted its second option";
  cover op[u].verdict = HELD & first < OPTIONS "a micro-op with an option is held by a collision";
  cover blocked "a follower is held because its producer took its second option";
  cover exists i: source_t do
          exists j: source_t do
            op[u].has_src[i] & op[u].has_src[j]
            & producer(u, i) < UOPS & producer(u, j) < UOPS
            & op[producer(u, i)].verdict = FIRST & op[producer(u, j)].verdict = FIRST
            & op[producer(u, i)].cluster != op[producer(u, j)].cluster
          endexists
        endexists
        "a micro-op follows two producers in different clusters";
  cover exists o: option_t do
          paired(u, o / 2) & free[o / 2][o % 2] > 0 & !offered[o]
        endexists
        "an option is lost because the home has room for one of two copies";

  -- Check progress for the oldest waiting micro-op
  assert !(oldest_in_steer(u) & first < OPTIONS & op[u].verdict = HELD)
         "the oldest waiting micro-op is held although it has an option";
  assert !(oldest_in_steer(u)
           & exists k: cluster_t do
               room_for(u, k) & !offered[2 * k] & !offered[2 * k + 1]
             endexists)
         "the oldest waiting micro-op has no option in a cluster with room for it and its copies";

  -- End the cycle at the first held micro-op or after the youngest
  if op[u].verdict = HELD then
    edge();
  else
    for k: cluster_t do
      for y: queue_t do
        granted_slots[k][y] := granted_slots[k][y]
                               | offered_slots[2 * op[u].cluster + op[u].queue][k][y];
      endfor;
    endfor;
    next_turn();
    if turn = UOPS then
      edge();
    endif;
  endif;
end;
endruleset;

-- Clock edge with nothing in S
rule "clock"
  turn = UOPS
==>
begin
  edge();
end;

startstate "reset"
begin
  for i: op_index_t do
    retire(op[i], UNSENT);
  endfor;
  steering := false;
  undefine enable;

  for y: reg_t do
    for k: cluster_t do
      presence[y][k] := (y % CLUSTERS = k);
      wrote_presence[y][k] := false;
      ready_vector[k][y] := (y % CLUSTERS = k);
      landed[k][y] := (y % CLUSTERS = k);
      arriving[k][y] := 0;
      pending[k][y] := false;
    endfor;
    home[y] := y % CLUSTERS;
    wrote_home[y] := false;
    alloc0[y] := false;
    alloc1[y] := false;
    allocated[y] := (y < CLUSTERS);
  endfor;

  for k: cluster_t do
    for y: queue_t do
      free[k][y] := ENTRIES;
      returned[k][y] := 0;
      granted_slots[k][y] := false;
    endfor;
  endfor;
  next_turn();
end;

invariant "every entry is free, on its way back or in use, and no more"
  entries_kept();

invariant "presence only where the value is or will be"
  forall y: reg_t do
    forall k: cluster_t do
      presence[y][k] ->
        (landed[k][y] | arriving[k][y] > 0
         | exists i: op_index_t do
             (op[i].place = OUTPUT | in_cluster(i) | op[i].place = FLIGHT)
             & ((op[i].kind != COPY & op[i].has_dst & op[i].dst = y & op[i].cluster = k)
                | (op[i].kind = COPY & op[i].src[0] = y & op[i].target = k))
           endexists)
    endforall
  endforall;

invariant "the home cluster is present"
  forall y: reg_t do
    presence[y][home[y]]
  endforall;

invariant "every waiting source has a wake-up on its way"
  forall i: op_index_t do
    forall j: source_t do
      (in_cluster(i) & op[i].has_src[j] & !op[i].ready[j]) ->
        (pending[op[i].cluster][op[i].src[j]]
         | (op[i].place = INSERT & op[i].stage < 2 & !op[i].pend[j]
            & ready_vector[op[i].cluster][op[i].src[j]])
         | exists v: op_index_t do
             (in_cluster(v) & op[v].kind = ALU & op[v].has_dst
              & op[v].dst = op[i].src[j] & op[v].cluster = op[i].cluster)
             | ((in_cluster(v) | op[v].place = FLIGHT) & op[v].kind = COPY
                & op[v].src[0] = op[i].src[j] & op[v].target = op[i].cluster)
           endexists)
    endforall
  endforall;
