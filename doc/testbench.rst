Testbench
=========

The testbench ``tiq_tb`` drives ``tiq_top`` at its pins and judges every output against a
reference model of the specification. It stands in for rename, the execution side and the
register-port requester, and it runs one directed or random test a run, chosen by plusargs.
Sign-off builds it once with Verilator for each level: at the top it is the level's own bench,
and for ``tiq_cluster`` and ``tiq_dispatch`` the same bench tests the partitions where they stand
in the top (``dut.u_cluster0`` to ``dut.u_cluster3`` and ``dut.u_dispatch``).

Structure
---------

=====================  ========================================================================
Module                 Role
=====================  ========================================================================
``tiq_tb``             clocks, resets, the pin connections, the tests and their directed checks
``tiq_ref``            reference model: watches every pin, tracks each micro-op, value, copy and
                       shadow, holds the design to the specification's exact rules and bounds,
                       and plans groups by the steering rule
``tiq_rename``         rename driver: credits, groups, flushes and the random generator
``tiq_neighbor``       execution side: result tags of variable-latency micro-ops, load hits and
                       misses, the cancel of each missed load five cycles after its grant (none
                       for a discarded issue), held results
``tiq_cfg``            register-port requester with the four-phase handshake checks
``tiq_tb_pkg``         sizes, the latencies of the specification's timing figures, micro-op
                       builders and the model's records
=====================  ========================================================================

The core clock runs at the period given by ``+period_ns`` (1.111 ns by default), and ``cfg_clk``
at 10 ns, started at a phase that depends on ``+seed`` and is never a multiple of the core
period. Both resets are held low from time 0, ``cfg_rst_n`` for 21 core cycles and ``rst_n`` for
three more, and the test starts ten cycles after ``rst_n`` rises. A watchdog ends a run that is
still going at core cycle 40,000.

The model compares what the specification fixes cycle by cycle (issue fields, effective port,
load grants, cancels, flush removal, credits, outputs in reset) as exact rules. Where the
specification leaves an order free, for example remote wake-ups served in rotation, it holds the
design to bounds instead: a micro-op is picked only once each of its sources is usable in its
cluster, and after a flush nothing younger issues before the hold ends. Steering is checked
against the model's own plan of each group (``check_steering``), which follows the steering
rule of the specification (section Steering), P-20 included. Steering failures are counted apart
and only the first 30 are printed.

The latencies follow the specification's timing figures with the O stage: a micro-op sent in
cycle n issues at n+8 at the earliest (``SEND_TO_ISSUE``), and one sent after a flush at the pins
in cycle p issues at p+13 at the earliest (``FLUSH_TO_ISSUE``). The directed cases expect their
exact cycles from the same figures, except where the section Gaps says otherwise.

In the cancel run a load sent in cycle n issues at n+8 and is cancelled at n+13, and a miss
returns its result at n+19. A reader sent some cycles after the load keeps its place in the
shadow, since both pass through the O stage. What the bench drives at a fixed cycle of the shadow
is moved with it instead: the result tag that makes a producer ready for the cancel cycle
(released at n+12), the cancels with a wrong tag (n+13) and in a wrong cycle (n+12), and the
flush whose flush cycle is the cancel cycle (at the pins in n+12).

A run passes when its last line is ``BENCH PASS``. Every failed check prints a line that begins
with ``BENCH FAIL``, and the run goes on, so one fault can print many lines. A group that the
design never dispatches is flushed after its checks have failed, so that the rest of the run
still takes place.

Runs
----

========================  ==================================================================
Plusargs                  What the run covers
========================  ==================================================================
``+test=workload``        sustained dispatch (``FIGURE dispatch_per_cycle``) and a full-width
                          issue burst (``FIGURE issue_per_cycle``)
``+test=basic``           pipeline timing, groups that cannot all fit, split consumers
``+test=ring``            copies at every ring distance, two targets, register reuse
``+test=cancel``          load cancels: local and remote consumers, copies on the ring and in
                          the cancel cycle, second-level dependents, consumers in every entry
                          and insertion cycle, two cancels close together, a load in the last
                          entry, readers woken in the first of two back-to-back cancels (C0
                          sub-queue 0, src0 in entries 2 to 20), readers woken in their second
                          insertion cycle (every sub-queue, entries 3 to 20)
``+test=flush``           flushes at every insertion offset, across the tag wrap, of the whole
                          window, flushed copies and their reports, readers that wait in S
                          through queued reports, a reader and its copy removed from O (review
                          row O-1), copies flushed in the first and second insertion cycles
                          and reported from every entry of both sub-queues of C0, random
                          flushes in traffic
``+test=credits``         credits, full buffer and sub-queues, disabled clusters
``+test=regs``            register port: reset values, decoding, counters, counters across
                          flushes with a group in O and on ``dq_`` (review row O-3), requests
                          that meet
``+test=reset``           each reset alone in mid-traffic, short resets, accesses around them,
                          a core reset in the cycle after a flush that drops slots of C0
                          sub-queue 0, followed by readers that fill that sub-queue, every
                          register back in its home after a core reset that lands
                          while every home is moved, lookups of
                          groups that waited in the buffer from all 16 entries, every register
                          written outside its reset home and copied through every copy port
``+test=random +seed=N``  random traffic with misses, flushes and ``CTRL`` changes (seeds 1, 2)
``+test=steer``           random groups against the steering rule in eight blocks, the
                          disabled-home cases of review rows P-2 and P-20, second options with
                          two copies from one home, followers left behind by their producer
``+test=fill``            full sub-queues, age order with out-of-order fills over every index
                          bit, wake-up storms of remote copies over the whole register file
                          with the other lane's pointer set apart, a lone remote wake-up of
                          every register in every cluster
========================  ==================================================================

You run the bench in sign-off, which builds it and runs all twelve runs:

::

   signoff run signoff/tiq_top.toml --only lock,design,bench --out build/signoff/top.bench

Its log of each run is ``bench/run.NAME.log`` under the ``--out`` folder, with the command that
repeats it beside it. The build takes about nine minutes on three threads, and the twelve runs
took about 35 s together before the O stage (see section Gaps for the figures with it).

Start-up and reset
------------------

A start from random or all-ones state (gatesim) has no falling edge of a reset for the
asynchronous assertion, so the first edges decide when the outputs are defined. The checks that
run in reset therefore start only once reset has acted. The register-port checks in ``tiq_cfg``
start after two ``cfg_clk`` edges with ``cfg_rst_n`` low, the first clearing the synchronizer and
the second the port's flops. The model's check that ``iss_``, ``ld_grant`` and ``rn_credit`` are
quiet in a core reset starts from the second sampled cycle of the reset, and a falling clock at
time 0 closes no cycle. Every variable that a check reads is set at time 0, so that no check
relies on the simulator's start-up values.

A core reset must also clear what a flush leaves in the cycle before it. Each sub-queue counts
the slots that a flush drops from ``dq_`` and from its two insertion stages at the end of the
flush cycle, and moves the count to ``qc_free`` at the next edge. The reset run's case
``reset_after_flush`` places a core reset on that edge:

=====  ==================================================================================
Cycle  What happens
=====  ==================================================================================
n      four port-0 micro-ops leave rename together, with only C0 enabled
n+4    micro-op 0 is on ``dq_`` of C0 sub-queue 0, and micro-ops 1 to 3 follow one a cycle
n+6    ``fl_valid`` at the pins, with the tag of micro-op 0
n+7    flush cycle: micro-op 3 is dropped from ``dq_``, 2 and 1 from the insertion stages
n+8    ``rst_n`` falls, and micro-op 0 is on C0 port 0. The partitions reset at the end of
       the cycle, on the edge that would move the count of three into ``qc_free``
=====  ==================================================================================

A reset that falls one cycle earlier comes before the count exists, and one cycle later comes
after the count has reached ``qc_free``, so only this cycle shows a count that the reset fails to
clear. The bench's Verilator build starts every flop at 0, so the first reset cannot show it
either.

After the reset the case fills C0 sub-queue 0 with ``SQ_ENTRIES`` + 4 readers of a held value and
then releases the value. Dispatch counts ``SQ_ENTRIES`` free entries after a reset, and a
sub-queue with no free entry takes no insertion (specification, sections Sub-queue accounting and
Steering), so the readers beyond ``SQ_ENTRIES`` wait in S and every reader issues once. A count
that survives the reset lets dispatch insert up to three readers into the full sub-queue, where
they are lost. The case also checks that the flush was on the pins in n+6 and micro-op 0 on C0
port 0 in n+8, so that a change in the pipeline's timing fails the case instead of moving the
reset off its cycle.

Checks shown to fail
--------------------

Each check or case added with the P-2 and P-20 steering cases and the mutant cases was seen to
fail on a fault planted in a copy of the RTL, and to pass on the unchanged RTL. Each fault is a
patch in ``tb/faults/``, whose header names it, the run that must catch it (``test:``) and the
text of the check that must fail (``says:``). The patches are in the form that sign-off's
``[[fault]]`` entries take (``patch -p1``, first line ``deliberate test bug``), but no sign-off
configuration lists them. The cases added for the top's mutants have no patch. Each was seen to
fail on its mutant in sign-off's mutated netlist instead (section Mutants).

::

   sh scripts/bench_faults.sh              # every fault, after the unchanged RTL
   sh scripts/bench_faults.sh ring_kill    # one fault

The script copies ``rtl/``, ``model/`` and ``tb/`` to ``build/faults/NAME/``, applies the patch
there, builds the bench with Verilator and runs it. A fault is caught when the run ends in
``BENCH FAIL`` and one of its ``BENCH FAIL`` lines holds the ``says:`` text. With no names it
first builds the unchanged RTL and requires ``BENCH PASS`` in every run that a fault uses. It
prints the case in which the check first failed, writes ``build/faults/summary.txt``, and exits
with 1 when the unchanged RTL fails or a fault is missed. Set ``FAULT_THREADS`` for the build
(3 by default) and ``FAULT_WORK`` for another folder.

.. list-table:: Faults of scripts/bench_faults.sh. The first 21 ran at commit ecb847e (three parts in parallel, one thread each), where the unchanged RTL passed cancel, fill, flush, reset and steer. The next six ran with FAULT_CLEAN=1 and FAULT_THREADS=4, the reset faults on the bench of commit 99b94ee and the steer faults on that of commit e67bf09, whose steer cases have not changed since; the unchanged RTL passed reset and steer. The last three ran on the bench of commit 014c78c with FAULT_THREADS=3 and without FAULT_CLEAN; the unchanged RTL passed all twelve runs in sign-off's bench check of each level on the same cases. The report gap ran on the RTL of commit 964e362, without the O stage, with FAULT_THREADS=2 and the waiting readers of commit 987642c. The reset after a flush ran on the working tree of commit 12a3ccb with its case added, with FAULT_CLEAN=1 and FAULT_THREADS=3, where the unchanged RTL passed reset
   :header-rows: 1
   :widths: 26 30 20 34

   * - Check or case
     - Fault (patch in ``tb/faults/``)
     - Run, first failing case
     - Message seen
   * - register-port checks after reset (every run)
     - port_ack_reset: ``cfg_ack`` reset value 1
     - ``+test=reset``
     - cfg_ack high during the register-port reset
   * - register-port checks after reset
     - core_ack_in_reset: accesses performed and acknowledged in a core reset
     - ``+test=reset``, request raised during a core reset
     - cfg_ack rose while the core domain was in reset
   * - outputs quiet in a core reset
     - credit_in_reset: credit flop not reset
     - ``+test=reset``, start-up
     - credits during core reset
   * - P-2, one reader of a disabled home
     - disabled_home_copy: ENABLE also bars copies
     - ``+test=steer``
     - reader of a disabled home: group ... not done within 80 cycles
   * - P-2, four readers of a disabled home
     - waiting_copy_bypass: waiting slots miss granted copies
     - ``+test=steer``
     - readers 1 to 3 of a disabled home made copies
   * - P-20, both sources in a disabled home, and in balance mode
     - paired_copies: two copies from one home never fit
     - ``+test=steer``
     - two sources in a disabled home: group ... not done within 80 cycles
   * - P-20, the home's sub-queue 0 full
     - paired_room: paired copies need room in sub-queue 1 only
     - ``+test=steer``
     - reader of two values in a disabled home left dispatch while the home's sub-queue 0 was full
   * - copy port in ``expect_copy``
     - copy_queue_order: copies prefer sub-queue 0
     - ``+test=steer``
     - copy from the disabled home: copy on port 0, expected 1
   * - local consumer in every cluster and sub-queue
     - insertion_cancel: second insertion cycle of sub-queue 1 ignores the cancel in src1
     - ``+test=cancel``, C0 sub-queue 1, src1, offset 7
     - local consumer after the result: issued at 1335, expected 1341
   * - consumers in every entry, producer picked in the cancel cycle
     - exposed_broadcast: a broadcast in the cancel cycle is never voided
     - ``+test=cancel``
     - reader of the producer picked in the cancel cycle, behind 0 fillers, issued 1 times
   * - consumers in every entry, producer made ready for the cancel cycle
     - cancel_voids_safe: a cancel voids every wake-up
     - ``+test=cancel``
     - reader of the producer made ready for the cancel cycle: issued at -1
   * - copy picked in the cancel cycle, no ring lane
     - ring_kill: a killed copy loads its lane
     - ``+test=cancel``
     - reader of the copy picked in the cancel cycle: issued at 15897, expected 15904
   * - copy picked in the cancel cycle, no dispatch hold
     - busy_open_shadow: an open shadow holds dispatch
     - ``+test=cancel``
     - micro-op 4 sent while the copy waits: issued at 15914, expected 15912
   * - two cancels close together
     - cancel_later_bits: a cancel voids values of a later load
     - ``+test=cancel``, 2 cycles apart
     - readers of the two loads issued 2 and 1 times
   * - load in the last entry
     - last_entry_load: the last entry never holds its load flag
     - ``+test=cancel``
     - reader of the load in the last entry: issued at 17023, expected 17026
   * - flushed copies in both sub-queues, re-copied
     - report_queue0: sub-queue 0 never reports a flushed copy
     - ``+test=flush``, home C3
     - new copy of r242 after the reports: no copy of r242
   * - flushed copies in the insertion stages
     - stage_report_queue0: sub-queue 0 loses stage reports
     - ``+test=flush``, home C3
     - new copy of r242 after the reports: no copy of r242
   * - queued reports
     - report_both_taken: both reports taken, one lost
     - ``+test=flush``
     - reader after the queued reports: micro-ops still not done after 1500 cycles
   * - every register home after a core reset
     - table_reset: reset keeps stale presence bits
     - ``+test=reset``
     - reader of r4, home C0 disabled, made 0 copies
   * - wake-up storms, descending arrivals
     - remote_rotation: no rotation, lowest register first
     - ``+test=fill``, registers 96 to 190
     - consumer of r96 issued at 6826; ... issues at 6827
   * - age order over every index bit
     - age_distance: refill not ordered behind the entry 16 places above
     - ``+test=fill``, C0 sub-queue 0, stride 16 (the alternating cases pass)
     - reader 0 in age order: issued at -1
   * - lookups of groups that waited in the buffer, from every entry
     - stay_lookup: a waiting group reads src1 of slot 1 in entry 6 as register 0
     - ``+test=reset``, head moved by one entry
     - waiting group 4, reader 1 of r138 and r142 held in C2: issued in C-1 with 1 copies,
       expected its home without one
   * - every register written outside its reset home, copies from the writer
     - home_kept: register 77 keeps its reset home when written
     - ``+test=reset``
     - round 0, copy of r77, written in C2, came from C-1
   * - every register copied through every copy port, second readers
     - copy_row_lost: the table drops copies of r80 to r95 made for src0 of slot 1
     - ``+test=reset``, registers 4k written in C3 and read in C1
     - round 1, second reader of r88 and r76, copied to C1 through ports 2 and 3, issued in C1
       with 1 copies, expected none
   * - every register home after a core reset, with every home moved by the register sweep
     - home_reset_kept: a core reset leaves the home of r219 as it was
     - ``+test=reset``, readers of a disabled home
     - reader of r219, home C3 disabled, made 0 copies, the first from C-1
   * - second options with two copies from one home, home sub-queue 0 filled
     - second_copy_slot: a second option of slot 1 in C2 does not count its copy in C0
       sub-queue 0
     - ``+test=steer``, fill of C0 sub-queue 0
     - micro-op behind the fillers after the second options' copies: group of micro-op 891 not
       done within 200 cycles
   * - followers left behind by their producer
     - waiting_home: a source waiting in slot 1 loses C1 as its home when its producer leaves
     - ``+test=steer``, slot 1, src1
     - follower in slot 1 reading the producer's value in src1 issued in C1 with 0 copies,
       expected another cluster and a copy from C1
   * - readers woken in the first of two back-to-back cancels
     - safe_broadcast_bit: a safe grant broadcast of sub-queue 0 passes on no bit at j = 0
     - ``+test=cancel``, reader in src0 of entry 2
     - producer and its readers in src0 (entry 2) and src1 issued 2, 1 and 1 times, expected 2,
       2 and 1
   * - copies reported from every entry of sub-queue 0
     - report_entry_lost: sub-queue 0 loses the report of a flushed copy that takes entry 2
     - ``+test=flush``, C0 sub-queue 0
     - copies reported from every entry of C0 sub-queue 0: 48 readers took 43 copies, expected
       one each
   * - copies reported from every entry of sub-queue 1
     - report_entry_stale: entry 19 of sub-queue 1 keeps its old register and target for a copy
       flushed before the second insertion cycle
     - ``+test=flush``, C0 sub-queue 1
     - copies reported from every entry of C0 sub-queue 1: 48 readers took 9 copies, expected
       one each
   * - readers waiting in S through the queued reports
     - report_gap: reports leave every other cycle and ``qc_fc_busy`` stays low, so a report
       after the hold follows a quiet cycle
     - ``+test=flush``, four waiting copies in C0
     - readers waiting in S through the queued reports made 1 and 1 copies, expected 2 each
   * - core reset in the cycle after a flush that drops slots of C0 sub-queue 0
     - dropped_reset: a core reset leaves the count of slots that a flush dropped from the
       insertion stages, so it reaches ``qc_free`` after the reset
     - ``+test=reset``, core reset in the cycle after a flush
     - readers filling C0 sub-queue 0 after the reset: 25 of 28 issued once, expected all

With the O stage, on the RTL of commit faef1e0 and the bench of commit 1eba699, two of the cancel
run's faults were run again (``FAULT_THREADS=3``, without ``FAULT_CLEAN``, since sign-off's bench
check had passed the unchanged RTL) and were caught: cancel_voids_safe with "reader of the
producer made ready for the cancel cycle: issued at -1, expected 6089" and ring_kill with "reader
of the copy picked in the cancel cycle: issued at 16194, expected 16201".

The other 29 faults ran with the O stage on the RTL and bench of commit 27743b6, which are those
of commit f7595cf with the stay_lookup patch ported. That patch no longer applied, because the
input buffer now reads each head source from the entries and from the pins apart. The port drops
entry 6 from both reads of src1 of slot 1, as the old patch dropped it from the one read. The
faults ran from a copy of that commit in ``build/snap``, in parts side by side, each with its own
``FAULT_WORK`` (``build/faults/part1`` to ``part4``) and ``FAULT_THREADS=1`` (2 for table_reset
alone in the last part), and without ``FAULT_CLEAN``, since sign-off's bench check had passed the
unchanged RTL with the same bench (the top's run on commit 29c2b33). For example:

::

   cd build/snap
   FAULT_WORK=$PWD/../faults/part1 FAULT_THREADS=1 sh scripts/bench_faults.sh age_distance cancel_later_bits

Each fault took about 18 to 21 minutes to build on one thread. 25 of them ran and 24 were caught.
table_reset was missed: its run fails, but not with its named check (table below). The bench
gained the cases for the top's mutants after these runs (commits 4477926 to c582cc0). The four
faults that had not run, second_copy_slot, stage_report_queue0, waiting_copy_bypass and
waiting_home, then ran on the RTL and bench of commit 7449a62 (the bench of commit c582cc0), each
in its own ``FAULT_WORK`` with ``FAULT_THREADS=1``, with remote_rotation again, since the storms
now release their results one for each sub-queue of copies. All five were caught:

.. list-table:: Faults with the O stage, RTL and bench of commit 7449a62
   :header-rows: 1
   :widths: 24 16 10 50

   * - Fault
     - Run
     - Result
     - Message seen
   * - second_copy_slot
     - ``+test=steer``
     - caught
     - micro-op behind the fillers after the second options' copies: group of micro-op 891 not done within 200 cycles
   * - stage_report_queue0
     - ``+test=flush``
     - caught
     - new copy of r242 after the reports: no copy of r242
   * - waiting_copy_bypass
     - ``+test=steer``
     - caught
     - readers 1 to 3 of a disabled home made copies
   * - waiting_home
     - ``+test=steer``
     - caught
     - follower in slot 1 reading the producer's value in src1 issued in C1 with 0 copies, expected another cluster and a copy from C1
   * - remote_rotation
     - ``+test=fill``
     - caught
     - consumer of r96 issued at 6836; its copy pending from 6834, served in rotating order at 6835, issues at 6837

.. list-table:: Faults with the O stage, RTL and bench of commit 27743b6
   :header-rows: 1
   :widths: 24 16 10 50

   * - Fault
     - Run
     - Result
     - Message seen
   * - age_distance
     - ``+test=fill``
     - caught
     - reader 0 in age order: issued at -1, expected 4363
   * - busy_open_shadow
     - ``+test=cancel``
     - caught
     - micro-op 6 sent while the copy waits: issued at 16212, expected 16211
   * - cancel_later_bits
     - ``+test=cancel``
     - caught
     - readers of the two loads issued 2 and 1 times
   * - copy_queue_order
     - ``+test=steer``
     - caught
     - copy from the disabled home: copy on port 0, expected 1
   * - copy_row_lost
     - ``+test=reset``
     - caught
     - round 1, second reader of r88 and r76, copied to C1 through ports 2 and 3, issued in C1 with 1 copies, expected none
   * - core_ack_in_reset
     - ``+test=reset``
     - caught
     - cfg_ack rose while the core domain was in reset
   * - credit_in_reset
     - ``+test=reset``
     - caught
     - credits during core reset
   * - disabled_home_copy
     - ``+test=steer``
     - caught
     - reader of a disabled home: group of micro-op 827 not done within 80 cycles
   * - exposed_broadcast
     - ``+test=cancel``
     - caught
     - reader of the producer picked in the cancel cycle, behind 0 fillers, issued 1 times, at 6089
   * - home_kept
     - ``+test=reset``
     - caught
     - round 0, copy of r77, written in C2, came from C-1
   * - home_reset_kept
     - ``+test=reset``
     - caught
     - reader of r219, home C3 disabled, made 0 copies, the first from C-1
   * - insertion_cancel
     - ``+test=cancel``
     - caught
     - local consumer after the result: issued at 1374, expected 1380
   * - last_entry_load
     - ``+test=cancel``
     - caught
     - reader of the load in the last entry: issued at 17321, expected 17324
   * - paired_copies
     - ``+test=steer``
     - caught
     - two sources in a disabled home: group of micro-op 832 not done within 80 cycles
   * - paired_room
     - ``+test=steer``
     - caught
     - reader of two values in a disabled home left dispatch while the home's sub-queue 0 was full
   * - port_ack_reset
     - ``+test=reset``
     - caught
     - cfg_ack high during the register-port reset
   * - remote_rotation
     - ``+test=fill``
     - caught
     - consumer of r96 issued at 6826; its copy pending from 6824, served in rotating order at 6825, issues at 6827
   * - report_both_taken
     - ``+test=flush``
     - caught
     - reader after the queued reports: micro-ops still not done after 1500 cycles
   * - report_entry_lost
     - ``+test=flush``
     - caught
     - copies reported from every entry of C0 sub-queue 0: 48 readers took 43 copies, expected one each
   * - report_entry_stale
     - ``+test=flush``
     - caught
     - copies reported from every entry of C0 sub-queue 1: 48 readers took 9 copies, expected one each
   * - report_gap
     - ``+test=flush``
     - caught
     - readers waiting in S through the queued reports made 1 and 1 copies, expected 2 each
   * - report_queue0
     - ``+test=flush``
     - caught
     - new copy of r242 after the reports: no copy of r242
   * - safe_broadcast_bit
     - ``+test=cancel``
     - caught
     - producer and its readers in src0 (entry 2) and src1 issued 2, 1 and 1 times, expected 2, 2 and 1
   * - stay_lookup
     - ``+test=reset``
     - caught
     - waiting group 4, reader 1 of r138 and r142 held in C2: issued in C-1 with 1 copies, expected its home without one
   * - table_reset
     - ``+test=reset``
     - missed
     - the run fails from "before the reset: micro-ops still not done after 1500 cycles" on, but its
       settle time-outs use up the cycles and the watchdog ends it at cycle 40001, before the
       reset-home case prints "disabled, made"

dropped_reset ran on the working tree of commit 12a3ccb with the reset-after-flush case added,
with this command:

::

   FAULT_WORK=build/bench-dropped/faults FAULT_THREADS=3 FAULT_CLEAN=1 sh scripts/bench_faults.sh dropped_reset

Each of the two builds took about six minutes (363 s and 358 s). The unchanged RTL passed the
reset run, and the fault was caught with the message in the table above, first seen in the case
"core reset in the cycle after a flush that drops slots of C0 sub-queue 0". The run also printed
the case's time-out for the same readers and the flush that lets the run go on, and it reached
the end of the reset run at cycle 20,326. The other 31 faults did not run on this bench.


Gaps
----

The following were not shown or are open. Report them as misses, not passes.

- ``cfg_ack rose without a request`` was not planted with a fault.
- The grant's refusal of a second copy of a register to one target cannot be told apart at the
  pins with two sub-queues (design review, row P-20), so no fault shows it.
- The random steering blocks did not fail on the P-20 fault: only the directed cases catch it.
- Faults are planted in all four clusters at once, so they do not show that each cluster needs
  its own case.
- The dispatch's mutant with no reset of ``hold_count`` survives. It cannot be seen through the
  top (section Mutants).
- The cluster's mutants 92, 103 and 106 survive. The first and third change no output, and the
  second cannot be seen through the top (section Mutants).
- The back-to-back cancels and the reports from every entry run in C0 only.
- The reset after a flush runs in C0 sub-queue 0 only, with three dropped slots, and its reset
  must fall in the one cycle named in section Start-up and reset. A bench that reaches inside
  ``dut`` fails sign-off's design check, so the case cannot watch the count itself. It checks the
  flush and the issue of micro-op 0 at the pins, which hold the group to its timing.
- The four-state reset simulation (``make xsim``) does not catch dropped_reset. With the patch
  applied to a copy of ``rtl/`` in ``build/bench-dropped/xsim/fault-src``, ``make xsim
  SIM_WORK=build/bench-dropped/xsim/fault XSIM_RTL=build/bench-dropped/xsim/fault-src/rtl``
  printed ``xsim: PASS`` on the working tree of commit 12a3ccb. The count starts unknown, passes
  through the reset and leaves the free-entry count of C0 sub-queue 0 in dispatch, and the room
  flags of all eight sub-queues, unknown for the rest of the run, as probes in a copy of its
  testbench showed. xsim sends no micro-op, so no control output that it checks depends on
  them. On the unchanged RTL, ``make xsim SIM_WORK=build/bench-dropped/xsim/clean`` passed in
  2 min 42 s (49 s in Yosys, 104 s to compile with Icarus and 9 s to simulate).
- On the bench of commit 42864ee, ``signoff run signoff/tiq_top.toml --only lock,design,bench``
  passed 16 of 16 bench items, its twelve runs taking 33.9 s against sign-off's 40 s note, with
  two place-and-route builds beside it. The case adds 386 cycles to the reset run (19,859 to
  20,245). The bench checks of ``tiq_cluster`` and ``tiq_dispatch``, the mutants and the other 31
  planted faults did not run on this bench.
- A sub-queue discards an insertion when it has no free entry, without any signal, and nothing
  compares dispatch's free count with the sub-queue's size. The bench sees such a loss only as a
  micro-op that never issues.
- table_reset was missed with the O stage, because the reset run reaches the watchdog before its
  named check (section Checks shown to fail). The other 24 faults of that rerun were caught on
  the bench of commit 27743b6, and only five of them (those of the table for commit 7449a62) ran
  again on the bench with the cases for the top's mutants.
- The top's mutants 19, 101 and 109 change no output, and 104 cannot be seen through the top
  (section Mutants). They are left as survivors.
- The lone remote wake-ups run from the highest register down only. They test the full search
  of each lane for every register alone, but not the search past the pointer.
- The readers woken in their second insertion cycle reach entries 3 to 20 of each sub-queue and
  read the load in src0 only.
- Dispatch's ``go`` takes the clusters' reports from a flop, so it needs a report or
  ``qc_fc_busy`` in the cycle before every report outside the hold. The bench cannot watch
  ``qc_fc_valid`` and ``qc_fc_busy`` where dispatch takes them: sign-off's design check fails a
  bench that reaches inside ``dut``, and the gate-level runs flatten the partitions. It checks
  the consequence at the pins instead, in the flush run only: readers that wait in S through
  queued reports must each take new copies. An assertion at dispatch's inputs belongs in the RTL.
- The RTL of commit faef1e0, the first with the O stage, passes all twelve runs in sign-off's
  bench check of the top and of dispatch. The runs took 47 s and 43 s together there, over the
  40 s budget, on a machine with a load average of about nine on 15 cores. The cancel run took
  9.8 s of each; moving its cases left its length at 26 us of simulated time.
- With the cases for the top's mutants, on the bench of commit c582cc0, the twelve runs took
  56 s together in sign-off's bench check of the top (``--only lock,design,bench,mutants
  --out build/signoff/top-mut -j 2``), 49 s in that of dispatch (``--only lock,design,bench --out
  build/signoff/dp-bench -j 1``) and 44 s in that of the cluster (``--out build/signoff/cl-bench
  -j 1``), all three at once on a machine with a load average of about twelve and two fault
  builds beside them. The run on commit 29c2b33 before them took 50 s, and the top's run on
  commit d229a04, with less beside it, took 45 s. That is still over the 40 s budget. The fill run grew from 18
  to 19 us of simulated time, and the cancel and reset runs kept 26 and 22 us. All three checks
  passed every item (16, 15 and 15).

Mutants
-------

Sign-off's ``mutants`` check runs the twelve runs on mutants of each level's RTL. The cluster's
figures before come from its whole sign-off run on commit 8a647d2, and those after from
``signoff run signoff/tiq_cluster.toml --only lock,design,bench,mutants,coverage -j 3`` with the
bench of commit c2feffd (the same draw of 50 mutants). The dispatch's
come from this command, with ``--out build/signoff/mut0`` at commit 3626b93 (before) and
``--out build/signoff/mut2`` at commit 99b94ee (after), on the RTL of commit 3626b93 in both.
The top's figures before come from ``signoff run signoff/tiq_top.toml --only
lock,design,bench,mutants`` on commit 29c2b33, and those after from the same command with
``--out build/signoff/top-mut -j 2`` and the bench of commit c582cc0, whose RTL has not changed
since 29c2b33 (the same draw of 50 mutants):

::

   signoff run signoff/tiq_dispatch.toml --only lock,design,bench,mutants --out build/signoff/mut2 -j 4

==================  ===================  ==================  =================================
Level               All (bar 85%)        Control (bar 70%)   Survivors
==================  ===================  ==================  =================================
cluster, before     93.3% (28 of 30)     75% (15 of 20)      the seven below
cluster, after      100% (30 of 30)      85% (17 of 20)      92, 103 and 106
dispatch, before    86.7% (26 of 30)     90% (18 of 20)      the six below
dispatch, after     100% (30 of 30)      95% (19 of 20)      ``hold_count`` reset in
                                                             ``dp_steer``
top, before         86.7% (26 of 30)     75% (15 of 20)      the nine below
top, after          96.7% (29 of 30)     85% (17 of 20)      19, 101, 104 and 109
==================  ===================  ==================  =================================

The dispatch's survivors before, and what became of them:

======  ===============================================  =====================================
Mutant  Change                                           Outcome
======  ===============================================  =====================================
0       ``dp_steer`` second option's slots: the copy in  caught by the second options with two
        C0 sub-queue 0 of slot 1's option in C2 is       copies from one home (steer run),
        dropped, so the entry is never counted           whose fill of C0 sub-queue 0 then
                                                         takes one micro-op too many
2       ``dp_ctab`` table update: copy port 2 never      caught by the register sweep (reset
        writes register 83                               run) once it took every register
                                                         through every copy port
7       ``dp_steer`` home correction of a waiting        caught by the followers left behind
        source: when slot 0 leaves by its first option   (steer run), in slot 3 and src1
        in C1, C1 is dropped from the home of the value
        it wrote
14      ``dp_inbuf`` lookup register of a group that     caught by the lookups of groups that
        waited: one entry's compare stuck at 0           waited, from all 16 entries (reset
                                                         run)
97      ``dp_ctab`` home of register 219 is not reset    caught by the reset-home case (reset
                                                         run) once it ran after the register
                                                         sweep
102     ``dp_steer`` ``hold_count`` is not reset         left: not observable through the top
======  ===============================================  =====================================

The cluster's survivors, and what became of them. Sign-off names the expression of each, and
the entry of an insertion or fill term is the one whose gate carries the mutant in sign-off's
mutated netlist, since Yosys keeps one such gate for each entry.

======  ===============================================  =====================================
Mutant  Change                                           Outcome
======  ===============================================  =====================================
25      ``cl_source`` of sub-queue 0, entry 15, src0:    caught by the readers woken in the
        the safe term of grant broadcast 0 inverted in   first of two back-to-back cancels
        bit 0 of ``merged_safe``                         (cancel run), reader in src0 of
                                                         entry 15
31      ``cl_sq`` sub-queue 0, entry 2:                  caught by the reports from every
        ``write_report`` inverted in ``insert``, so a    entry (flush run), sub-queue 0
        flushed copy that takes entry 2 is never
        reported
92      ``cl_sq`` sub-queue 1, entry 19:                 equivalent, see below
        ``write_valid`` stuck at 1 in ``insert``
95      ``cl_sq`` sub-queue 0, entry 12: ``write_busy``  caught by the reports from every
        inverted in ``fill``, so a copy flushed before   entry, sub-queue 0
        the second insertion cycle is reported with the
        register and target of the cycle before
97      ``cl_sq`` sub-queue 1, entry 19: ``write_busy``  caught by the reports from every
        stuck at 0 in ``fill``, so the same report       entry, sub-queue 1
        carries the entry's old register and target
98      ``cl_sq`` sub-queue 1, entry 15:                 caught by the reports from every
        ``write_report`` stuck at 0 in ``insert``        entry, sub-queue 1
103     ``cl_sq`` sub-queue 1, entry 11: ``load_q``      equivalent in the top, see below
        loaded in every cycle except its fill cycle
======  ===============================================  =====================================

The earlier cases reached only the lowest free entries with a report, and no safe broadcast
carried a bit at j = 0. Each mutant was run on its own, with sign-off's mutated netlist of that
run built with the bench of commit 714a0fe, selected by its ``+signoff_mutant`` plusarg. The
five caught ones fail their run with these first lines, and the unmutated netlist passes all
twelve runs:

.. code-block:: text

   25  cancel  producer and its readers in src0 (entry 15) and src1 issued 2, 1 and 1 times,
               expected 2, 2 and 1
   31  flush   copies reported from every entry of C0 sub-queue 0: 48 readers took 43 copies,
               expected one each
   95  flush   copies reported from every entry of C0 sub-queue 0: 48 readers took 23 copies,
               expected one each
   97  flush   copies reported from every entry of C0 sub-queue 1: 48 readers took 9 copies,
               expected one each
   98  flush   copies reported from every entry of C0 sub-queue 1: 48 readers took 17 copies,
               expected one each

Mutant 92 changes no output. It only differs from the RTL when entry 19 is the first free entry
and neither ``write_valid`` nor ``write_report`` is set. A free entry has ``valid_q`` and
``report_q`` low, and both branches then leave them low, because every departure and lost-copy
term of the other branch is gated by ``valid_q``. The registers that do differ (``issued_q``,
``flushed_q``, the reorder tag, ``copy_q`` and the source ready and shadow bits) are read only
through terms gated by ``valid_q`` or by the entry's own next state, and the entry becomes valid
or reported only by an insertion, which writes all of them. Sign-off proved the same mutant in
sub-queue 0 (number 106, entry 6) equivalent in the same run, and the proof of 92 did not end.
All twelve runs pass with it. In the two later runs (the whole sign-off run on commit 9568d40,
93.3% and 70%, and the run with the new cases), the proof of 106 did not end either, so it is
listed as a survivor; the argument above holds for it unchanged.

Mutant 103 cannot be seen through the top. ``load_q`` of sub-queue 1 is read only by the
broadcast and delayed kinds of a granted, and therefore valid, entry (``pick_load`` of sub-queue
1 is left open). Entry 11 becomes valid only in a fill cycle, so the mutant shows only when
``write_load`` of slot 1 is set in a cycle in which the entry is valid or in the cycle before its
fill. That flag is the slot's ``load`` two cycles earlier, which ``dp_out`` sets only for a
micro-op placed in that slot. The port rule in ``dp_steer`` allows a load sub-queue 0 alone, and
every option needs its sub-queue allowed, so no load is placed in slot 1 and the flag stays low
after reset. At the cluster's own ports ``dq_s1_load`` is free, which is why sign-off's proof
keeps the mutant. All twelve runs pass with it.

The ``hold_count`` survivor cannot be caught by any run of the top's bench. Without its reset,
a flush in one of the last cycles before a core reset leaves a count behind, at most
``FLUSH_HOLD - 1`` = 5 when the flush cycle ends on the first reset edge, and the count goes on
falling in reset. The top's synchronizer holds the
partitions in reset for at least three edges, so the hold lasts at most three cycles (R to R+2)
after the partition leaves reset in cycle R. The first credits are on ``rn_credit`` in R+1,
rename sends in R+2, and the first micro-op is in L in R+3 and in S in R+4, when the hold is
over. A start from all ones counts out within the first reset. At the dispatch's own ports the
mutant shows, with a reset of one cycle followed at once by a micro-op, so sign-off's proof does
not set it aside.

A run at commit e67bf09, with one round of the register sweep and the reset-home case ahead of
it, still left mutants 2 and 97 (96.7% and 90%): register 83 had passed through copy port 0
only, and the homes that the reset case saw moved were only those of the random traffic.

Both bars were already met before (sign-off's lines ``86.667 % (at least 85), 26 of 30 caught``
and ``90 % (at least 70), 18 of 20 caught``), and the new figures are ``100 % (at least 85), 30
of 30 caught`` and ``95 % (at least 70), 19 of 20 caught (1 others proved equivalent)``. The
check itself fails in both runs on its third item alone, "nothing fails under the pending row
tiq_dispatch:mutants: remove the row", so that row is stale. The cluster's pending row for
mutants no longer has a failure under it either.

The top's survivors, and what became of them:

======  ===============================================  =====================================
Mutant  Change                                           Outcome
======  ===============================================  =====================================
3       ``cl_delay`` of C3, even lane: the rotation      caught by the wake-up storms (fill
        test of r6 (``after_pointer[3]``) reads the      run), whose copies now land two a
        odd lane's pointer                               cycle after a lone copy of the other
                                                         parity has set that lane's pointer
15      ``cl_first`` in the full search of C0's even     caught by the lone remote wake-ups
        lane: ``node_found[0][60]`` stuck at 1 in the    (fill run), r122 in C0
        index select, so r122 alone is found as r120
19      ``tiq_clkgate``: ``SE`` of the read clock gate   equivalent, see below
        of C1 sub-queue 1's payload SRAM stuck at 1
27      ``cl_sq`` of C0 sub-queue 1, entry 20: bit 2 of  caught by the readers woken in their
        src0's shadow written as 0 by an insertion       second insertion cycle (cancel run),
        from slot 1                                      entry 20
90      ``cl_first`` in the full search of C2's odd      caught by the lone remote wake-ups,
        lane: ``node_found[1][60]`` stuck at 0, so       r243 in C2
        r241 or r243 alone is never found
94      ``dp_ctab``: the home of r87 is not reset        caught by the reset-home case once
                                                         every home is moved just before the
                                                         reset
101     ``cl_sq`` of C3 sub-queue 0: ``write_held |      equivalent, see below
        write_busy`` stuck at 1 in ``fill``
104     ``cl_sq`` of C3 sub-queue 1, entry 20:           not observable through the top, see
        ``load_q`` loaded in every cycle                 below
109     ``cl_sq`` of C0 sub-queue 0, one entry: the      equivalent, see below
        same term stuck at 1 in its ``fill``
======  ===============================================  =====================================

Each new case was run on its own on sign-off's mutated netlist of the run on commit 29c2b33,
built with the bench of commit d229a04 (mutants 3, 15, 90 and 94) or c582cc0 (mutant 27) and
selected by ``+signoff_mutant``. The unmutated netlist (``+signoff_mutant=150``) passes all twelve
runs with the first and the cancel run with the second, and the five mutants fail their run with
these lines (for mutant 15 the model's source check comes first, then the case's own):

.. code-block:: text

   3   fill    consumer of r6 issued at 13971; its copy pending from 13945, served in rotating
               order at 13945, issues at 13947
   15  fill    micro-op 4819 (tag 353) picked in C0 at 17106 before source r120 was usable there
               consumer of r122 issued at 17108; its copy pending from 17105, served in rotating
               order at 17105, issues at 17107
   27  cancel  reader of the missed load woken in its second insertion cycle, entry 20, issued 1
               times, at 8382, expected once at 8391
   90  fill    consumer of r243 issued at 16394; its copy pending from 16388, served in rotating
               order at 16388, issues at 16390
   94  reset   reader of r87, home C3 disabled, made 0 copies, the first from C-1

The storms missed mutant 3 because the neighbour returns two results a cycle in the order of
issue. The copies of the lowest registers therefore landed one a cycle, each alone on its lane,
and r6 never met another pending register. The mutant changes only the rotation test of r6, and
only while the two lanes' pointers lie on either side of it. Each storm now first sends a lone
copy of the other parity from just past its range, and releases its results one for each
sub-queue of copies in the origin, so that the two streams of copies land together and every
lower register meets higher ones.

The full search of a lane (``u_any``) decides only when no pending register lies at or past the
rotation pointer. The storms reached it with several registers pending, so a fault that shows
for one register alone went unseen (mutants 15 and 90). The lone remote wake-ups write every
register in C0 and C1 and read each once in C2 and in C3, two readers a group from r255 down,
and then do the same with the two pairs swapped. Each copy then lands alone on its lane just
after the lane served the register above it.

The reset-home case already read every register after a core reset, but 200 cycles of random
traffic ran between the register sweep and the reset and wrote r87 back into C3, its reset
home, so the stale home matched. The case now writes residues 0 and 3 in C1 and C2 and
residues 1 and 2 in C0 and C3, and the reset lands among a further round of the latter.

The cancel run had readers in every insertion cycle only in empty sub-queues, and its readers in
every entry were all inserted before the load's wake-up. A reader sent four cycles after the
load is in its second insertion cycle when the wake-up is broadcast, so it enters its entry with
shadow bit 2 set. With the bit lost, the cancel leaves it ready and it issues before the result.
It is sent in one group with the producer that a result tag makes ready for the cancel cycle, so
that the readers sent after it keep their timing. Sent alone a cycle before that producer, it
delayed the producer's reader by a cycle, so that reader was woken in its insertion stage and not
in its entry, and mutant 7 survived (src0 of C2 sub-queue 0, entry 18, never takes sub-queue 1's
grant broadcast as safe). In sub-queue 0 the new reader is older than the reader of the producer
picked in the cancel cycle, which therefore issues two cycles after that producer instead of
one. It also takes the entry after that producer, which moves the two readers sent after it up by
one entry. The round without fillers therefore runs twice, once without it, and the last round,
with 18 fillers, leaves no spare entry and runs without it, so that those two readers still reach
entries 3 to 21 and 4 to 22.

Mutant 19 changes no output. The read gate only stops the clock of the macro's read port, and
the macro reads on an edge only when its own read enable (``ren_in``) is high, which is the same
``pick_valid`` that enables the gate. The extra edges leave ``rdata_out`` as it was, so only the
clock power of the port changes.

Mutants 101 and 109 change no output. With the term stuck at 1, the first free entry takes the
fill fields (``dst_q``, ``dst_v_q``, ``load_q``, ``lat_q``, ``copy_tgt_q`` and ``src_tag_q``)
and is ordered after every other entry in every cycle, not only when a slot arrives. In the RTL
every insertion is already a fill, because ``write_valid`` implies ``write_held`` and
``write_report`` implies ``write_busy``, so the entry that becomes valid or reported is written
and ordered in the same cycle as before. A free entry's fields are read only through the grant
or the report select, which need ``valid_q`` or ``report_q``, and its age bits are all rewritten
by its next fill. Mutant 101 has the term of every entry of C3 sub-queue 0, and mutant 109 that
of one entry of C0 sub-queue 0.

Mutant 104 cannot be seen through the top, for the reason given above for the cluster's mutant
103. ``load_q`` of sub-queue 1 is read only for a granted entry, and ``write_load`` of slot 1
stays low after reset, because the port rule never places a load in sub-queue 1. Loading it in
every cycle therefore loads the same 0 that the fill loads.

The run after them ends with ``96.667 % (at least 85), 29 of 30 caught (0 others proved
equivalent)`` and ``85 % (at least 70), 17 of 20 caught (0 others proved equivalent)``, and its
bench check passed all 16 items. Neither of its two proofs over the survivors finished within 15
minutes, so mutant 19 is counted as a survivor. An earlier run of the same check with the bench
of commit d229a04 proved it equivalent, but left mutant 7 alive for the reason given above.
