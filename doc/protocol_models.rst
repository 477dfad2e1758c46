Protocol models
===============

The copy, ring, cancel, flush and steering rules of the specification are checked in two small
Murphi models before their RTL is written. Each model advances the clock one edge at a time, so
every figure of the specification appears in it as a cycle count. Both are run by rumur, whose
verifier explores every reachable state, and both are far smaller than the block: they keep
only the sizes at which two requests can meet on one register, one sub-queue or one ring lane.

You run them with ``make model``, which calls ``model/run_models.sh``. The script needs the
``rumur`` package and a C compiler. It writes each verifier and its log to ``build/model/``,
compiles it with ``-O2 -mcx16``, runs it with two threads and a limit of five minutes, and
fails on a missing tool, a rejected model, a violated property or a time-out. The runs are
not part of CI.

Models
------

``model/murphi/copy_protocol.m`` holds the messages between dispatch, the clusters, the ring
and the execution side for one register r. A load L in C0 writes r, a consumer Y in C1 reads
it, and dispatch inserts the copy X of r from C0 to C1 from the copy table. The model then
contains L's delayed wake-up, the recent-broadcast history, the shadow vector with its shift
and cancel check in every entry and insertion stage and at the ring station, entry retention
and reissue after a cancel, the neighbor's ``res_`` tag for a missed load, the ring lane with
its pending wake-up at the target, one flush with its flush point either between L and Y or
before L, the flushed-copy reports with ``qc_fc_busy``, the dispatch hold, and after the hold
a consumer Z of r in C1, with a new producer N of r and a ``da_`` clear when the flush freed r.
Every grant passes through the O stage for one cycle before it reaches ``dq_``. A flush can land
while X and Y are in O, and it then removes both and clears X's presence bit at the end of the
flush cycle without a report. The environment chooses when L and X are picked, whether L is
cancelled, when ``res_`` comes, when the pending wake-up wins its lane, when the flush comes and
where N goes.

``model/murphi/dispatch_pipeline.m`` holds the dispatch pipeline cycle by cycle with two
clusters of two sub-queues. It contains the L stage that reads the copy table every cycle, the
S stage with its one-cycle bypass and the write-back of its corrected lookups, parallel steering
with its age-ordered grant, the ``pend`` flag, the free-entry counts with the one-cycle
``qc_free`` return, the table writes, the O stage that holds each granted group for one cycle
and then loads ``dq_`` and ``da_``, the ``da_`` clear at the end of cycle 1, and in each
cluster the three insertion cycles, the ready vector, the grant broadcast, the ring delay and the
pending remote wake-ups on the two delayed wake-up lanes. Rename sends any program of three
one-cycle micro-ops, each with up to one destination and one source, the last one with up to two
sources. It reuses a register once the register's readers have issued and its copies have
landed, so a register can be reallocated while it is still present elsewhere.

The model is exact where steering decides correctness and leaves free what configuration
decides. For each micro-op in S it works out the options against the state at the start of the
cycle: a free entry in the sub-queue, a copy from the home cluster for every source that is not
present, the slot of each copy, different slots within the option, and the follow rule for a
source that an older micro-op still in S writes. A copy takes sub-queue 1 of its home when that
has a free entry, else sub-queue 0. When both sources need copies from one home, the copy of
``src1`` takes the home's other sub-queue (P-20 in the design review), so that option needs a
free entry in both. The environment ranks the options of every micro-op freely, so any option
can come first and any option that shares no slot with it can come second, which covers both
values of ``CTRL.MODE`` and the cluster order of every position. The environment also sets
``CTRL.ENABLE`` in every cycle, with every cluster disabled as one of the settings. The grant is
exact. A micro-op takes its first option when no older grant of the cycle uses one of its slots,
none of its copies takes a register to a cluster to which an older grant of the cycle already
takes it, and every producer that it follows took its first option. Otherwise it takes its
second option on the same terms, and otherwise it and every younger micro-op of the group wait.

Within a cycle the model takes the micro-ops of S one rule firing at a time, from the oldest,
and the last firing of the cycle applies the clock edge. No firing changes the state that the
options rest on before that edge, so the result is that of a choice made by all micro-ops at
once.

=====================  ==================================================================
Model                  Size
=====================  ==================================================================
``copy_protocol``      2 clusters, 1 register, load L, copy X, consumers Y and Z, producer
                       N and copy X2 after the flush, 1 flush, 1 cancel, ring of 2 hops
``dispatch_pipeline``  2 clusters, 2 sub-queues of 1 entry each, 3 registers (r0 in C0 and
                       r1 in C1 at reset, r2 free), 3 micro-ops and their copies, groups
                       of 3, two sources on the last micro-op only
=====================  ==================================================================

A group of three is the smallest at which the grant can stop at a collision after an older
micro-op took its second option, and at which a micro-op can follow two producers. With three
micro-ops and their copies a group can ask for more than the four insertion slots of two
clusters, so collisions happen without a fourth micro-op. A second source is given only to the
last micro-op, which is enough for it to follow two producers and to need two copies from one
home cluster. Two sources on every micro-op take the run past five minutes.

Checks
------

===============================  ========================================================
Check                            Meaning
===============================  ========================================================
data                             A micro-op or copy is never picked before its source
                                 value has landed in its cluster's register file, tracked
                                 apart from the wake-up logic (one cycle after an ALU pick,
                                 four after a load pick, eight after a copy pick).
ownership                        A presence bit is set only where the value is, or where a
                                 producer or a live copy will bring it, and the home is
                                 always present. ``cl_rdy`` holds a register only when its
                                 current value is final there, except between a ``da_``
                                 allocation and its clear. A copy counts as live from
                                 its grant: in ``copy_protocol`` every copy in O, in the
                                 cluster or on the ring holds its presence bit, and a
                                 presence bit is claimed only by a copy that is in O,
                                 on ``dq_``, in the cluster, on the ring or landed.
order                            A micro-op that picked a value resting on a load does not
                                 leave its entry before the load's shadow closes, and a
                                 reissued copy never finds its first lane still on the ring.
                                 In ``dispatch_pipeline`` no micro-op leaves dispatch ahead
                                 of an older one, so a consumer never leaves before its
                                 producer.
deadlock                         In ``copy_protocol``, from every state a state in which
                                 every micro-op has issued, and dispatch has resumed
                                 after a flush, can still be reached (a rumur
                                 ``liveness`` property). In ``dispatch_pipeline`` every
                                 source that waits in a cluster has a wake-up on its way
                                 (a producer or a copy that will broadcast it there, a
                                 pending remote wake-up, or a ready bit it has yet to
                                 read), every sub-queue entry is free, on its way back or
                                 in use, the oldest waiting micro-op is granted whenever
                                 it has an option, and it has an option in every cluster
                                 that has room for it while the home of each of its
                                 copies has room for that copy, two free sub-queues for
                                 two copies from one home. Together they make the case
                                 that a group does not wait in S for ever while some
                                 cluster is enabled, even a cluster that is not the home
                                 of its sources. A liveness search checks this directly
                                 but is not part of ``make model`` (see below).
messages                         Each of these is an error: a second copy of a register
                                 to one cluster while the first is live, two insertions
                                 in one slot, insertions other than the slots the grant
                                 took, an insertion without a free entry, a flushed-copy
                                 report for a presence bit that is clear, a copy landing
                                 where the table shows no presence, a ``da_`` clear while
                                 a copy of the register is still on the ring, a stale
                                 copy landing after the new producer has written the
                                 register, and a grant that refuses a second copy of a
                                 register to one cluster where the slots alone would
                                 allow it. In ``dispatch_pipeline`` a ``pend`` flag that
                                 differs from "a producer leaves O in the same cycle",
                                 and a source that reads ``cl_rdy`` in its first
                                 insertion cycle before its producer's ``da_`` clear,
                                 are errors too.
coverage                         In ``dispatch_pipeline`` each of these must occur, or
                                 the run fails: a micro-op granted its second option, a
                                 micro-op with an option held by a collision, a follower
                                 held because its producer took its second option, a
                                 micro-op that follows two producers in different
                                 clusters, two copies from one home inserted in its two
                                 sub-queues, an option lost because the home has room for
                                 only one of two copies, three micro-ops leaving in one
                                 cycle, a consumer leaving with its producer, and one
                                 copy serving both sources. In ``copy_protocol`` the
                                 flush must remove the copy from O.
===============================  ========================================================

What the models leave out
-------------------------

The models have one or two register values in play and at most three micro-ops, so age
order inside a sub-queue and the picker's age matrix are not exercised. Only one load is
modelled, in ``copy_protocol``, so shadow vectors hold a single bit and two cancels never
meet. ``dispatch_pipeline`` has no loads, flushes or cancels, and ``copy_protocol`` has no
input buffer, L stage or sub-queue accounting, because each model would otherwise pass five
minutes. In ``dispatch_pipeline`` the O stage is therefore a plain delay, and the free entry
that a slot removed from O gives back is checked in neither model. On ``dispatch_pipeline`` the liveness search of rumur, with the property that a state
in which every micro-op sent has left dispatch and issued can be reached from every state,
passes but takes 490 s with two threads on the model with P-20 (2,362,728 states).
``make model`` therefore leaves it out and checks deadlock by the invariants and assertions
above. After a change to the steering rule you should run the search
by hand, on a copy of the model with the ``liveness`` property added and no time limit. The
environment may disable every cluster in any cycle, so a group can wait in
S for as long as the environment likes, and progress is shown only for cycles in which a
cluster with room is enabled. Three-cycle and variable-latency micro-ops, the
counters and the register port are not modelled, and neither is the rule for a ``res_`` tag of a
variable-latency micro-op that was issued in a load's shadow. The ring has two clusters, so every lane travels one hop, which the
specification shows is the same for timing as two or three hops because the target waits
3-d cycles. The pending wake-ups in ``dispatch_pipeline`` are served lowest register first
instead of in rotating order.

With two clusters a register has only one cluster to be copied to, so two copies of one register
to different targets never compete for a slot in the home. The grant's refusal of a second copy
of a register to one target (P-20) is modelled, but it never decides alone. Every micro-op with
a copy from a home takes the home's usual slot, sub-queue 1 when it has a free entry, so two
micro-ops with copies from one home always collide in a cycle. This holds for any number of
clusters with two sub-queues, and the model asserts it in every run. The ranking register and
its cluster order are not modelled, because the free ranking covers every order they can give.
The port rule is not modelled either, and every micro-op may use both sub-queues. A sub-queue
has one entry, so the ranking of sub-queues by free entries is never exercised. A group of three
is never followed by another group, and only the last micro-op reads two registers. A follower
of a producer that took its second option is given no option, where the specification gives it
the options in the cluster of the producer's first option. The grant holds it in both cases.

Results
-------

Each counterexample below is a testbench case. They were found before the O stage was added,
and their cycles are those of the two-stage pipeline. Cycle 1 is the first cycle after rename has
sent the micro-ops, which are in L in cycle 2 and in S in cycle 3. "Steered in cycle x" means
that the S stage dispatched the micro-op in x, so it was on ``dq_`` in x+1; with the O stage it
is in O in x+1 and on ``dq_`` in x+2. The specification is read with these fixes.

S stage steers on stale lookups
  The S stage corrected its captured lookups only with the table writes of the cycle before,
  so a group that waits in S for two cycles or more loses the writes made by the group ahead of
  it. Micro-ops u0 (no destination, reads r0), u1 (r2 from r0) and u2 (no destination, reads r0)
  come from rename, with r0 only in C0. In cycle 3 u0 is steered to C0 sub-queue 0, and u1 to C1
  sub-queue 0 with copy X1 of r0 in C0 sub-queue 1, so r0 becomes present in C0 and C1. u2 enters
  S in cycle 3 with the lookup "r0 in C0 only". In cycle 4 C0 is full and C1 is not enabled, so
  u2 waits. In cycle 5 u2 is steered to C1 on its captured lookup and inserts a second copy of r0
  to C1 while X1 is still live. Had u2 read a register written by the group ahead, it would have
  waited in the old home for a value that never comes. The S stage must keep the corrected
  lookups, writing them back into its register in every cycle in which it does not move on.

Pending sources across a split group
  ``pend`` was set for a source written by any earlier micro-op of the same group. Rename frees
  r1 and sends u0 (r2 from r0), then u1 (r1 from r0) and u2 (no destination, reads r1), with u1
  and u2 in one group. u0 is steered to C0 sub-queue 0 in cycle 3. u1 goes to C0 sub-queue 1 in
  cycle 6. u2 finds no room for itself or for a copy until u0's entry returns, and is steered to
  C0 sub-queue 0 in cycle 9 with ``pend`` set. u1 is picked in cycle 10 and broadcasts r1 while
  u2 is still on ``dq_``, and in cycle 11 u2 ignores ``cl_rdy``, so it waits for ever. ``pend``
  must be set only for a source written by a micro-op dispatched earlier in the same cycle. A
  consumer dispatched a cycle later or more finds the ``da_`` clear already in place.

Copy picked in the flush cycle
  A copy that is picked in the flush cycle f is not yet marked issued, so the flush freed it and
  reported it, yet its lane went out and landed. Load L (writing r in C0) is picked in cycle 1,
  and Y (reading r) is steered to C1 in the same cycle with copy X of r in C0. X is woken by
  L's delayed wake-up in cycle 4 and picked in cycle 5 with L's shadow bit. The cancel in cycle
  7 drops X's lane at the station and makes X unissued. The ``res_`` tag for r in cycle 8 wakes X
  again, and ``fl_valid`` in the same cycle carries a flush point between L and Y, so cycle 9 is
  the flush cycle f. X is picked again in cycle 9 and freed by the flush. Its report in cycle 10
  clears C1 from the presence vector of r, but its lane is pending in C1 at the end of cycle 15.
  A copy picked in cycle f must count as issued: it leaves as landed, or stays marked flushed
  while its shadow is open. Only a copy that a cancel hits in cycle f is freed and reported.

With these fixes both models pass. With the O stage ``copy_protocol`` also passes with a hold of
five cycles instead of six and with ``res_`` tags for a flushed load up to cycle f+5, and it fails
with ``res_`` tags up to f+6, as it did before. The model counts the cycles since the flush only
up to the hold, and the same count limits the ``res_`` tags, so a hold of four or fewer also lifts
that limit and fails for that reason alone. Shorter holds were therefore run once on a copy whose
count goes on to eight. That copy passes with a hold of three cycles and fails with two, where the
two-stage model passed with four and failed with three. The model has no three-cycle wake-ups,
so this shows only that the O stage adds a cycle to the hold's margin, not that the block could
take a hold of three.

===================  =========  =========  ======  ===================================
Model                States     Rules      Time    Result
===================  =========  =========  ======  ===================================
copy_protocol        1,271      3,928      1 s     pass
dispatch_pipeline    3,120,224  4,940,176  281 s   pass
===================  =========  =========  ======  ===================================

The O stage adds 143 states to ``copy_protocol`` and 757,496 states (32 %) to
``dispatch_pipeline``. On the same machine, with a load average of 8 to 10, the models without it
took 1,128 states in 1 s and 2,362,728 states in 219 s, and ``dispatch_pipeline`` with it took
274 s and 281 s in two runs. Its run is therefore less than half a minute inside the five-minute
limit, and ``make model`` fails it when it runs past.

With the clear of a copy removed from O taken out, ``copy_protocol`` fails after 22 states on
"presence only where the value is or will be". Y and X are granted in the cycle in which the
flush arrives at the pins, the flush removes both from O in the next cycle, and the presence bit
of r in C1 stays set with no copy on its way.

The times are for two threads on a shared machine. Before P-20 was added, ``dispatch_pipeline``
took 2,360,896 states and 3,900,042 rules, and with the machine's load its time ranged over
several runs from 134 s to 224 s. With P-20 it took 135 s and 145 s in two runs, so the rule
adds 1,832 states and leaves the run well within its limit. ``copy_protocol`` with the
flush-cycle copy as first written fails after 675 states. To show that the checks of
``dispatch_pipeline`` can fail, each change below was run once on a copy of the model with one
thread, and each run fails on the check named. The last three rows were run on the model with
P-20. The others were run before it was added and were not repeated.

==========================================  ==========================================  =========
Change to the rule                          Failing check                               States
==========================================  ==========================================  =========
grant without the collision test            two insertions in one slot                  12,939
no follow rule                              every waiting source has a wake-up on its   12,941
                                            way
grant that goes on past a held micro-op     micro-op dispatched ahead of an older one   212,701
``pend`` never set                          source used before its value landed         648,398
corrected lookups not written back          every waiting source has a wake-up on its   69,130
                                            way
``src1`` copy in the home's usual           the oldest waiting micro-op has no option   1,115,622
sub-queue (P-20 taken out)                  in a cluster with room for it and its
                                            copies
copy slot set by the consumer's position    a second copy of a register is refused      13,183
                                            where the slots allow it
the same, and no second-copy refusal        second copy of a register to one cluster    13,183
==========================================  ==========================================  =========

With P-20 taken out, the error trace reaches the failing case of P-20 in the design review
(Review of the parallel steering rule) in a few cycles. Rename sends u0 (r0 from r1), u1 (r2, no
source) and u2 (no destination, reads r0 and r1), and each of them reaches S alone. u0 is
steered to C1 sub-queue 0, so r0 and r1 are both only in C1. u1 waits in S for four cycles with
every cluster disabled, while u0 issues and returns its entry, and is then steered to C0
sub-queue 0. In the next cycle u2 is the oldest in S, C0 sub-queue 1 is free and both sub-queues
of C1 are free, yet both copies ask for C1 sub-queue 1, so C0 gives no option. Its only options
are in C1, so with C1 disabled it would wait for ever.

The grant without its second-copy refusal passes, with the same 2,362,728 states, because the
slot rule already refuses every such copy (see What the models leave out). The refusal is
therefore checked only as far as the slot rule implies it, which matches the design review's
note on P-20 that no case at the pins tells it apart.
