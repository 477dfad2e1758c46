Dispatch: budgets from the top, a wider ECO and a second route
================================================================

The first routed sign-off of dispatch (runs/tiq_dispatch-route.rst) missed setup by 74.7 ps,
and its worst groups by start and end register were led by two input ports:

.. code-block:: text

   -74.7   984  fl_rob -> u_inbuf/entry
   -60.0    28  qc_c3_fc_busy -> u_steer/held_pres
   -58.1   288  qc_c3_fc_busy -> u_inbuf/group_uop
   -48.3   338  u_steer/has_room -> u_out/slot
   -41.7    14  u_steer/keep_home -> u_out/slot

Budgets
-------

Both port budgets were set for the far end of the north strip. The flush stage stands right
above dispatch's ``fl_`` pins, so dispatch now takes 200 ps for them in place of 350. In the flat
timing of the first routed top (runs/tiq_top-route2.rst), the clusters' ``qc_`` returns reached
dispatch at most 414 ps after its mean clock arrival, so the top's share of them is cut from 250
to 200 ps and dispatch takes 500 ps in place of 550; the cluster keeps its 811 ps (doc/floorplan.rst,
Partition budgets). A first version of the change (commit aff239c) took the 50 ps from the
cluster's share instead, on the cluster's own sign-off (its ``qc_`` outputs left by 213 ps with
5 fF of load); the flat timing showed them 76 to 98 ps later than that once loaded by the strip's
wires, and the cluster's budget went back. In the flat timing ``fl_`` reached dispatch 3.0 ps
inside its new budget, and the flat paths through both ports stay positive (+86 and +135 ps or
more).

ECO
---

The setup ECO took one path an endpoint in eight rounds, which left the second and third paths
of the steering stage with LVT cells. It now takes three paths an endpoint in up to twelve
rounds, leaves a cell whose pins have less than 5 ps of hold slack, and leaves clock gates
(commits 4038a7c, a61f372, c347244). Asking for a pin's hold slack while the paths were held
stopped OpenROAD with signal 6, so the cells are gathered first.

Trial on the first route
------------------------

The new ECO ran on a copy of the first route's filled database with the new budgets, then the
flow's final stage (outside make, in a scratch build), and sign-off on commit fa0e1e5:

.. code-block:: text

   5_4  worst slack max -144.9, min +7.3, tns -88572.2   (flow's extraction, new budgets)
        eco: round 1, 5587 cells to SLVT, worst slack -81.4 ps
        eco: round 12, 146 cells to SLVT, worst slack -39.9 ps
        eco: 0 cells kept for hold; 6845 cells swapped; worst slack min +1.0
   OPEN  slack       setup/func/SS -39.9 ps, u_steer/has_room[1] to u_inbuf/group_uop[256];
                     531 of 8816 endpoints miss, by 7.455 ns in all
   OPEN  electrical  slew: the same 87 copy-table pins, up to 0.364 ns
   PASS  lvs, equiv, rtl, ir, power, bench, grid, crossings, structure, placement, parasitics

The machine stopped that sign-off run (out of memory, 21.7 GB, beside dispatch's second
detailed route), so drc, gatesim, mutants, coverage and the later checks did not run and no
verdict was given. The input ports are gone from the worst paths; what is left is steering.

Second route
------------

Commit e8e15f7 (the new budgets, and slew repaired to 20% under the limit) was taken through
``make tiq_dispatch-final NUM_CORES=8`` from synthesis:

.. code-block:: text

   3_4  repair: 1141 buffers on 780 nets (slew), worst slack -62.1 ps
   3    Design area 8048 um^2 47% utilization; placed worst -62.0 ps,
        u_inbuf/moved -> u_steer/held_pres, 19 cells deep
   4_1  setup -40.8 ps after 1012 rounds (56 min 41 s), 491 hold buffers, hold +10.0 ps
   5_1  setup -67.7 ps, hold +10.0 ps; M2 60.12%, M3 61.41%, total 46.39%, overflow 0
   5_2  violations 44254, 17286, 16549, 2596, ... 2, 0: 1 h 14 min on 8 threads, 24.6 GB
   5_4  worst slack max -96.6, min +4.4 (flow's extraction)
        eco: round 1, 6080 cells to SLVT, worst slack -57.1 ps
        eco: round 12, 34 cells to SLVT, worst slack -35.6 ps
        eco: 0 cells kept for hold; 6984 cells swapped; worst slack min +0.5, tns -5736.5
   6    Design area 8250 um^2 48% utilization

The route lost 29 ps against global route (45 ps on the first), and the ECO took back 61. The
ECO's stage ran from commit 460d5d1's ``flow/lib/eco.tcl``, the version with the cells gathered
first; every earlier stage's inputs are the same in both commits. The hold guard kept no cell,
yet hold fell from +4.4 to +0.5 ps: each cell was judged alone, and several swaps on one short
path add up.

The layout picture (runs/tiq_dispatch-routed.png) is the flow's own image of this route. Its
south-east quarter holds little logic, so the 48% of the outline that cells fill is not spread
evenly; which units the placer drew away from it was not read.

Sign-off of the second route
----------------------------

``signoff run signoff/tiq_dispatch.toml -j 4 --record`` on commit 111ec6a, after the slew row
was taken off the pending list. The first start of this run showed ``electrical`` failing on
that stale row and was stopped; the second was stopped by the machine for memory beside the
top's detailed route:

.. code-block:: text

   OPEN  slack       setup/func/SS -36.9 ps, rn_valid[3] to u_inbuf/entry[11][6];
                     570 of 8816 endpoints miss, by 6.72 ns in all; hold +0.5 ps at FF
   PASS  electrical  (slew passes: the 87 copy-table pins are gone)
   PASS  lvs, drc, ir (0.459%), power (14.09 mW), gatesim, mutants (100%, 95%),
         coverage (lines 100%, branches 98.7%), equiv, rtl, crossings, bench and the rest
   SIGNOFF OPEN tiq_dispatch

===========================  =================  =================
Figure                       First route        Second route
===========================  =================  =================
sign-off setup, SS           -74.7 ps           -36.9 ps
failing endpoints            1,924              570
TNS                          53.75 ns           6.72 ns
hold, FF                     +1.0 ps            +0.5 ps
slew over the limit          87 pins            0
verdict                      FAIL               OPEN
===========================  =================  =================

``make scan-sim LEVEL=tiq_dispatch`` on the routed netlist passes, 8 chains of 551 flops. The
SLVT share of this netlist was not counted.

