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
delayed wake-up lanes. Rename sends any program of three micro-ops on free registers and may
free a register once its readers have issued and its copies have landed. The steering choice
of each micro-op is left free, which covers both modes and every ``CTRL.ENABLE`` setting.

=====================  ==================================================================
Model                  Size
=====================  ==================================================================
``copy_protocol``      2 clusters, 1 register, load L, copy X, consumers Y and Z, producer
                       N and copy X2 after the flush, 1 flush, 1 cancel, ring of 2 hops
``dispatch_pipeline``  2 clusters, 2 sub-queues of 1 entry each, 4 registers (r0 in C0 and
                       r1 in C1 at reset), 3 micro-ops and their copies, groups of 2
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
deadlock                         From every state, a state in which every micro-op has
                                 issued, and dispatch has resumed after a flush, can still
                                 be reached (a rumur ``liveness`` property).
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
minutes. Three-cycle and variable-latency micro-ops, the counters and the register port are
not modelled. The ring has two clusters, so every lane travels one hop, which the
specification shows is the same for timing as two or three hops because the target waits
3-d cycles. The pending wake-ups in ``dispatch_pipeline`` are served lowest register first
instead of in rotating order.

Results
-------

Each counterexample below is a testbench case. The specification is read with these fixes.

S stage steers on stale lookups
  The S stage corrects its captured lookups only with the table writes of the cycle before.
  A group that waits in S for two cycles or more loses the writes made by the group ahead of
  it. With r0 in C0, micro-op u1 (r2 from r0) goes to C1 with copy X1 of r0 in cycle 3. Micro-op
  u2 (r3 from r0) enters S in cycle 3 with the lookup r0 in C0 only, waits for room in C0 until
  cycle 8 and is steered to C1 in cycle 9, where it inserts a second copy of r0 to C1 while X1,
  picked in cycle 7, is still on the ring. Had u2 read a register written by the group ahead,
  it would have waited in the old home for a value that never comes. The S stage must keep the
  corrected lookups, writing them back into its register in every cycle in which it does not
  move on.

Pending sources across a split group
  ``pend`` was set for a source written by any earlier micro-op of the same group. When the
  group is split and the consumer is dispatched two or more cycles after its producer, the
  consumer ignores the producer's grant broadcast in its first insertion cycle, and ignores
  ``cl_rdy``, so it waits for ever. ``pend`` must be set only for a source written by a micro-op
  dispatched earlier in the same cycle. A consumer dispatched a cycle later already finds the
  ``da_`` clear in place.

Copy picked in the flush cycle
  A copy that is picked in the flush cycle f is not yet marked issued, so the flush freed it and
  reported it, yet its lane went out and landed. Load L is picked in cycle 1 and copy X picks up
  its speculative value in cycle 5, so the cancel in cycle 7 drops X's lane and makes X
  unissued. The ``res_`` tag wakes X again in cycle 8, the flush point lies between L and Y, and
  X is picked again in the flush cycle 9. The report in cycle 10 clears C1 from the presence
  vector, but the lane is pending in C1 at the end of cycle 15. A copy picked in cycle f counts
  as issued: it leaves as landed, or stays marked flushed while its shadow is open. Only a copy
  that a cancel hits in cycle f is freed and reported.

With these fixes both models pass. ``copy_protocol`` also passes with a hold of five cycles
instead of six, and with ``res_`` tags for a flushed load up to cycle f+5, so both figures have
one cycle of margin. It fails with a hold of three cycles and with ``res_`` tags up to f+6.

==================  =========  ==========  =====================
Model               States     Run time    Result
==================  =========  ==========  =====================
copy_protocol       1,128      under 1 s   pass
dispatch_pipeline   see below  see below   pass
==================  =========  ==========  =====================
