Dispatch: the output stage
==========================

Dispatch's whole sign-off run on commit c2feffd was OPEN on setup alone, -27.4 ps at SS. A
scratch OpenROAD session on its routed database (with its SPEF, not committed) split the failing
register-to-register endpoints by start and end:

.. code-block:: text

   WORST slot        -27.4 ps  from u_steer/has_room[5]  to u_out/slot[493]      128 failing endpoints
   WORST group_uop    -8.1 ps  from u_steer/keep_home[5] to u_inbuf/group_uop[301]  28 failing endpoints
   WORST s_valid      -1.6 ps  from u_steer/has_room[5]  to u_steer/s_valid[0]      2 failing endpoints
   WORST count        +2.4 ps, head +3.8 ps, rn_credit +6.7 ps

The rest of the 423 endpoints started at ports: 202 at ``qc_c3_fc_busy`` through ``go`` into the
lookup stage (-21.8 ps) and 59 at ``rn_valid`` into the input buffer (-19.3 ps). The
same-cycle restructuring of runs/tiq_dispatch-rtl-same-cycle.rst had not shortened the grant,
so the plan changed.

Changes
-------

- The plan gained an output stage O between steering's grant and the ``dq_`` flops (the
  specification's Dispatch pipeline section). Rename to ``dq_`` takes 4 cycles instead of 3,
  the timers' figures from ``dq_`` on are unchanged, and a flush removes younger micro-ops and
  copies from O, gives their entries back and clears the removed copies' presence bits. The
  changed plan was reviewed again, and its three findings and their fixes are rows O-1 to O-3 of
  the design review. The main one moved the copies' table writes back to their S cycle, which
  kept a second bypass out of the grant's path.
- ``go`` takes the clusters' flushed-copy reports from its report flop alone (commit 964e362).
  The bench checks the reliance at the pins with readers that wait through queued reports, and
  the planted fault ``report_gap`` is caught (doc/testbench.rst).
- ``advance`` takes the all-granted test from the free bits beside the grant (commit 964e362).
  A Yosys equivalence check of ``dp_steer`` with and without this change alone (``equiv_simple
  -seq 1``, ``equiv_status -assert``, outside the repository) passed.
- The input buffer forms each entry's write for every lane ahead of ``rn_valid`` (commit 20a9411).
- The O stage itself: commits 5186951 and 940b321. Both protocol models hold the O stage and pass
  (doc/protocol_models.rst), and the bench moved its timing by one cycle (doc/testbench.rst).

Synthesis
---------

Slack in ps at SS from a scratch OpenSTA script on ``1_2_yosys.v`` (LVT, RVT and SLVT, ideal
clocks, no wires), as in runs/tiq_dispatch-rtl-same-cycle.rst. The first column is that
record's "Input only" synthesis of commit 55b3398 on an unmerged branch, whose RTL commit 20a9411
took over unchanged. The second is a synthesis of commit 20a9411 with ``go`` taken from the
report flop and without the all-granted test, a step that no commit holds alone (commit 964e362
added both). The third is commit 940b321. These figures are about 130 ps below the routed ones on
the grant's path, and differences under 25 ps are noise.

===============================  ==============  ==============  ==============
Path                             55b3398         20a9411 and go  commit 940b321
                                 (input buffer)  from the flop   (O stage)
===============================  ==============  ==============  ==============
has_room to u_out/slot           -177.9          -169.2          +82.2 into O
keep_home to u_out/slot          -184.0          -183.7          +78.8 into O
O registers to u_out/slot        n/a             n/a             +611.4
register to u_inbuf/group_uop    -199.0          -223.2          -136.1
register to u_inbuf/count        n/a             -213.3          -120.6
qc_c3_fc_busy to group_uop       -10.3           no path         no path
rn_valid to u_inbuf/entry        +189.5          +189.5          n/a
Cells                            63,606          63,832          64,959
===============================  ==============  ==============  ==============

The grant now ends at a few flops of O, and the slot multiplexers sit after them. The path into
the lookup stage's registers through ``advance`` is the worst left at synthesis.

Placement
---------

``make tiq_dispatch-final NUM_CORES=6`` on commit 940b321 in a build folder of its own. The
placement repair's last row, against that of the routed build of commit 9568d40:

.. code-block:: text

   O stage:  final | 0 | 2152 | 99 | 6 | 152 | +0.2% | -10.551 | -27526.6 | -212.4 |   85 | u_inbuf/entry\[5\]\[62\]$_DFFE_PP_/D
   9568d40:  final | 0 | 2179 | 77 | 7 |  95 | +0.2% | -62.115 | -34318.8 | -48590.1 | 1861 | u_ctab/home\[114\]\[0\]$_SDFFCE_PN0P_/D
   Design area 8459 um^2 49% utilization   (9568d40: 8048 um^2, 47%)

At placement the worst setup slack rose from -62.1 to -10.6 ps and the failing endpoints fell
from 1,861 to 85. The worst is now rename's data into the input buffer's entries.

The tree stage took 37 minutes on 6 threads (1 h 34 min on 8 before, when its repair had far
more to do). Its setup repair's last row, against that of commit 9568d40:

.. code-block:: text

   O stage:  final | 0 |  752 | 27 | 4 | 108 | +0.0% | -13.520 | -40687.3 |  -1503.7 |  278 | u_inbuf/group_uop\[207\]$_DFFE_PP_/D
   9568d40:  final | 0 | 1269 | 68 | 9 | 210 | +0.1% | -40.783 | -44422.2 | -28414.0 | 1470 | u_out/slot\[493\]$_SDFF_PP1_/D
   worst slack min 10.0

The worst path left is the lookup stage's load through ``advance``, the path that synthesis had
shown.

Routing and ECO
---------------

Global routing had no overflow. Its setup repair ended at -25.3 ps with 642 failing endpoints
(TNS -8.53 ns), the worst again the lookup stage's load (``u_inbuf/group_uop``), and hold at
+10.0 ps. A probe of ``5_1_grt.odb`` split the misses by endpoint group:

.. code-block:: text

   WORST group_uop    -26.2 ps  from u_steer/has_room[1]$_SDFF_PN1_/QN to u_inbuf/group_uop[117]$_DFFE_PP_/D   286 failing
   WORST steer        -23.3 ps  from u_steer/has_room[3]$_SDFF_PN1_/QN to u_steer/add_home[6][3]$_SDFFE_PP0N_/D  184 failing
   WORST ctab         -21.3 ps  from u_steer/has_room[7]$_SDFF_PN1_/QN to u_ctab/last_cluster[4]$_DFF_P_/D       35 failing
   WORST inbuf_entry  -16.8 ps  from rn_valid[2] to u_inbuf/entry[4][9]$_DFFE_PP_/D                          122 failing
   WORST slot          42.1 ps  (the output stage's slots no longer fail)

The first detailed route was ended by the kernel's out-of-memory killer at 24.3 GB, with a bench
build and two of sign-off's equivalence proofs (12.6 and 6.3 GB) beside it. It was run again from
the saved global route (``do-5_2_route`` onward) and ended with 0 violations after 2 h 57 min on 8
threads, at a peak of 24.7 GB.

The routed database read -71.0 ps of setup slack (TNS -8.56 ns) and +6.9 ps of hold in the ECO's
own extraction. Its threshold swaps took the slack to +3.7 ps in twelve rounds, 2,636 cells in
the first. The clock-buffer swaps, aimed 4 ps past zero, kept one of four trials:

.. code-block:: text

   eco: round 1, 2636 cells to SLVT, worst slack -16.1 ps
   eco: round 12, 13 cells to SLVT, worst slack 3.7 ps
   eco: skew, 1 clock buffers swapped in 4 trials; worst slack 4.1 ps with the constraints' uncertainty
   eco: hold slack 2.1 ps after the clock swaps
   eco: 2952 cells swapped to another threshold flavour

=====================================  ==================  ==================
Figure                                 commit 9568d40      output stage
=====================================  ==================  ==================
setup after the tree, ps               -40.8               -13.5
setup after global route, ps                               -25.3
setup, routed, before the ECO, ps                          -71.0
setup after the ECO, ps                -27.4               +4.1
hold after the ECO, ps                 +0.6                +2.1
detailed route                         0 violations        0 violations
=====================================  ==================  ==================

The first column is from dispatch's whole sign-off run on commit c2feffd (runs/eco-skew-margin.rst).
The ECO's slack is the flow's own extraction, which read 1.8 ps more than sign-off did on the
cluster, and here 2.6 ps more (+4.1 against sign-off's +1.5 ps, section Sign-off).

``make tiq_dispatch-layout-check`` on the final database:

.. code-block:: text

   layout: PASS utilization 50.2% (8682 of 17301 um2) for a target of 52%
   layout: PASS all 1197 ports on their edges
   layout: PASS SLVT 8.8% of 67674 cells (L 60891, SL 5986, R 797), limit 28%

The build before was at 47.7%, outside the target's 3 points. The layout picture
(runs/tiq_dispatch-output-stage.png) is the flow's own image of the routed database.

Bench
-----

On the merged branch (commit 281cef0), ``signoff run ... --only lock,design,bench`` passed at the
top (16 of 16 items, within the 40 s that sign-off notes as the bench's budget) and at dispatch
(15 of 15, whose twelve runs took 51 s). Other runs of the same bench took 43 to 50 s. All ran
beside two flows, and the time of a quiet run was not measured. Two of the planted faults were run again on the O stage and caught
(``cancel_voids_safe`` and ``ring_kill``), and the other 29 were not run again.

Not done
--------

- Neither protocol model checks the entries that a flush gives back from O. The pipeline model
  has no flush, and the copy protocol model has no sub-queue accounting.
- The new pipeline model checks of ``pend`` and of the ready vector before a ``da_`` clear were
  not shown to fail on a bad input.
- A removed slot still loads its fields into the ``dq_`` flops with its valid bit low.

Sign-off
--------

``signoff run signoff/tiq_dispatch.toml --out build/signoff/tiq_dispatch.full -j 4`` ran on
commit bccb6c7 with this build. Every timing item passed, setup +1.5 ps at SS and hold +2.1 ps at
FF in functional mode, so the slack item failed only on the pending row that the run before had
needed:

.. code-block:: text

   FAIL  slack        30 of 31 items passed, 2962 s
         fail pending/*: nothing fails under the pending row tiq_dispatch:slack: remove the row

That row was removed in commit 70c9004. Lock, placement, size, structure, design, grid, LVS,
equiv, crossings, electrical, parasitics, corners, coverage, exceptions, constrained, clocks,
sdc, routing and bench (15 of 15, runs 49 s) passed. After 1 h 17 min, with the top's six flat
timing sessions started beside it, the kernel's out-of-memory killer ended the run (``Killed
process 19468 (python3) ... anon-rss:22137104kB``), so gatesim, mutants, DRC, IR, power and the
items after them have no result, and the run has no verdict.

With the row removed, ``signoff run signoff/tiq_dispatch.toml --only slack --out
build/signoff/dp-slack -j 4`` on commit 70c9004 and the same build passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 472 s
   figures: period_ns=1.111 setup_slack_ns=0.001541 hold_slack_ns=0.002128

Dispatch's setup is therefore closed in sign-off. Its gatesim, mutants, DRC, IR and power items
still need a run that ends.
