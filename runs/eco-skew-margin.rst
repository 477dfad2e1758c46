Partitions rebuilt, and the clock-buffer swaps with a margin
============================================================

The build machine was replaced between sessions and no build folder was left, so both partitions
ran again from committed files in a clean build folder: ``make tiq_cluster-cts``, ``-route`` and
``-final`` with ``NUM_CORES=6``, and the same for dispatch with ``NUM_CORES=8``, side by side from
two clean checkouts. The stages up to the ECO ran on the inputs of commit e80b6c0; the ECO and
final stages on those of commit 30ed382.

The runs repeat
---------------

With the thread counts pinned, the clock-tree and global-route figures that the earlier records
hold came out the same to the last digit (earlier stages' figures were not compared):

.. code-block:: text

   cluster   4_1  setup -1.227 ps (518 endpoints), 3,422 hold buffers   runs/tiq_cluster-route5.rst
             5_1  setup -5.648 ps (713 endpoints)
   dispatch  4_1  setup -40.783 ps, 491 hold buffers                    runs/tiq_dispatch-route2.rst
             5_1  setup -67.708 ps; total routing use 46.39%, overflow 0

The detailed routes ran side by side this time and took longer: the cluster's 2 h 37 min on 6
threads (1 h 14 min before, alone), with a peak of 20.9 GB; dispatch's is below. While both
routed, the machine had 3 to 4 GB of memory left.

The swaps aim past zero
-----------------------

The cluster's ECO had stopped once its own extraction read +1.0 ps, and sign-off's read -0.8 ps
on the same path (runs/eco-clock-skew.rst). The clock-buffer swaps (``flow/lib/eco_skew.tcl``,
commit acf2d3a) now run with each clock's setup uncertainty raised by 4 ps, read from the level's
constraints and put back after the phase, for up to ten rounds and 5,000 trials (six rounds
before, without a limit on trials). The ECO stage's two hold guards became one procedure (commit
30ed382).

Cluster, ECO of commit 30ed382 (``5_4_eco.log``):

.. code-block:: text

   5_4  worst slack max -10.0, min +11.2, tns -127.8      (flow's extraction)
        eco: round 1, 617 cells to SLVT, worst slack -0.9 ps
        eco: round 2, 11 cells to SLVT, worst slack -0.9 ps
        eco: hold slack 10.0 ps after the threshold swaps
        eco: skew with 4 ps more uncertainty, worst slack -4.9 ps, tns -29.2 ps, hold 10.0 ps
        eco: skew round 1, 14 clock buffer moves tried, 7 kept; worst slack 1.7 ps, tns 0.0 ps,
             hold 7.8 ps
        eco: skew, 7 clock buffers swapped in 14 trials; worst slack 5.7 ps with the
             constraints' uncertainty
        eco: 635 cells swapped to another threshold flavour
   6    Design area 7555 um^2 54% utilization

``signoff run signoff/tiq_cluster.toml --only slack -j 4`` on commit 30ed382, in a folder of its
own:

.. code-block:: text

   FAIL  slack   36 of 37 items passed
                 fail pending/*: nothing fails under the pending row tiq_cluster:slack: remove the row
   figures: period_ns=1.111 setup_slack_ns=0.005437 hold_slack_ns=0.007814

Setup passes at +5.4 ps and hold at +7.8 ps; the item failed only on its pending row, which was
then removed (commit 8a647d2). Sign-off's worst setup slack is 0.3 ps below the flow's
(+5.7 ps); whether both are on the same path was not read.

``make tiq_cluster-layout-check``: utilization 53.8% (7,555 of 14,050 um2), still a miss against
48% within 3 points; all 525 ports on their edges; SLVT 7.3% (4,381 of 59,725 cells).

The hold guard fails on a bad input
-----------------------------------

The ECO's swap step ran on a copy of the cluster's routed database and extraction, outside the
build, with ``ECO_HOLD_FLOOR=1000`` (the guard's floor in ps; the flow leaves it at 0 and refuses
a negative one):

.. code-block:: text

   eco: 0 cells kept for hold
   Error: eco.tcl, 118 eco: hold slack 10.0 ps after the threshold swaps, under 1000.0 ps

Both calls of the guard run this one procedure; the call after the clock swaps was not itself
made to fail.

Cluster sign-off
----------------

``signoff run signoff/tiq_cluster.toml -j 4 --record`` on commit 8a647d2, after the pending row
went (4,502 s, beside dispatch's route and ECO):

.. code-block:: text

   PASS  slack       36 of 36 items: setup +5.4 ps func/SS, hold +7.8 ps func/FF (+19.0 ps at SS)
   PASS  electrical, parasitics, corners, lvs, equiv, rtl, grid, macros, crossings, exceptions,
         constrained, clocks, sdc, routing, coverage (lines 100%, branches 97.8%), bench, power
         (11.22 mW), drc (the deck on 36 of 150 windows), ir (0.376%, 2.63 mV), gatesim,
         mutants (93.3%, control 75.0%), placement, size, structure, design, lock
   N/A   frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS tiq_cluster: 27 passed

Clock skew inside the cluster 63.1 ps, latency 302.7 ps at SS. Seven mutants survived (two of
all kinds, five of control, in ``cl_source.sv`` and the insertion writes of ``cl_sq.sv``); the
check passes its bars, and no test was added for them in this session.

Dispatch, not ended
-------------------

Dispatch's detailed route ended with 0 violations after 2 h 46 min on 8 threads (1 h 14 min
alone before), peak 25.1 GB. Its ECO (commit 30ed382) repeated the threshold swaps of the
second route to the digit (12 rounds, -35.6 ps, hold +0.5 ps), then:

.. code-block:: text

   eco: skew with 4 ps more uncertainty, worst slack -39.6 ps, tns -7996.4 ps, hold 0.5 ps
   eco: skew round 1 (02:44:14), 168 clock buffer moves tried, 83 kept; worst slack -34.3 ps,
        tns -3769.3 ps, hold 0.5 ps
   eco: skew round 2 (02:58:14), 134 clock buffer moves tried, 15 kept; worst slack -31.4 ps,
        tns -2928.0 ps, hold 0.5 ps

With the 4 ps taken off, that is -27.4 ps after two rounds, where the swaps without a margin
reached -27.4 ps after six. A trial takes about 6 s on dispatch (one timing update after a clock
buffer's swap, at three corners): round 2's 134 trials took 14 minutes (round 1's start was not
logged), and the limit of 5,000 trials does not bound the stage's length there. The stage had not ended when
this was written, and dispatch had no final database, views or sign-off run on this machine.
Its third round ended at 03:10:10: 125 moves tried, 3 kept, worst slack still -31.4 ps (with the
margin), TNS -2867.7 ps, hold +0.6 ps.

From commit f093cc7 on, a round that raises the worst slack by less than 0.5 ps ends the phase.
On the figures above, dispatch's phase would end after its third round; that has not been run.
The cluster's phase ended after its first round on reaching positive slack, which the rule does
not touch, but the script's content changed, so the cluster's ECO and final stages run again
under make, and its sign-off run (commit 8a647d2) is on the database before that change.

The rerun with the round rule
-----------------------------

``make tiq_cluster-final NUM_CORES=6`` and ``make tiq_dispatch-final NUM_CORES=8`` at commit
9568d40 ran both ECO and final stages again on the routed databases above, side by side. The
cluster's ECO repeated its figures to the digit (one round of clock swaps, 7 kept, +5.7 ps with
the constraints' uncertainty, hold +7.8 ps), in about 11 minutes (04:22 to 04:33). Dispatch's repeated its threshold
swaps (-35.6 ps, hold +0.5 ps) and then:

.. code-block:: text

   eco: skew round 1 (05:25:16), 168 clock buffer moves tried, 83 kept; worst slack -34.3 ps, ...
   eco: skew round 2 (05:43:41), 134 clock buffer moves tried, 15 kept; worst slack -31.4 ps, ...
   eco: skew round 3 (05:59:09), 125 clock buffer moves tried, 3 kept; worst slack -31.4 ps,
        tns -2867.7 ps, hold 0.6 ps
   eco: skew, 101 clock buffers swapped in 309 trials; worst slack -27.4 ps with the
        constraints' uncertainty

The round rule ended the phase after round 3, as expected. The stage took about 1 h 38 min
(04:21 to 05:59): the threshold swaps about 30 minutes, and the first round of clock swaps 25 to
33 minutes (its start was not logged), beside the cluster's sign-off run.

The views of both partitions were written from these final databases, one OpenSTA session a
corner (``make build/views/<level>_<corner>.lib VIEW_STAGE=6_final``).

Whole sign-off runs on this build
---------------------------------

``signoff run signoff/tiq_cluster.toml -j 4 --record`` on commit 9568d40 gave SIGNOFF PASS
(27 passed, 1 h 35 min, with a 5-minute pause when memory ran short), with the same figures as
the run on commit 8a647d2: setup +5.4 ps at SS, hold +7.8 ps at FF, power 11.22 mW, IR 0.376%.
Its mutants came out at 93.3% and 70.0% (14 of 20 in control, the bar being 70%): mutant 106,
proved equivalent in the earlier run, was left undecided this time.

``signoff run signoff/tiq_dispatch.toml -j 4 --record`` on commit c2feffd (the same RTL and
layout, with the bench's new cases) is dispatch's first whole run to end, in 1 h 32 min:

.. code-block:: text

   OPEN  slack  setup/func/SS: -0.027366 ns, u_steer/has_room[5]$_SDFF_PN1_/QN to
                u_out/slot[493]$_SDFF_PP1_/D; 423 of 8816 endpoints miss, by 3.382 ns in all
   SIGNOFF OPEN tiq_dispatch (not signed off): 25 passed; open: slack

=============  ==============================================
Item           Dispatch, this run
=============  ==============================================
Setup, SS      -27.4 ps (423 endpoints, 3.38 ns in all)
Hold           +0.56 ps, the lowest over the modes and corners
IR drop        VDD 0.437%, VSS 0.452% (limit 0.5%)
Power          14.02 mW (TT, ``test=workload``)
Coverage       100% of lines, 98.7% of branches
Mutants        100% (30 of 30), 95% in control (19 of 20)
DRC            pass, on 39 of 195 windows
=============  ==============================================

Every other item passed, so slack is dispatch's one open item (signoff/pending).

The cluster's mutants with the new bench
----------------------------------------

``signoff run signoff/tiq_cluster.toml --only lock,design,bench,mutants,coverage -j 3`` on commit
c2feffd, whose cancel and flush runs have the new cases for the seven survivors
(doc/testbench.rst, section Mutants), drew the same 50 mutants and caught 100% (30 of 30) and 85%
in control (17 of 20). Mutants 25, 31, 95, 97 and 98 are caught; 92, 103 and 106 survive, and
doc/testbench.rst gives the reason that none of them can be seen at the top's pins.
