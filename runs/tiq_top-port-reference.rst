Port budgets after the top's routed balance
===========================================

Every level was built again from an empty build folder with ``make tiq_cluster-final
tiq_dispatch-final`` (8 threads each, side by side), ``make partition-views VIEW_STAGE=6_final``
and ``make tiq_top-final``, on the flow, RTL and constraints of commit 8a6d4bf. These are the
steps that ``make signoff`` takes. Both partitions' detailed routes ended with 0 violations, the
cluster's in 1 h 22 min (20.2 GB) and dispatch's in 1 h 34 min (24.7 GB), with the two runs side
by side and a swap file whose use read 0 at every reading taken. The top's detailed route ended with 0 violations in
19 min (12.7 GB).

Cause
-----

``make signoff`` from a clean checkout of commit 12a3ccb failed the top's slack item on paths
from die pins, -1.2 ps at SS from ``fl_valid``. On the build of commit 667b880 the top's ECO had
ended at +11.4 ps, and that build's slack item was not run.
This build shows the same miss, larger. The ECO read +11.6 ps before its swaps and made none,
and sign-off read -9.4 ps:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 48 s
         fail setup/func/SS: -0.009441 ns (at least 0), fl_rob[5] to u_flush/flush_rob[5]$_DFF_P_/D;
         10 of 3559 endpoints miss, by 0.06993 ns in all

The port budgets count from the register whose clock arrival is nearest the mean when the SDC
is read (``at_mean_arrival``). The ECO reads the SDC before its first report. The top's
routed-wire balance (``flow/tiq_top/eco_balance.tcl``) then swaps delay buffers, which moves the
mean, but the budgets keep counting from the register chosen before the swaps. Scratch OpenROAD
sessions on this build, with the wires read before the SDC at both corners, gave these
arrivals at SS:

=============================================  ==============  ============
Figure                                         before balance  after balance
=============================================  ==============  ============
mean clock arrival of the top's registers, ps  752.2           768.6
``u_ring/rg_in_tag[75]``, the ECO's reference  750.0           750.0
=============================================  ==============  ============

So every die-pin path read 18.6 ps better in the ECO than in sign-off, which chooses the
register on the final database (``u_cancel/tag_history[101]`` in its report). The path above
runs through the 16 hold buffers that the tree stage put on it (the top repairs hold 60 ps over
the mark), so it has no slack to spare.

Fix
---

The balance script reads the SDC and the wires again once its swaps are made (commit
4a210d1). The ECO then ran again on the same routed database, and final with it:

.. code-block:: text

   balance: routed, 262 delay buffers swapped, 1 put back, 91 groups from 780.0 to 826.4 ps
   worst slack max -12.1
   eco: round 1, 180 cells to SLVT, worst slack 23.4 ps
   eco: hold slack 39.0 ps after the clock swaps

``signoff run signoff/tiq_top.toml --only slack`` then passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 61 s
   figures: period_ns=1.111 setup_slack_ns=0.025727 hold_slack_ns=0.037641

==================================  ==================  ==================
Figure                              before (8a6d4bf)    after (4a210d1)
==================================  ==================  ==================
ECO's own setup, ps                 +11.6               +23.4
ECO's own hold, ps                  +24.1               +39.0
cells swapped by the ECO            0                   180
sign-off setup at SS, ps            -9.4                +25.7
sign-off hold at FF, ps             +40.2               +37.6
==================================  ==================  ==================

Commit 8a6d4bf had already made the ECO read the wires before the SDC, as sign-off does. Alone
it did not close the miss. On the cluster it moved the reference register from
``u_delay/load_first_valid_q`` to ``u_sq0/src_shadow_q[2][2]``, both within 0.02 ps of the mean,
and the cluster's ECO and slack item gave the figures of its build before, +5.4 ps setup and
+7.8 ps hold. Dispatch's ECO ended at +4.1 ps, and its slack item passed at +4.1 ps setup at SS
and +2.1 ps hold at FF.

Records
-------

The record item compares a run's main figures with runs/signoff.csv, and ``make signoff`` also
failed it at the top (cell area 1675.9 against 1631.9 um2, power 66.567 against 49.644 mW). The
file still held the top's figures committed in 65fa320, and dispatch's committed in 4f657a1 and
33acbd7, before the output stage. The cluster's power had moved from 11.223 to 11.519 mW with
the bench of commit 15d3d55 (its figure was committed in 701386e), whose workload run no
longer cancels discarded load issues (its record item failed in ``--only
placement,power,record``). Each level's figures were renewed
with ``signoff run signoff/LEVEL.toml --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions --record`` (at the top with
electrical and clocks too), on this build, the top's after commit 4a210d1. Every check in those runs passed.

At the top, power counts each hardened partition at the power of its own best earlier run on
the same GDS. The recording run found none, since no partition run had yet read the GDS, and it
gave 5.564 mW for the top's own cells alone. After ``--only power,lvs`` runs of both partitions
(LVS 7 of 7 items each), ``signoff run signoff/tiq_top.toml --only power --record`` counted each
cluster at 11.52 mW and dispatch at 14.95 mW, and recorded 66.585 mW. In a whole run the
partitions' whole runs come first, and the figure should agree within the record's 2%.

=================  ==================  ==================  ======================
Figure             recorded before     this build          committed in
=================  ==================  ==================  ======================
top cell area      1631.9 um2          1675.7 um2          65fa320
top power          49.644 mW           66.585 mW           65fa320
top setup at SS    +7.4 ps             +25.7 ps            65fa320
dispatch cells     61,214              64,959              4f657a1
dispatch power     14.025 mW           14.945 mW           33acbd7
dispatch setup     -27.4 ps            +4.1 ps             33acbd7
cluster power      11.223 mW           11.519 mW           701386e
=================  ==================  ==================  ======================

Not run
-------

``make -k checks`` on this build after commit 4a210d1 (``make checks`` stops at the cluster's
utilization miss, which has its own pending row) gave:

.. code-block:: text

   skew: PASS core_clk skew 69.2 ps at slow over 23201 clock pins, limit 100 ps, aim 30 ps
   skew: PASS core_clk skew 80.7 ps at fast over 23201 clock pins, limit 100 ps, aim 30 ps
   flat: FAIL setup func at slow, worst slack -19.2 ps
   flat: PASS hold func at fast, worst slack 2.1 ps
   flat: u_dispatch  rn_     input    316       560    -138.8     -10.4     -15.2      32.1  rn_uop[72]; 48 open
   flat: u_cluster3  res_    input     18       505     -24.8     -26.2     -19.2     105.8  res_tag[9]

Flat setup still misses only on die-pin paths, for the cause in runs/flat-port-derate.rst, and
the pending row ``flat_setup`` now gives this build's figures. Shift mode passes, setup +864.1
ps at SS and hold +2.1 ps at FF. The SRAM power check failed, since it reads the cluster's
whole sign-off run, which was not made.

Whole run at the top
--------------------

``signoff run signoff/tiq_top.toml --out build/signoff/tiq_top.full -j 8`` on this build after
commit 4a210d1 ended OPEN, with levels as its one open item:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 37 s
   PASS  power        4 of 4 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 3076 s
   PASS  drc          3 of 3 items passed, 3471 s
   OPEN  levels       0 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN tiq_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

IR drop was 1.08% on VDD and 0.56% on VSS, and mutants 100% and 85% (30 of 30, 17 of 20, with
101, 104 and 109 surviving). Levels found only the partitions' ``--only power,lvs`` runs, which
are PARTIAL.

Not run
-------

No whole sign-off run was made at the partitions on this build. Their gatesim, mutants, DRC,
IR, equivalence, structure, crossings and clocks did not run.
