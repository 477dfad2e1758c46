tikopia-iq specification
========================

tikopia-iq is the clustered integer scheduler of one server core. Rename delivers up to four
micro-ops a cycle on a credit link. Dispatch steers each one to one of four clusters, and each
cluster holds two sub-queues, one per issue port, so up to eight micro-ops issue a cycle.
When a micro-op reads a register whose value sits in another cluster, dispatch inserts a copy
micro-op in the producer's cluster, and the copy's tag travels to the consumer's cluster on a
one-way ring. The block is built in ASAP7 for ``core_clk`` at 900 MHz (1.111 ns) at the SS corner.

This page fixes the cycle-by-cycle behaviour of every unit. The ports and registers are tabulated
in the interface description, and the floorplan and clocking in the floorplan description. The
wake-up and select organization follows the task scheduler of "An Architecture for Exploiting
Coarse-Grain Parallelism on FPGAs" (section III.A), closed here in one cycle instead of
multi-cycle macro stages.

.. contents::
   :local:

Levels
------

================  =========  ============  =====================================================
Level             Instances  Cells, plan   Contents
================  =========  ============  =====================================================
``tiq_top``       1          8,000 own     ring stations, flush and cancel distribution,
                                           register port, reset synchronizers, port buffers
``tiq_dispatch``  1          22,000        input buffer, copy table, steering, accounting
``tiq_cluster``   4          23,000 each   two sub-queues, two payload SRAMs, delay lines,
                                           ring and cancel logic
================  =========  ============  =====================================================

The cluster's number arrives on ``cl_id[1:0]``, tied at the top, so one netlist serves all four
places. Cycle numbers below count rising edges of ``core_clk``. "At the end of cycle t" means the
rising edge that closes cycle t.

Micro-op format
---------------

A micro-op from rename has 90 bits. Bits 89 to 78 are reserved. Rename drives them to zero and
the scheduler ignores them.

=========  ======  ==============================================================================
Bits       Name    Meaning
=========  ======  ==============================================================================
45:0       pay     payload held in the SRAM and driven on the issue port; bits 8:0 are the
                   reorder-buffer tag (``rob``), bits 45:9 are opcode and immediate, opaque here
53:46      dst     destination physical register
54         dst_v   the micro-op writes ``dst``
62:55      src0    first source register
63         src0_v  the micro-op reads ``src0``
71:64      src1    second source register
72         src1_v  the micro-op reads ``src1``
74:73      port    issue-port class: 1 port 0 only, 2 port 1 only, 0 or 3 either port
75         load    the micro-op is a load
77:76      lat     result latency class: 0 one cycle, 1 three cycles, 2 or 3 variable
=========  ======  ==============================================================================

A load always issues on port 0 and ignores ``port`` and ``lat``. A micro-op with ``lat`` = 1 always
issues on port 1. The effective port rule is therefore: load, port 0; ``lat`` = 1, port 1;
otherwise as ``port`` says. A variable-latency result is announced by the execution side on the
``res_`` port of the cluster that issued the micro-op.

There are 256 physical registers and at most 256 micro-ops in flight. A tag T is *younger than* a
flush point F when (T - F) mod 512 lies from 1 to 256. The window can hold all 256 tags, and an
older in-flight tag then gives a distance from 257 to 511, so the rule is unambiguous. To flush
every micro-op in flight, the core sends the tag that precedes the oldest one. The flush point is
always the tag of a micro-op in flight or that one, so a flush never names a retired micro-op,
and the core retires nothing younger than a flush point that it has chosen but not yet sent.

Register state at reset
~~~~~~~~~~~~~~~~~~~~~~~

After reset, the value of register r is present only in cluster r mod 4, its home. Dispatch's
table says the same, and each cluster's ready vector holds exactly the registers whose number mod 4
is its own number.

Rename link and input buffer
----------------------------

Rename drives ``rn_valid[3:0]`` and ``rn_uop[359:0]``. Micro-op i occupies ``rn_uop[90i+89:90i]``.
The valid bits are packed from bit 0 (0000, 0001, 0011, 0111 or 1111), and slot 0 is the oldest.
Rename sends micro-ops in program order. It sends one micro-op for each credit it holds.

Dispatch returns credits on ``rn_credit[2:0]``, a count of 0 to 7 that leaves from a flop. The
input buffer (``dp_inbuf``) is a 16-entry FIFO written directly from the pins at the end of the
cycle in which ``rn_valid`` is high. Dispatch keeps a count of credits owed to rename. Every slot
that leaves the buffer, into the S stage or by a flush, adds one to the count. Every cycle the count
gives ``min(count, 7)`` to the ``rn_credit`` flop and keeps the rest.

Reset sets the owed count to 16 and the credit flop to 0, so rename must start with zero credits
whenever the core domain is reset and gets 7, 7 and 2 in the first three cycles after reset ends.
During reset dispatch ignores ``rn_valid``. A micro-op sent without room in the buffer is dropped
and sets the sticky status bit ``OVERFLOW``. Room is counted at the start of the cycle, so a slot
that leaves at the same edge is not room, and the oldest micro-ops of the group that fit are kept.

The credit loop is three cycles. A slot written at the end of cycle n can move into the S stage
at the end of cycle n+1, its credit is on ``rn_credit`` in cycle n+2, and rename can reuse it
in cycle n+3. Four micro-ops a cycle therefore need 12 credits in flight, and the 16 entries
leave one cycle of margin.

Dispatch pipeline
-----------------

Dispatch has three stages, and the first is the head of the buffer itself.

* Lookup (L): the up to four oldest micro-ops in the buffer. In every cycle the copy table is read
  for their eight sources, and the results are captured into S at the end of the cycle if the
  group moves on.
* Steer (S): the group being dispatched, with the presence and home of each source. In cycle x
  the S stage first corrects the captured lookups with every table write made at the end of
  cycle x-1 (one-cycle bypass). It then steers, loads the granted micro-ops and copies into O at
  the end of cycle x, subtracts their insertions from the free-entry counts, and writes the table
  at the end of cycle x.
* Output (O): the micro-ops and copies granted in cycle x, each with its slot, its ``pend``
  flags and its destination. In cycle x+1 the O stage removes whatever a flush of that cycle
  removes, forms the eight insertion slots and the ``da_`` bus from the rest, and loads the
  ``dq_`` and ``da_`` output flops at the end of cycle x+1.

The O stage holds one group at a time and never waits, so it takes a new group in every cycle
in which S grants anything. It exists because the grant decides every slot's owner, and the
grant and the slot multiplexers together do not fit in one cycle at SS.

In every cycle in which the group stays in S, the S stage writes its corrected lookups back into its
register, so that a group waiting two or more cycles never loses a table write. The group in S moves
on at the end of the first cycle, other than a flush cycle, in which none of it is waiting. A
micro-op removed by a flush is not waiting. Exactly the micro-ops that were in L during that cycle
then move into S at the same edge, and their buffer slots are freed. A micro-op written into the
buffer at that edge stays in the buffer. Dispatch therefore holds at most 24 micro-ops: 16 in the
buffer, 4 in S and 4 in O. The output flops are cycle 0 of "leaving dispatch". A micro-op written
into the buffer at the end of cycle n is in L at n+1, in S at n+2, in O at n+3, and on ``dq_`` in
cycle n+4 at the earliest.

Copy table
~~~~~~~~~~

The copy table (``dp_ctab``) holds, for each of the 256 registers, a 4-bit presence vector of the
clusters that hold or will receive its value, and a 2-bit home cluster. Writes at the end of a
cycle:

* each micro-op granted in S with ``dst_v``: presence becomes the bit of its cluster alone, home
  becomes its cluster;
* each copy of register r to cluster c granted in S: presence of r gains bit c;
* each copy of register r to cluster c that a flush removes from O: presence of r loses bit c;
* each flushed-copy report from a cluster (see Flush): presence of the reported register loses the
  reported target bit.

A copy held in O is live, so its presence bit is set from its S cycle on. The clears of copies
removed from O use the copy write ports, which are idle at the end of a flush cycle because S
grants nothing then.

Later writes in the list take effect over earlier ones to the same register only where they
touch the same bits.

Steering
~~~~~~~~

Every micro-op in S makes its choice at the same time, against the state at the start of the
cycle: the corrected lookups, the free-entry counts and the cluster ranking. A grant then takes
the micro-ops in age order, as given below. A micro-op that is not granted waits in S with every
younger one of the group, and they choose again in the next cycle. Micro-op p sits in slot p of S, from 0 for the oldest, and keeps its slot until the whole
group has left.

An *option* of a micro-op is a cluster c, a sub-queue s of c, and the copies that the micro-op
needs there. It exists when all of the following hold:

1. c is enabled in ``CTRL``, s is allowed by the effective port rule (sub-queue 0 serves port 0),
   and s has at least one free entry. The enable bits apply to the micro-op's own slot only, so a
   copy may be inserted in a disabled home.
2. Each valid source with presence vector P and home H that is not present in c needs a copy from
   H. Both sources of one micro-op that name the same register need one copy. A copy of register
   r goes to sub-queue 1 of H when that has a free entry, else to sub-queue 0 when that has one.
   Where both sources need copies from one home, the copy of ``src1`` goes to the other
   sub-queue of the home instead, when that has a free entry.
3. The option's insertion slots, its own one and one for each copy, are all different. Each
   sub-queue takes one insertion a cycle, so a free entry at the start of the cycle is enough.

Options are ranked as follows. In affinity mode (``CTRL.MODE`` = 0) fewer copies rank first; in
balance mode (``MODE`` = 1) the number of copies is ignored. Then the cluster order decides. The
ranking register orders the E enabled clusters by free entries, the most first and the
lower-numbered first on a tie, and the disabled clusters after them, in the same order. With k
waiting micro-ops of the group older than p, micro-op p takes the enabled clusters from rank (k mod
E) on, that is ranks k, k+1 and so on modulo E. Then, where both sub-queues of the cluster are
allowed, the one with more free entries ranks first, sub-queue 0 on a tie. The micro-op's *first
option* is its best option. Its *second option* is its best option that uses none of the first
option's slots. Either may be missing.

A micro-op *follows* q when one of its valid sources names the destination of q, q has ``dst_v``
= 1, and q is an older micro-op still waiting in S at the start of the cycle. The *leaders* of a
micro-op are the micro-ops that it follows, directly or through other followers, that follow no
one. A follower needs no copy for a source written by a micro-op that it follows, and its options
are restricted to the cluster of its leaders' first options. It has no option when a leader has
no first option, or when its leaders' first options lie in different clusters.

The grant works from the oldest waiting micro-op. Micro-op p is granted its first option when
every older waiting micro-op was granted, every micro-op that it follows was granted its first
option, the first option's slots are all different from the slots of the options granted in this
cycle to the older micro-ops, and none of its copies takes a register to a cluster to which an
option granted in this cycle already takes it. Failing that, it is granted its second option
under the same conditions. Failing both, micro-op p and every younger micro-op of the group wait.

The ranking register holds the order of the clusters by the sum of their two sub-queues' free
entries, and each cluster's preferred sub-queue. Both are formed from the free-entry counts and
the enable bits at the start of the cycle and loaded at the end of it, so the order used in cycle
x reflects the counts at the start of cycle x-1. The order only ranks options, whose existence
always follows the exact counts. At reset the register holds C0, C1, C2, C3 with sub-queue 0
preferred in each cluster.

A copy of a register uses the same slot throughout a cycle, except as the second of two copies
from one home, and the grant never takes a register to one target twice, so one copy per register
and target is inserted within a group. A copy inserted in the group does not change the choices
of younger micro-ops of the group: a younger micro-op that would need the same copy collides and
waits, and in the next cycle it finds the copy's target in the presence
vector through the one-cycle bypass. No copy is made of a value written in the same group, so a
copy's source is never sent pending.

A copy is an insertion with ``copy`` = 1, ``copy_tgt`` = the consumer's cluster, ``src0`` = the
register, ``src1_v`` = 0, ``dst`` = the register, ``dst_v`` = 0, ``load`` = 0, ``lat`` = 0, and the
payload of zeros except for bits 8:0, which carry the reorder-buffer tag of the micro-op that
caused it. One copy per register and target is inserted within a group.

A source is sent with ``pend`` = 1 when a micro-op that leaves dispatch in the same cycle writes
it. A producer that left a cycle or more earlier has had its ``da_`` clear applied by the
consumer's first insertion cycle, so the consumer reads the ready vector as usual. A pending
source ignores the cluster's ready vector, the recent-broadcast history and the wake-ups of its
first insertion cycle, and waits for a wake-up from its second insertion cycle on.

With these rules independent micro-ops go to four different clusters, four a cycle, and to the
enabled clusters in turn when fewer are enabled. A group of four micro-ops whose sources all live
only in C0 dispatches two a cycle into C0 (the first option of micro-op 1 collides with micro-op
0, and its second option takes the other sub-queue), and four loads off one base register held
only in C1 dispatch two in the first cycle (one in C1, one in another cluster with a copy from C1)
and the rest in the next. In affinity mode a register that every micro-op reads and that lives in
one cluster only keeps those micro-ops in that cluster, two a cycle, until it fills; balance mode
spreads them.

Outside the flush hold, the oldest waiting micro-op is granted whenever it has an option, so
dispatch always makes progress. A micro-op alone has an option once an enabled cluster has room
for it and each of its copies has room in its home, the two copies from one home in its two
sub-queues. A disabled home still issues and drains, so this holds for a disabled home too.

Sub-queue accounting
~~~~~~~~~~~~~~~~~~~~

Dispatch (``dp_alloc``) keeps a free-entry count for each of the eight sub-queues, ``SQ_ENTRIES`` at
reset. An insertion subtracts one at the end of its S cycle, and a slot that a flush removes from O
adds one back at the end of that cycle. Each cluster returns freed entries on ``qc_free0`` and
``qc_free1`` (0 to ``SQ_ENTRIES`` each): an entry freed at the end of cycle t is counted on
``qc_free`` in cycle t+2, and dispatch adds the counts at the end of the cycle they arrive. An entry
counts as used from its S cycle until the cluster frees it or a flush removes its slot from O.

Output stage and allocation bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dp_out`` holds the O stage and drives two insertion slots to every cluster, slot 0 for sub-queue 0 and slot 1 for
sub-queue 1. In the same cycle it drives ``da_valid[3:0]`` and ``da_tag[31:0]``, the destination
registers of the micro-ops that leave in that cycle, to all four clusters. Each cluster clears
these registers from its ready vector and from its pending remote wake-ups at the end of cycle 1.

Cluster
-------

Insertion
~~~~~~~~~

The insertion stage (``cl_ins``) takes a slot in three cycles.

* Cycle 0: the slot is on ``dq_``. It is captured at the end of the cycle unless a flush in the
  same cycle removes it.
* Cycle 1: each source that is not pending reads the ready vector ``cl_rdy`` and the
  recent-broadcast history, and every source compares its tag with the wake-ups of the cycle.
* Cycle 2: every source compares its tag with the wake-ups of the cycle. At the end of cycle 2
  the entry is written, with its payload in the SRAM.
* Cycle 3: the entry can be picked.

Every insertion stage applies the shadow shift and the cancel check below to its sources, as an
entry does.

Sub-queue entries
~~~~~~~~~~~~~~~~~

Each sub-queue (``cl_sq``) has ``SQ_ENTRIES`` entries in flops. ``SQ_ENTRIES`` may be set from 24 to
32 in the shared package. It is set to 24, the value that brings the cluster nearest its planned
size (see the runs record of the first synthesis); the SRAM keeps its 32 words, of which the
first ``SQ_ENTRIES`` are used. An entry holds valid, issued, the
reorder-buffer tag, ``dst``, ``dst_v``, ``load``, ``lat``, ``copy``, ``copy_tgt``, and for each source its
tag, a used bit, a ready bit and a 3-bit shadow vector. The payload is held in the sub-queue's
32x46 SRAM at the entry's index.

An entry is ready when it is valid, not issued, and every used source is ready. The picker grants
the oldest ready entry, by an age matrix that records insertion order.

Wake-up and select
~~~~~~~~~~~~~~~~~~

Each source compares its tag with six wake-ups a cycle: the two grant broadcasts, the two
``res_`` tags of this cluster and the two delayed wake-ups. A match sets the ready bit and merges
the wake-up's shadow vector into the source's.

* Grant broadcast (per sub-queue): in the cycle an entry with ``dst_v``, ``lat`` = 0, ``load`` = 0
  and ``copy`` = 0 is granted, its ``dst`` is broadcast with the OR of its sources' shadow vectors.
  A consumer can then be picked in the next cycle.
* Delayed wake-up 0 carries a load's destination in cycle t+3 for a load picked in cycle t, with
  the OR of the load's source vectors and the load's own shadow bit. When no load wake-up is due it carries a pending remote wake-up of an
  even register.
* Delayed wake-up 1 carries the destination of a three-cycle micro-op in cycle t+2 for a pick in
  cycle t, with the OR of its source vectors. When none is due it carries a pending remote wake-up of an odd register.
* A load or three-cycle wake-up that a cancel drops in the cycle before it is due leaves its lane
  empty in its due cycle. One dropped earlier leaves the lane to a pending remote wake-up.
* ``res_`` tags are not speculative and carry an empty shadow vector. The execution side
  returns a ``res_`` tag no earlier than two cycles after the micro-op appears on its issue port,
  by which time every shadow it was picked under has closed.

The grant, the destination-tag read and the broadcast to both sub-queues close in one cycle.

A picked micro-op leaves its entry at the end of the pick cycle when its sources' shadow vectors are
empty. Otherwise the entry is marked issued and leaves at the edge that empties its vectors, so that
a cancel can make it ready again until then. A variable-latency micro-op broadcasts nothing; its
consumers wait for its tag on ``res_``.

Issue
~~~~~

For a pick in cycle t the SRAM read address is taken at the end of cycle t, and the issue port
drives in cycle t+1 the SRAM read data as ``iss_payload`` and, from flops, ``valid``, ``dst``,
``src0``, ``src1`` (zero when unused), ``copy`` and ``copy_tgt``. A load also drives ``ld_grant`` and
``ld_grant_tag`` (its ``dst``) from a flop in cycle t+1. A load issues on port 0 only, so a cluster
grants at most one load a cycle.

In a cycle with ``valid`` low, the port's other outputs carry no meaning: the payload is whatever
the SRAM last read, and the execution side must ignore them. The same holds for ``ld_grant_tag``
with ``ld_grant`` low, and for every ``da_`` and ``dq_`` field inside the scheduler whose valid bit
is low.

Loads, shadows and cancels
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a load picked in cycle t, consumers can be picked from cycle t+4 (load-hit latency 4), and the
execution side may cancel the load on ``ld_cancel`` in cycle t+6 only, five cycles after
``ld_grant``. The top passes cluster K's cancel on as ``lc_cancel`` of cluster K and of station K only
when ``ld_cK_cancel_tag`` equals
the tag granted on that cluster five cycles earlier; any other cancel is ignored and sets the
sticky status bit ``BADCANCEL``.

A shadow vector has three bits, j = 0, 1, 2. Bit j means "this value rests on a load of this
cluster that can still be cancelled j cycles from now". Every stored vector shifts by one position
at the end of every cycle, and bit 0 drops off. A load's wake-up in cycle t+3 carries its bit at
j = 2 as stored after that edge, so that bit reaches j = 0 in cycle t+6.

A vector needs no cluster field, because no cluster ever holds a value that rests on another
cluster's load. Values leave a cluster only by copies, and a copy's wake-up becomes pending at its
target at t+6 for a pick at t, after every shadow it was picked under has closed (at most at
t+2). ``res_`` tags are not speculative. Each cluster therefore takes only its own qualified
cancel, ``lc_cancel``, and station K takes cluster K's.

A delay-line entry carries the OR of its micro-op's source vectors, shifted and checked every
cycle like an entry's, so a load or three-cycle wake-up of a micro-op that a cancel made void is
dropped with it.

In every cycle, in every source of every entry and insertion stage, and in every ring lane,
delay-line entry and history entry, the vector merged in that cycle is checked: when bit 0 is set
and ``lc_cancel`` is high, the holder is cancelled. A cancelled source loses
its ready bit and its vector and waits for a new wake-up; its entry, if marked issued, becomes
unissued. A cancelled lane or delay-line entry is dropped. A cancelled broadcast wakes nothing.

The neighbor keeps a missed load and announces its data with the load's ``dst`` on ``res_`` of the
load's cluster, no earlier than the cycle after the cancel, unless a flush has removed the load, in which case the flush rule for ``res_``
applies. The load's own cancel never makes the load itself ready again. A micro-op that was
issued in the shadow of a cancelled load is issued again later, and the execution side must
discard its first issue and never return a ``res_`` tag for that issue.

Ready vector and history
~~~~~~~~~~~~~~~~~~~~~~~~

``cl_rdy`` holds one bit per register: the value is in this cluster and can no longer be
cancelled. A wake-up whose vector is empty after the cancel check sets its register's bit at the
end of the cycle. A speculative wake-up, one whose vector still holds bit 1 or 2, enters
the recent-broadcast history instead, with its vector. The history holds every speculative
wake-up of the last three cycles (at most four a cycle: two grants and two delayed wake-ups). Its
entries shift and are checked like any vector, a cancelled entry is dropped, and an entry whose
vector empties sets its register's bit in ``cl_rdy``.

A source that is not pending reads ``cl_rdy`` and the history in its first insertion cycle. A
history match makes it ready and merges the entry's vector. A consumer inserted after a
speculative wake-up is therefore cancelled with its producer.

``da_`` clears registers in ``cl_rdy`` and in the pending remote wake-ups at the end of cycle 1.
A clear and a set of one register in the same cycle leave it clear.

Copies and the ring
~~~~~~~~~~~~~~~~~~~

A copy waits in the producer's home cluster for its register like any micro-op, and issues on
either port with ``copy`` = 1. The execution side reads the register in this cluster and writes it
into the target cluster's register file, where consumers may use it from cycle t+8 for a copy
picked in cycle t. An issued copy always completes, even when a flush later removes the micro-op
that caused it.

The ring logic (``cl_ring``) loads the copy's register, target and shadow vector into the
cluster's ``rg_out`` lane of its port at the end of the pick cycle, unless a cancel hits the copy
in that cycle. The top's ring (``top_ring``) has one station under each cluster, with one flop
stage per hop, on the one-way ring C0, C1, C2, C3, C0. A copy picked in cycle t of cluster K is in
``rg_out`` at t+1, in station K at t+2, in station K+1 at t+3, and in the ``rg_in`` flops of
cluster K+d at t+3+d for d = 1, 2, 3 (at t+6 for the cluster three hops away). A lane leaves the
ring at the station before its origin, so each hop carries six lanes. A lane is owned by one
issue port, so lanes never contend.

Station K checks the lanes of its own cluster against the cancels when it takes them from
``rg_out`` (bits 0 and 1 there) and when it passes them on (bit 0). A copy can be
picked at most two cycles before the cancel that concerns it, so a lane beyond its first station
carries an empty vector, and the later stations and ``rg_in`` carry none.

Each cluster takes from ``rg_in`` only lanes whose target is itself. A lane from distance d waits
3-d cycles, so every copy's wake-up becomes pending at its target at the end of cycle t+6, and is
broadcast from cycle t+7 on as a delayed wake-up. The pending wake-ups are a 256-bit vector, so they
never overflow and two copies of one register merge. Even registers are served on delayed wake-up 0
and odd ones on delayed wake-up 1, each in rotating order of register number, starting after the
register served last, when the cluster's own delayed wake-ups leave the lane free. A late wake-up
only delays its consumers, so eight cycles from a copy's pick to its consumer's pick is the
earliest, not a fixed figure: three copies of even registers picked together for one cluster wake
their consumers at t+8, t+9 and t+10, and a load wake-up in the same cycle comes first.

Flush
-----

``fl_valid`` and ``fl_rob`` are registered once in the top and reach dispatch and all four clusters
in the next cycle, called the flush cycle f. In cycle f:

* dispatch removes every micro-op younger than ``fl_rob`` from the buffer, S and O, and every copy
  in O whose micro-op is younger. Only the buffer slots freed this way return credits, since a
  micro-op in S or O returned its credit when it left the buffer. A copy removed from O has its
  presence bit cleared at the end of cycle f, and every slot removed from O adds one back to its
  free-entry count.
  Because a copy in O was caused by a micro-op older than every micro-op in S and in the buffer,
  a flush that removes such a copy also removes everything in S and the buffer;
* each cluster frees every entry younger than ``fl_rob``, drops such slots from its insertion
  stages and from ``dq_`` in that cycle, and returns all of them on ``qc_free``. A copy that is
  marked issued is the exception: it is marked flushed and stays until its shadow closes, since
  its lane may still be cancelled. It then leaves as a landed copy, or, if a cancel hits it first,
  as a flushed copy;
* an entry picked in cycle f may still issue in cycle f+1; the execution side discards issued
  micro-ops younger than the flush.

Copies that a flush removes without their having issued report their register and target, one a
cycle per cluster, on ``qc_fc_valid``, ``qc_fc_tag`` and ``qc_fc_tgt``, from cycle f+2 on. A copy
flushed in an entry or in insertion cycle 2 can be reported from cycle f+2, one in insertion cycle 1
from f+3 and one on ``dq_`` from f+4. A copy marked flushed that a cancel hits in cycle c can be
reported from c+2. A cluster reports one copy in every cycle in which it has one. ``qc_fc_busy`` is
high from cycle f+1 while more remain or a copy marked flushed is still waiting on its shadow, and
is already low in the cycle of the last report, so dispatch counts a report as busy too. Outside a
flush ``qc_fc_busy`` is low. A copy picked in cycle f counts as issued: unless a cancel hits it, it
lands and is not reported. Dispatch clears the presence bit of each copy reported. The S stage
steers nothing in cycles f to f+5, nor up to the cycle after the last report, so that for a last
report in cycle a it steers again from a+2. The group that O holds in cycle f leaves on ``dq_`` in
cycle f+1 without what the flush removed, and ``dq_`` and ``da_`` are empty from cycle f+2 until one
cycle after the hold ends. The hold was set before the O stage was added, and it is kept at six
cycles, although five would now be enough, so that the flush timing that the protocol models checked
stays as it was. S takes no new group in cycle f. When S is empty later in the hold, the group at
the buffer head moves into S as usual. The S stage corrects its lookups with every table write in
every cycle it waits, the flushed-copy clears included, so it steers with current presence vectors
when the hold ends.

The hold makes a register freed by the flush safe to reallocate. A copy of it picked up to cycle
f becomes pending at its target by the end of cycle f+6, a load or three-cycle wake-up by f+3, and
a history entry closes by f+6, while the first new ``da_`` clear lands at the end of cycle f+9.
The execution side must not present a ``res_`` tag for a micro-op removed by a flush later than
five cycles after ``fl_valid`` on the pins (cycle f+4). The copy table keeps the presence of copies
that were already issued, because an issued copy always completes, and drops those of flushed
copies that never issued, so the table never claims a value that will not arrive.

Presence is exact: a presence bit is set only while a copy is live or landed, so at most one copy
of a register to a cluster is outstanding, and the consumer that caused it is woken by that copy
alone. A register is therefore freed by rename only after its copies have landed.

Register port
-------------

The register port (``top_regs``) has a flop on every ``cfg_`` pin in ``cfg_clk``. A transfer is a
four-phase handshake. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable and holds them until ``cfg_ack`` is high. It then drops ``cfg_req``, and the
port drops ``cfg_ack`` once the drop has crossed both ways. ``cfg_rdata`` is valid while
``cfg_ack`` is high after a read.

The request crosses into ``core_clk`` through a two-flop synchronizer, and address and data are
taken with it. The core side performs the access once per request and raises its acknowledge,
which crosses back through a two-flop synchronizer. The core-side acknowledge flop follows the
handshake, not the core reset: it rises only outside reset, when the synchronized request is high
and the access has been performed, and it falls, in or out of reset, when the synchronized request
is low. The core-side request synchronizer has no reset. A core reset in the middle of a transfer
therefore never drops an acknowledge early, and never raises one that belongs to no request. The read data is held in a register in
``core_clk`` that no reset clears, and is captured into the ``cfg_rdata`` flop when the
acknowledge arrives.

Resets
~~~~~~

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asserted asynchronously and released through
two-flop synchronizers in the top. The partitions take the synchronized core reset as a
synchronous ``rst_n``.

* Core reset alone: every scheduler state, the control register, the status bits and the
  counters return to their reset values, the credit flop drives 0, and all ``rn_``, ``fl_``,
  ``res_`` and ``ld_`` inputs are ignored. The ``cfg_clk`` side is not touched. A request whose
  access was not yet performed when the reset began is performed after the reset ends. One
  already performed is not repeated; its acknowledge completes normally, and a write performed
  just before the reset is overwritten by the reset.
* Register-port reset alone: the ``cfg_clk`` flops clear and ``cfg_ack`` stays low. The core side
  sees the request drop and returns to idle. An access that the core side has already taken is
  still performed, and its acknowledge is lost. The scheduler keeps running.

While either domain is in reset the port acknowledges nothing new.

Scan
----

Every flop except the synchronizers' first stages and the flops of the two reset synchronizers is on
a scan chain. Each partition has eight chains on ``core_clk``. Top chain k (0 to 7) runs through C0,
C1, dispatch, C2 and C3, then through segment k of the top's own ``core_clk`` flops, and returns to
the west edge. Top chain 8 holds the ``cfg_clk`` flops. In shift mode ``scan_en`` is 1 and
``core_clk`` runs at 10 ns.

Timing figures
--------------

================================================  =======================================
Figure                                            Cycles
================================================  =======================================
rename to ``dq_`` (buffer, L, S, O)               4
``dq_`` (cycle 0) to pickable                     3, within the 4 the timers assume
pick to issue port                                1
pick to consumer pick: one-cycle micro-op         1
pick to consumer pick: three-cycle micro-op       3
pick to consumer pick: load hit                   4
load pick to cancel                               6
copy pick to ``rg_in`` at distance d              3 + d, at most 6 of the 7 assumed
copy pick to consumer pick at the target          8 at the earliest
flush at the pins to flush cycle                  1
flush cycle to first new ``dq_``                  at least 8
================================================  =======================================
