tikopia-iq design review
========================

The plan was reviewed before any design work, and again after the changes that the first
findings caused, each time by reviewers who had only the requirements and the plan. A finding
counts only with a concrete failing case. Each row gives the case, the severity, the fix taken or
the reason for none, and the test or run that covers it. Runs of the testbench are named by their
plusargs (for example ``test=flush``). The protocol models are described in the protocol models
guide.

First review
------------

======  ============================================================  ====  ======================================  ==========================================
Id      Failing case                                                  Sev.  Fix                                     Covered by
======  ============================================================  ====  ======================================  ==========================================
DR-1    Four micro-ops each read a register held only in C0, or four  high  Dispatch the oldest micro-ops that fit,  bench ``test=stall``: both groups, and a
        loads use one base register held only in C1. Each needs an          with their copies, and hold the rest.   group after a flush; dispatch pipeline
        insertion in that cluster, which takes two a cycle, and the         One copy per register and target in a   model (deadlock)
        whole group stalls for good.                                        group.
DR-2    The reorder-buffer tag lives only in the SRAM, a slot on      high  The tag is held in flops in every       bench ``test=flush``: a flush 0 to 4
        ``dq_`` is inserted after the flush, and an unsigned compare        stage and entry and compared in the     cycles after an insertion, live tags on
        keeps tags 3 and 7 for a flush at 505.                              flush cycle, modulo 512.                both sides of the wrap
DR-3    A copy of a load's value is on the ring when the load is      high  Shadow vectors in every wake-up,        bench ``test=loads``: a cancel in each
        cancelled, or a second-level dependent becomes ready with           entry, lane, delay line and history     cycle of a copy's ring trip, a
        no record of the load.                                              entry; cancels clear by shadow bit;     second-level dependent, two loads of
                                                                            issued entries stay until the shadow    which one misses
                                                                            closes.
DR-4    A consumer inserted while its producer's delayed wake-up is   high  Delayed wake-ups come from delay lines  bench ``test=deps`` and ``test=copies``:
        pending wakes too early or never; a producer picked in the          in the cluster; both insertion cycles   producer picked 0 to 4 cycles after its
        consumer's second insertion cycle is missed.                        compare with every wake-up.             consumer leaves dispatch, a load and its
                                                                                                                    consumer apart, a remote consumer
                                                                                                                    steered after its copy issued
DR-5    Ring lanes carry no target, so a consumer in C2 wakes on a    high  Each lane carries its target; a         bench ``test=copies``: two copies of one
        copy meant for C1.                                                  cluster takes only its own lanes.       register to two clusters, one cycle apart
DR-6    A register copied to C3, freed and reallocated in C1 still    high  ``da_`` clears allocated registers in   bench ``test=copies`` and ``test=flush``:
        looks ready in C3; a flushed copy on the ring lands after           every cluster; dispatch holds after a   reuse of a copied register, a flush with
        the reallocation.                                                   flush.                                  a copy on the ring then reallocation
DR-7    The north strip cannot hold the ring and the dispatch buses.  high  The ring moves to the south strip;     floorplan description (wire count at
                                                                            strip heights from a wire count at the  the worst cut); the top's global-route
                                                                            worst cut.                              overflow map
DR-8    Fourteen comparators a source and the copy table exceed the   high  Sources compare with six wake-ups;      cell counts per unit at the first
        cell budgets and the first outline.                                 cancels act by shadow bit; the outline  synthesis, in the runs record
                                                                            follows the first synthesis.
DR-9    The kit's SRAM view gives about 4.8 mW ungated, not the       med.  Each SRAM counts at exactly 1.2 mW      ``ir`` at every level (first full pass)
        stated 1.2 mW, and point feeds read 2.7% in the top.                (own Liberty copy with zero internal
                                                                            power plus ``power.macro_mw``); SRAM
                                                                            clocks gated by access; feeds along
                                                                            the straps; 0.5% and 1.5% shares.
DR-10   Hold repair for 100 ps of skew between levels needs about     med.  Aim at 30 ps of skew across levels;     flat skew script and the top's
        7,600 buffers.                                                      balance the top's tree to the           hold-buffer count (first full pass)
                                                                            partitions' routed views.
DR-11   A core reset during a register-port read drops the            med.  No acknowledge during either reset; a   bench ``test=reset_core``: a core reset
        acknowledge after a short pulse or completes with cleared           request not yet performed is served     during a read and during a write, and
        data.                                                               after the reset; the read data holder   an access in the first cycle after it
                                                                            has no reset (refined by R-7).
======  ============================================================  ====  ======================================  ==========================================

Second review of the plan
-------------------------

======  ============================================================  ====  ======================================  ==========================================
Id      Failing case                                                  Sev.  Fix                                     Covered by
======  ============================================================  ====  ======================================  ==========================================
S-1     A consumer inserted after a load's speculative wake-up finds  high  ``cl_rdy`` holds only values that can   bench ``test=loads``
        its source in ``cl_rdy`` with no shadow and escapes the             no longer be cancelled; speculative
        load's cancel.                                                      wake-ups live in a three-cycle history
                                                                            that insertion lookups match.
S-2     Sixty remote wake-ups to one cluster overflow a short queue;  high  Pending remote wake-ups are a 256-bit   bench ``test=copies`` and ``test=flush``
        after a flush a queued old wake-up sets a reallocated               vector served two a cycle; the flush
        register again.                                                     hold covers the ring and delay lines,
                                                                            and ``da_`` clears pending bits.
S-3     A flush of the whole 256-entry window sends the tag before    high  Younger means a distance of 1 to 256.   bench ``test=flush``
        the oldest, and distance 256 was not "younger".
S-4     A result tag of a flushed long-latency micro-op arrives after high  The execution side sends no ``res_``    bench ``test=flush``
        the register was reallocated and wakes the new consumer.            for a flushed micro-op later than five
                                                                            cycles after ``fl_valid``; the hold
                                                                            covers that window.
S-5     Neither side completes a missed load, or both do.             high  The neighbor keeps a missed load and    bench ``test=loads``
                                                                            announces it on ``res_``; a load's own
                                                                            cancel never reissues it.
S-6     A flush of a full buffer frees more slots than ``rn_credit``  high  Rename starts with zero credits;        bench ``test=flush`` and
        can report in a cycle, and initial credits are undefined.           dispatch owes the buffer depth after    ``test=reset_core``
                                                                            reset and returns at most 7 a cycle.
======  ============================================================  ====  ======================================  ==========================================

Review of the changed plan
--------------------------

======  ============================================================  ====  ======================================  ==========================================
Id      Failing case                                                  Sev.  Fix                                     Covered by
======  ============================================================  ====  ======================================  ==========================================
R-1     A consumer steered a cycle after its producer, in the same    high  ``pend`` only for a producer that       bench ``test=stall``
        group, is marked pending, ignores ``cl_rdy`` and misses the         leaves dispatch in the same cycle.
        producer's only wake-up.
R-2     A load reading a cancelled load keeps its delay-line entry    high  Delay-line entries carry the OR of      bench ``test=loads``
        and wakes consumers on data the execution side discards.            their sources' vectors and are checked
                                                                            every cycle.
R-3     During the flush hold a new group in S keeps a presence       high  S applies every table write to its     dispatch pipeline model; bench
        vector that a flushed-copy report has since cleared, goes           lookups in every cycle it waits, the    ``test=flush``
        to C2 with no copy and never wakes.                                 flushed-copy clears included.
R-4     Four serial steering decisions do not fit 1.111 ns at SS.     high  Open. Each micro-op is steered for      placed timing of ``tiq_dispatch``;
                                                                            every choice of the older ones and      still missed, see the runs record
                                                                            selected late; this took the placed
                                                                            slack from -2.1 to -0.9 ns, which is
                                                                            not enough.                             
R-5     The interface both requires and forbids a ``res_`` for a      med.  A flushed missed load is governed by    bench ``test=flush``
        flushed missed load.                                                the flush rule.
R-6     A flush returns credits twice for micro-ops in L and S.       med.  Only buffer slots return credits at a   bench ``test=flush``
                                                                            flush.
R-7     A core reset after the acknowledge re-serves the request,     med.  The core-side acknowledge follows the   bench ``test=reset_core``
        and the second acknowledge is taken for the next request.           handshake, not the core reset; a
                                                                            performed access is never repeated.
R-8     Eight of every twelve shadow bits can never be set, since no  med.  Three-bit vectors for the own cluster;  bench ``test=loads``
        cluster holds a value that rests on another cluster's load.         each cluster takes its own cancel.
R-9     Three copies of even registers to one cluster wake their      low   The figure is stated as the earliest    bench ``test=copies``
        consumers at t+8, t+9 and t+10, not at the stated 8.                and the service rule is given.
R-10    The top's own ``core_clk`` flops are on no scan chain.        low   Top chains 0 to 7 run through a         scan shift simulation (first full pass)
                                                                            segment of the top's flops.
R-11    The hold is stated as empty ``dq_`` in cycles f to f+5,       low   Stated as S steering nothing in f to    bench ``test=flush``
        which is one cycle off.                                             f+5.
======  ============================================================  ====  ======================================  ==========================================
