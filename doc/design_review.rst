tikopia-iq design review
========================

The plan was reviewed before any design work, and again after the changes that the first
findings caused, each time by reviewers who had only the requirements and the plan. A finding
counts only with a concrete failing case. Each row gives the case, the severity, the fix taken or
the reason for none, and the test or run that covers it. Runs of the testbench are named by their
plusargs (for example ``test=flush``). The protocol models are described in the protocol models
guide. A row whose test is "not yet" or a later pass is open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 30

   * - Id
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - DR-1
     - Four micro-ops each read a register held only in C0, or four loads use one base register held only in C1. Each needs an insertion in that cluster, which takes two a cycle, and the whole group stalls for good.
     - high
     - Dispatch the oldest micro-ops that fit, with their copies, and hold the rest. One copy per register and target in a group.
     - bench ``test=basic``: both groups; dispatch pipeline model (deadlock)
   * - DR-2
     - The reorder-buffer tag lives only in the SRAM, a slot on ``dq_`` is inserted after the flush, and an unsigned compare keeps tags 3 and 7 for a flush at 505.
     - high
     - The tag is held in flops in every stage and entry and compared in the flush cycle, modulo 512.
     - bench ``test=flush``: a flush 0 to 4 cycles after an insertion, live tags on both sides of the wrap
   * - DR-3
     - A copy of a load's value is on the ring when the load is cancelled, or a second-level dependent becomes ready with no record of the load.
     - high
     - Shadow vectors in every wake-up, entry, lane, delay line and history entry. Cancels clear by shadow bit, and issued entries stay until the shadow closes.
     - bench ``test=cancel``: a remote consumer whose copy is picked in each cycle of the shadow, a second-level dependent, two loads of which one misses
   * - DR-4
     - A consumer inserted while its producer's delayed wake-up is pending wakes too early or never, and a producer picked in the consumer's second insertion cycle is missed.
     - high
     - Delayed wake-ups come from delay lines in the cluster. Both insertion cycles compare with every wake-up.
     - bench ``test=basic``: producer and load picked 0 to 4 cycles after the consumer leaves dispatch, a load and its consumer apart; ``test=cancel``: remote consumers sent after their copy
   * - DR-5
     - Ring lanes carry no target, so a consumer in C2 wakes on a copy meant for C1.
     - high
     - Each lane carries its target, and a cluster takes only its own lanes.
     - bench ``test=ring``: two copies of one register to two clusters, one cycle apart, in both orders
   * - DR-6
     - A register copied to C3, freed and reallocated in C1 still looks ready in C3, and a flushed copy on the ring lands after the reallocation.
     - high
     - ``da_`` clears allocated registers in every cluster, and dispatch holds after a flush.
     - bench ``test=ring``: reuse of a copied register; ``test=flush``: a copy on the ring, then reuse
   * - DR-7
     - The north strip cannot hold the ring and the dispatch buses.
     - high
     - The ring moves to the south strip. Strip heights come from a wire count at the worst cut.
     - floorplan description (wire count at the worst cut); the top's global-route overflow map (first full pass)
   * - DR-8
     - Fourteen comparators a source and the copy table exceed the cell budgets and the first outline.
     - high
     - Sources compare with six wake-ups, cancels act by shadow bit, and the outline follows the first synthesis.
     - cell counts per unit at the first synthesis, in the runs record: both partitions stay about twice their planned size
   * - DR-9
     - The kit's SRAM view gives about 4.8 mW ungated, not the stated 1.2 mW, and point feeds read 2.7% in the top.
     - med.
     - Each SRAM counts at exactly 1.2 mW (a Liberty copy with zero internal and leakage power plus ``power.macro_mw``). SRAM clocks are gated by access, feeds run along the straps, and the shares are 0.5% and 1.5%.
     - ``make sram-power`` on each whole sign-off run of the cluster (each macro's counted power from sign-off's power report); ``ir`` at every level (first full pass)
   * - DR-10
     - Hold repair for 100 ps of skew between levels needs about 7,600 buffers.
     - med.
     - Aim at 30 ps of skew across levels, with the top's tree balanced to the partitions' routed views.
     - flat skew script and the top's hold-buffer count (first full pass)
   * - DR-11
     - A core reset during a register-port read drops the acknowledge after a short pulse or completes with cleared data.
     - med.
     - No new acknowledge during either reset. A request not yet performed is served after the reset, and the read-data holder has no reset (refined by R-7).
     - bench ``test=reset``: a core reset during a read and during a write, and an access in the first cycle after it

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 30

   * - Id
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - S-1
     - A consumer inserted after a load's speculative wake-up finds its source in ``cl_rdy`` with no shadow and escapes the load's cancel.
     - high
     - ``cl_rdy`` holds only values that can no longer be cancelled. Speculative wake-ups live in a three-cycle history that insertion lookups match.
     - bench ``test=cancel``: a local consumer sent after the speculative wake-up
   * - S-2
     - Sixty remote wake-ups to one cluster overflow a short queue, and after a flush a queued old wake-up sets a reallocated register again.
     - high
     - Pending remote wake-ups are a 256-bit vector served two a cycle. The flush hold covers the ring and delay lines, and ``da_`` clears pending bits.
     - bench ``test=flush``: many remote wake-ups to C0, then reuse of a register with a pending copy
   * - S-3
     - A flush of the whole 256-entry window sends the tag before the oldest, and a distance of 256 was not younger.
     - high
     - Younger means a distance of 1 to 256.
     - bench ``test=flush``: the whole window of 256 tags
   * - S-4
     - A result tag of a flushed long-latency micro-op arrives after its register was reallocated and wakes the new consumer.
     - high
     - The execution side sends no ``res_`` for a flushed micro-op later than five cycles after ``fl_valid``, and the hold covers that window.
     - bench ``test=flush``: a result inside the allowed window, then reuse of its register
   * - S-5
     - Neither side completes a missed load, or both do.
     - high
     - The neighbor keeps a missed load and announces it on ``res_``. A load's own cancel never reissues it.
     - bench ``test=cancel``: load miss with a local consumer
   * - S-6
     - A flush of a full buffer frees more slots than ``rn_credit`` can report in a cycle, and initial credits are undefined.
     - high
     - Rename starts with zero credits. Dispatch owes the buffer depth after reset and returns at most 7 a cycle.
     - bench ``test=credits``: flush of the full buffer; every run: 7, 7 and 2 credits after reset

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 30

   * - Id
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R-1
     - A consumer steered a cycle after its producer, from the same group, is marked pending, ignores ``cl_rdy`` and misses the producer's only wake-up.
     - high
     - ``pend`` only for a producer that leaves dispatch in the same cycle.
     - dispatch pipeline model (M-2); bench ``test=basic``: a consumer waits in S while its producer leaves, and must wake
   * - R-2
     - A load reading a cancelled load keeps its delay-line entry and wakes consumers on data the execution side discards.
     - high
     - Delay-line entries carry the OR of their sources' vectors and are checked every cycle.
     - bench ``test=cancel``: second-level dependents, a three-cycle dependent of a missed load
   * - R-3
     - During the flush hold a new group in S keeps a presence vector that a flushed-copy report has since cleared, goes to C2 with no copy and never wakes.
     - high
     - S applies every table write to its lookups in every cycle it waits, the flushed-copy clears included.
     - dispatch pipeline model; bench ``test=flush``
   * - R-4
     - Four serial steering decisions do not fit 1.111 ns at SS.
     - high
     - Open. Each micro-op is steered for every choice of the older ones and selected late, which took the placed slack from about -2.1 ns to -0.9 ns, not enough.
     - placed timing of ``tiq_dispatch``, in the runs record
   * - R-5
     - The interface both requires and forbids a ``res_`` for a flushed missed load.
     - med.
     - A flushed missed load is governed by the flush rule.
     - copy protocol model (a ``res_`` up to f+5 passes, at f+6 it fails)
   * - R-6
     - A flush returns credits twice for micro-ops in L and S.
     - med.
     - Only buffer slots return credits at a flush.
     - bench ``test=credits``: flush of the full buffer
   * - R-7
     - A core reset after the acknowledge re-serves the request, and the second acknowledge is taken for the next request.
     - med.
     - The core-side acknowledge follows the handshake, not the core reset, and a performed access is never repeated.
     - bench ``test=reset``: core reset during a read after the access
   * - R-8
     - Eight of every twelve shadow bits can never be set, since no cluster holds a value that rests on another cluster's load.
     - med.
     - Three-bit vectors for the own cluster, and each cluster takes its own cancel.
     - bench ``test=cancel``
   * - R-9
     - Three copies of even registers to one cluster wake their consumers at t+8, t+9 and t+10, not at the stated 8.
     - low
     - The figure is stated as the earliest and the service rule is given.
     - bench ``test=ring``, checked as a bound
   * - R-10
     - The top's own ``core_clk`` flops are on no scan chain.
     - low
     - Top chains 0 to 7 run through a segment of the top's flops.
     - scan shift simulation (first full pass)
   * - R-11
     - The hold is stated as empty ``dq_`` in cycles f to f+5, which is one cycle off.
     - low
     - Stated as S steering nothing in f to f+5.
     - bench ``test=flush``: issue at least 12 cycles after a flush, checked as a bound

Review of the parallel steering rule
------------------------------------

The steering rule was changed so that the micro-ops of a group choose in parallel and an
age-ordered grant resolves their collisions, because the serial rule missed the clock by 0.53 ns
at placement. The changed plan and rule were reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 30

   * - Id
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - P-1
     - The parallel rule still holds serial steps in the S cycle (second option, follow, grant, ranking after the grant); estimated at 36 to 48 gate levels against about 28.
     - high
     - The ranking is formed from the counts at the start of the cycle, a cycle stale, and the follow rule is stated by leaders. Lookup corrections are matched a cycle early in the RTL. The grant stays unregistered.
     - dispatch synthesis and placement at SS (runs/)
   * - P-2
     - A disabled cluster that alone holds a register leaves its consumers without an option.
     - high
     - Enable bits apply to the micro-op's own slot only; a copy may be inserted in a disabled home, as the register interface already states.
     - bench ``test=steer``: registers held only in a disabled C1, with one reader and with four
   * - P-3
     - A flushed-copy report written after the hold leaves a presence bit for a copy that never arrives.
     - high
     - No change. The hold ends two cycles after the last report, so every report is written before S steers again.
     - copy protocol model; bench ``test=flush``
   * - P-4
     - A micro-op younger than a flush is granted in the flush cycle.
     - medium
     - No change. S steers nothing from the flush cycle f to f+5.
     - bench ``test=flush``: flushes at offsets 0 to 4 after an insertion
   * - P-5
     - A group whose younger end is flushed never leaves S.
     - medium
     - S moves on once none of it is waiting, and a flushed micro-op is not waiting.
     - bench ``test=flush``: the two youngest of a waiting group flushed in S
   * - P-6
     - Two copies from one home share a slot, so a load whose two sources live only in a home with a full sub-queue 0 waits.
     - medium
     - Kept, and changed by P-20: when both sources need copies from one home, the copy of ``src1`` takes the home's other sub-queue, and the grant refuses a second copy of a register to one target. The wait is bounded by the home's drain and is stated in the specification.
     - dispatch pipeline model (progress, with P-20): the oldest waiting micro-op has an option in every cluster that has room for it and for its copies in their home
   * - P-7
     - A presence vector that misses its home makes a copy from the home to itself.
     - medium
     - No change. Every write keeps the home bit: a destination sets it, a copy's target is never its home, and no report arrives after the hold.
     - dispatch pipeline model (data)
   * - P-8
     - Disabled clusters stay in the ranking, so with two clusters enabled dispatch runs at two a cycle.
     - medium
     - The ranking puts the enabled clusters first, and micro-op p starts at rank (k mod E).
     - bench ``test=workload``: C0 and C2 enabled, four a cycle
   * - P-9
     - In affinity mode a register that every micro-op reads, held in one cluster, keeps dispatch at two a cycle.
     - medium
     - No change; stated as the behaviour of affinity mode. Balance mode spreads such micro-ops.
     - not measured
   * - P-10
     - A follower of a micro-op granted its second option waits although the slot beside it is free.
     - low
     - No change, to keep the grant short.
     - bench ``test=basic`` and ``test=steer``: followers checked against the rule
   * - P-11
     - Slot positions are not renumbered after older micro-ops leave.
     - low
     - The rotation counts only the older waiting micro-ops (P-8).
     - bench ``test=basic``
   * - P-12
     - S refills only when empty, so groups with a chain of three dispatch two a cycle.
     - low
     - No change; not measured.
     - not measured
   * - P-13
     - Copies come only from the home, even when the home is full and another cluster holds the value.
     - low
     - No change. The wait is bounded by the home's drain.
     - none
   * - P-14
     - The opening grant sentence contradicted the grant paragraph.
     - low
     - Reworded.
     - none needed
   * - P-15
     - Which micro-ops move from the buffer into S at the edge was not exact.
     - low
     - Exactly those that were in L move.
     - bench ``test=credits``
   * - P-16
     - The follow rule did not require ``dst_v`` and was undefined for a producer without an option.
     - low
     - Restated by leaders, with ``dst_v`` and the case of a leader without a first option.
     - bench ``test=basic``: dependent groups
   * - P-17
     - Reset values of the ranking register were not given.
     - low
     - C0 to C3 with sub-queue 0 preferred; the copy table's reset value was already given.
     - bench ``test=reset``: the first group after a core reset goes to C0 to C3
   * - P-18
     - The progress sentence, the plan's affinity wording and the pending state of a copy's source were loose.
     - low
     - Reworded; a copy's source is never pending.
     - dispatch pipeline model
   * - P-19
     - The area of the parallel steering was not estimated.
     - low
     - Measured at the first synthesis of the new steering.
     - dispatch synthesis (runs/)
   * - P-20
     - A micro-op whose two sources live only in a disabled home never has an option, because both copies take the home's sub-queue 1 and collide.
     - high
     - The copy of ``src1`` takes the home's other sub-queue when both sources need copies from one home, and the grant refuses a second copy of a register to one target.
     - bench ``test=steer``: both sources in a disabled home, the same with the home enabled in balance mode, and with the home's sub-queue 0 full (RTL since commit 1a7944c). With two sub-queues the grant's second-copy rule is implied by the slot rule, so no case at the pins tells it apart. The dispatch pipeline model checks that the oldest waiting micro-op has an option in every cluster with room for it and its copies, which fails with the rule taken out, and asserts that the second-copy refusal never decides alone.

Review of the output stage
--------------------------

Dispatch's routed sign-off missed setup at SS by 27.4 ps on steering's grant into the output
slots, and restructuring at the same cycle timing did not shorten it (P-1). The plan therefore
gained the O stage between the grant and the ``dq_`` flops, and the changed plan was reviewed
again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 30

   * - Id
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - O-1
     - With copies written when O sends them, a group of 3 micro-ops and 5 copies in O and a group of 4 destinations in S make 9 table writes at one edge, and S corrects each lookup against 14 sources ahead of the grant, the path that missed.
     - medium
     - Copies are written at the end of their S cycle as before, and a copy that a flush removes from O has its bit cleared at the end of the flush cycle through the idle copy write ports.
     - bench ``test=flush``: a reader and its copy removed from O by a flush the cycle after the grant, then a later reader in the same target makes exactly one new copy; copy protocol model (a copy in O holds its presence bit, and the flush clears it)
   * - O-2
     - The flush hold of six cycles is one more than the hazards need once O adds a cycle, so every flush costs a cycle.
     - low
     - None. The hold stays at six cycles, so that the flush timing checked by the protocol models stays as it was, and the specification says so.
     - bench ``test=flush``: issue at least 13 cycles after a flush, checked as a bound
   * - O-3
     - With a micro-op granted and held in O, ``CNT_STALL`` and ``CNT_DISPATCH`` defined on "undispatched" and ``dq_`` leave it open whether that cycle and a micro-op flushed in O count.
     - low
     - Counters defined at the partition edge: a micro-op or copy counts in the cycle it is loaded into the output flops, and a stall is a cycle outside the hold in which the oldest micro-op waiting in S is not granted.
     - bench ``test=regs``: ``CNT_DISPATCH``, ``CNT_COPY`` and ``CNT_STALL`` read exactly after a group is flushed once in O and once on ``dq_``

Protocol model counterexamples
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 6 30 30

   * - Id
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - M-1
     - A group that waits two cycles in S loses the table writes of the group ahead and inserts a second copy of r0 to C1 while the first is live.
     - high
     - S writes its corrected lookups back every cycle it waits.
     - dispatch pipeline model; bench ``test=ring``: the last micro-op of a group waits three cycles in S and makes no copy
   * - M-2
     - A consumer split from its producer's group is marked pending and never wakes.
     - high
     - The same fix as R-1.
     - dispatch pipeline model; bench ``test=basic``: the split consumer of R-1
   * - M-3
     - A copy picked in the flush cycle is freed and reported, yet its lane still lands, so the table under-claims.
     - high
     - A copy picked in cycle f counts as issued.
     - copy protocol model; bench ``test=flush``: a copy picked one cycle before, in and after the flush cycle
