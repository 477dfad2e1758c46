Protocol models
===============

The copy, ring, cancel and flush rules of the specification are checked in two small Murphi
models before their RTL is written. Each model advances one clock edge per rule, so every
figure of the specification appears in it as a cycle count. Both are run by rumur, whose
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
The environment chooses when L and X are picked, whether L is cancelled, when ``res_`` comes,
when the pending wake-up wins its lane, when the flush comes and where N goes.

``model/murphi/dispatch_pipeline.m`` holds the dispatch pipeline cycle by cycle with two
clusters of two sub-queues. It contains the L stage that reads the copy table every cycle,
the S stage with its one-cycle bypass and in-group bypass, steering in age order that stops at
the first micro-op that does not fit, one copy per register and target within a group, the
``pend`` flag, the free-entry counts with the one-cycle ``qc_free`` return, the table writes,
the ``da_`` clear at the end of cycle 1, and in each cluster the three insertion cycles, the
ready vector, the grant broadcast, the ring delay and the pending remote wake-ups on the two
delayed wake-up lanes. Rename sends any program of three one-cycle micro-ops, each with up to
one source and one destination, and may free a register once its readers have issued and its
copies have landed, so a register can be reallocated while it is still present elsewhere. The steering choice
of each micro-op is left free, which covers both modes and every ``CTRL.ENABLE`` setting.

=====================  ==================================================================
Model                  Size
=====================  ==================================================================
``copy_protocol``      2 clusters, 1 register, load L, copy X, consumers Y and Z, producer
                       N and copy X2 after the flush, 1 flush, 1 cancel, ring of 2 hops
``dispatch_pipeline``  2 clusters, 2 sub-queues of 1 entry each, 3 registers (r0 in C0 and
                       r1 in C1 at reset, r2 free), 3 micro-ops and their copies, groups
                       of 2
=====================  ==================================================================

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
                                 allocation and its clear.
order                            A micro-op that picked a value resting on a load does not
                                 leave its entry before the load's shadow closes, and a
                                 reissued copy never finds its first lane still on the ring.
deadlock                         In ``copy_protocol``, from every state a state in which
                                 every micro-op has issued, and dispatch has resumed after
                                 a flush, can still be reached (a rumur ``liveness``
                                 property). In ``dispatch_pipeline`` every source that
                                 waits in a cluster has a wake-up on its way: a producer or
                                 a copy that will broadcast it there, a pending remote
                                 wake-up, or a ready bit it has yet to read.
messages                         Each of these is an error: a second copy of a register to
                                 one cluster while the first is live, an insertion beyond a
                                 sub-queue's entries, a flushed-copy report for a presence
                                 bit that is clear, a copy landing where the table shows no
                                 presence, a ``da_`` clear while a copy of the register is
                                 still on the ring, and a stale copy landing after the new
                                 producer has written the register.
===============================  ========================================================

What the models leave out
-------------------------

The models have one or two register values in play and at most three micro-ops, so age
order inside a sub-queue and the picker's age matrix are not exercised. Only one load is
modelled, in ``copy_protocol``, so shadow vectors hold a single bit and two cancels never
meet. ``dispatch_pipeline`` has no loads, flushes or cancels, and ``copy_protocol`` has no
input buffer, L stage or sub-queue accounting, because each model would otherwise pass five
minutes. The liveness search of rumur does not finish within the limit on
``dispatch_pipeline``, which therefore checks deadlock by the invariant above. Its steering
choice is free, so a micro-op may also wait in S when another cluster has room, as it does
when ``CTRL.ENABLE`` changes. Three-cycle and variable-latency micro-ops, the counters and
the register port are not modelled, and neither is the rule for a ``res_`` tag of a
variable-latency micro-op that was issued in a load's shadow. The ring has two clusters, so every lane travels one hop, which the
specification shows is the same for timing as two or three hops because the target waits
3-d cycles. The pending wake-ups in ``dispatch_pipeline`` are served lowest register first
instead of in rotating order.

Results
-------

Each counterexample below is a testbench case. Cycle 1 is the first cycle after rename has
sent the micro-ops, which are in L in cycle 2 and in S in cycle 3. "Steered in cycle x" means
that the S stage dispatched the micro-op in x, so it is on ``dq_`` in x+1. The specification is
read with these fixes.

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

With these fixes both models pass. ``copy_protocol`` also passes with a hold of five cycles
instead of six, and with ``res_`` tags for a flushed load up to cycle f+5, so both figures have
one cycle of margin. It fails with a hold of three cycles and with ``res_`` tags up to f+6.

===================  ========  =========  ======  ===================================
Model                States    Rules      Time    Result
===================  ========  =========  ======  ===================================
copy_protocol        1,128     3,464      < 1 s   pass
dispatch_pipeline    692,335   3,212,974  80 s    pass
===================  ========  =========  ======  ===================================

The times are for two threads. The same models with the rules as first written fail: the
stale lookup after 8,564 states, the ``pend`` rule after 77,739 states and the flush-cycle copy
after 675 states.
