Top on the partitions' routed views
===================================

The top was built to GDS for the first time, around views of both partitions' routed databases:
the cluster's route of commit e570c5b and dispatch's route of commit 9dc7003 (flow of commit
86e9e69), with ``make partition-views VIEW_STAGE=6_final`` and ``make tiq_top-final
NUM_CORES=7``. Two runs led to the third, which routed clean and passed its own timing.

First run: reset wire and routed hold
-------------------------------------

Commit 219dda8 routed without a violation (17.5 minutes, 12.5 GB), but two faults came out on
the way. At global route the core reset to dispatch missed by 142 ps:

.. code-block:: text

   u_rst/u_core_sync/stages[1]/QN   951.8   (the synchronizer, at x = 268 um, beside the rst_n pin)
   _2_/Y  INVx11                   1143.6   (the partitions' reset inverter, at x = 79 um)
   rebuffer2863/Y                  1302.1   (back at x = 270 um)
   u_dispatch/rst_n                1322.1   required 1180.2, slack -142.0 ps

The top's one inverter drives all five partitions' ``rst_n``. Wire length does not care where it
stands inside the box of its pins, and the placer left it west of C1, so dispatch's reset ran
190 um out and back. ``flow/tiq_top/place.tcl`` now moves the inverter, and any buffer between
it and the synchronizer, beside the synchronizer after global placement. Its two error branches
(a gate with more than one input on the way, and no synchronizer behind the pin) were seen to
fail on other pins (``lc_cancel`` and ``rn_valid``).

After detailed routing, hold stood at -40.1 ps at SS against +10.0 ps at global route, on the
register port's own paths:

.. code-block:: text

   u_regs/counter[145] -> u_regs/access_wdata[0]/SI   launch clock 610.0, capture 761.0 ps, slack -40.1

The estimates before routing overstate the long clock and data wires across the die, so routed
clocks came up to 160 ps earlier on some leaves than the balance had set them. The ECO stage
stopped on its hold check, as it should. Hold is now repaired to 60 ps (``HOLD_SLACK_MARGIN``,
commit eb67b69), which covers the 50 ps lost.

Second run: routed and timed
----------------------------

Commit eb67b69, with the same views:

.. code-block:: text

   place: _2_ (INVx3_ASAP7_75t_L) moved beside u_rst/u_core_sync/stages[1]
   balance: after the tree, 86 groups from 553.8 to 773.1 ps; 392 delay buffers in the tree
   5_1  setup -31.7 ps (u_dispatch/rn_valid[3]), hold +57.5 ps, 1,696 hold buffers
        M2 18.55%, M3 9.12%, M4 19.80%, M5 4.57%, M6 15.72%, M7 0%; overflow 0
   5_2  violations 2009, 255, 132, 2, 2, 0; 21 min 29 s on 7 threads, 13.4 GB
   5_4  worst slack max -17.6, min +21.1; eco: 95 cells to SLVT; worst slack max +14.5
   6    Design area 75743 um^2 75% utilization

The reset path no longer shows among the worst. The hold repair at the clock tree stopped at
-69.7 ps on ``scan_en`` into the register port's scan enables, a path that sign-off holds
constant in both modes; the repair at global route, with ``scan_en`` low, reached +57.5 ps
against its 60 ps margin, and the routed top kept +21.1 ps.

Sign-off of the second run
--------------------------

``signoff run signoff/tiq_top.toml -j 6`` on commit fa0e1e5, without ``--record`` (the
partitions are not signed off, so ``levels`` must fail):

.. code-block:: text

   PASS  slack        36 of 36 (timed by the partitions' views): setup +12.4 ps at SS,
                      hold +21.1 ps at FF; shift +876.2 ps
   PASS  drc          0 violations (the deck on 217 of 1,083 windows)
   PASS  mutants      86.7% and 80%; two survivors noted, in cl_delay and dp_ctab
   FAIL  levels       no run of the partitions' own had judged these GDS files
   ERROR record       runs/signoff.csv has no row for tiq_top
   FAIL  electrical   slew: 32 pins over 0.32 ns at SS, worst u_ring/rg_in_tag[95]/D 0.418 ns;
                      scan_en at the flush stage's SE pins 0.39 to 0.41 ns at every corner
   FAIL  crossings    79 crossings with no [[crossing]] entry
   FAIL  ir           VSS 7.347% (at most 1.5), 51.4 mV at (267.624, 157.14); VDD 0.94%
   PASS  lvs, routing, grid, clocks, constrained, exceptions, rtl, equiv, sdc, placement,
         power, bench, macros, coverage, gatesim, structure, design, size, corners, parasitics

The top's own cells number 13,764 placed (3,461 synthesized); the core is 75.2% used with the
partitions counted, and the top's own power is 4.63 mW at TT on the workload. The crossings are the register port's request and acknowledge synchronizers, its held address,
data and read data, and the two reset synchronizers. They are now listed in
signoff/tiq_top.toml, and ``--only crossings`` passes on this layout (7 of 7).

The VSS drop sits on one rail: the north strip's first row, whose VSS rail lies 1.04 um above
the partitions. The partitions' grid took a 1.0 um halo, and pdngen dropped every M2 to M5 via
on that rail over the partitions, so it was fed only from the channels 100 um apart. A pdngen
trial on the floorplan counted the vias over dispatch on that rail:

===========================  ===========  ===========
North rail over dispatch     halo 1.0 um  halo 0.8 um
===========================  ===========  ===========
VDD, 157.41 um, V2 to V4     23 each      23 each
VSS, 157.14 um, V2 to V4     0            23 each
===========================  ===========  ===========

The north halo is now 0.8 um (commit 590eda7). The slew misses are long wires that a repair to
the limit itself leaves over it once routed; the top now repairs to 20% under it (commit
189ee05).

Flat timing of the second run
-----------------------------

``make flat-timing`` on the final netlists and SPEFs of all three levels (the cluster's route of
commit e570c5b, dispatch's route of commit 9dc7003 before this session's ECO):

=============  ==============  ==============
Mode, corner   Setup (ps)      Hold (ps)
=============  ==============  ==============
func, SS       -53.7           +14.8
func, FF       +174.9          +1.0
shift, SS      +876.2          +14.8
shift, FF      +998.3          +1.0
=============  ==============  ==============

The setup miss is inside dispatch, ``u_steer/has_room[1]`` to ``u_inbuf/group_uop``, the
partition's own open item. Of the paths across partitions, the worst are the rename link into
dispatch (-7.5 ps, ``rn_uop[150]`` to ``u_inbuf/moved_src``) and the result tags into C1
(-13.7 ps). The rename path starts at a BUFx2 port buffer that drives 29.8 fF with 150 ps of
slew; its input delay counts from a register in C3, the flat design's mean clock arrival, 67 ps
after dispatch's. The budget table (``build/checks/flat/budgets_func_slow.txt``) has 16 of 77
port groups outside their budgets; they are reported, not judged, and the largest are the ring
inputs (-162 ps at C3's ``rg_in_``), the rename link (-154 ps) and the cluster's ``qc_`` outputs
(-76 to -98 ps against 861 ps), which drive the strip's long wires where their own sign-off
assumed 5 fF.

``make clock-skew`` on the same inputs, core_clk arrivals at the clock pins in ps:

============  =====  =========================  =========================
Scope         Pins   SS: mean, spread           FF: mean, spread
============  =====  =========================  =========================
top           881    697.4, 67.3                441.3, 47.4
C0            4,338  765.3, 63.1                457.6, 37.0
C1            4,338  742.1, 63.1                437.8, 37.0
C2            4,338  759.3, 63.1                455.1, 37.0
C3            4,338  750.8, 63.1                455.9, 37.0
dispatch      4,408  729.9, 39.8                431.9, 33.9
skew          22,657 127.5, a miss (100)        64.2 (aim 30)
============  =====  =========================  =========================

The balance had set every group within 18 ps of 773 ps on the estimate. Routed, the top's own
registers came 53 ps before the partitions' mean, because the estimate overstates the top's long
tree wires more than the partitions' short ones. Commit d5c2eeb made the balance count the top's
own groups 55 ps early. A tree-stage trial on this placement set the partitions' groups to 711 to
724 ps and the top's own to 764 to 782 ps on the estimate (377 delay buffers), but the whole run
of commit ad2a429 stopped in the tree stage's hold repair: with the top's registers later, 2,126
endpoints missed hold, ``u_regs/overflow_event`` stayed at -65.6 ps, and the repair reached its
buffer limit (RSZ-0060 after 2,048 buffers). The change was taken back, and the skew stays a miss.

``make scan-sim LEVEL=tiq_top`` on the routed netlists of all three levels passes: 9 chains,
up to 2,833 flops each (C0, C1, dispatch, C2, C3 and 110 of the top's own), 5,730 shifts at
10 ns, every bit compared; 177 s to compile, 1 s to run. The run was not recorded in
runs/signoff.csv; the next run carries the north halo and the slew margin.

Third run: on dispatch's second route
-------------------------------------

Commit 6901cea (north halo 0.8 um, slew repaired 20% under the limit, balance as before), around
views of the cluster's route of commit e570c5b and dispatch's second route (commit e8e15f7 with
the ECO of commit 460d5d1, runs/tiq_dispatch-route2.rst):

.. code-block:: text

   balance: after the tree, 87 groups from 553.7 to 769.1 ps; 397 delay buffers in the tree
   4_1  setup -17.2 ps (u_dispatch/rn_valid[3]), hold +23.2 ps
   5_1  setup -48.8 ps (u_dispatch/rn_valid[3]), hold +56.1 ps, 689 hold buffers; overflow 0
   5_2  violations 1906, 232, 141, 5, 2, 2, 1, 1, 0; 17 min 51 s on 7 threads, 13.6 GB
   5_4  worst slack max -19.7, min +27.1; eco: 205 cells to SLVT; worst slack max +10.9
   6    Design area 75803 um^2 75% utilization

Its sign-off (``signoff run --record`` on commit 111ec6a, runs/signoff.csv) timed setup at +7.4 ps
and hold at +30.5 ps by the views, passed crossings, DRC, LVS, gatesim, mutants and coverage, and
failed electrical (13 pins, scan_en at the flush stage), ir (VSS 5.15% on the south strip's first
rail) and levels (the partitions' runs are OPEN or were not found for this GDS); the first two are
now in signoff/pending. Dispatch's rename-link paths are now the top's worst, since dispatch's own path from
``rn_valid`` into its input buffer misses its budget (runs/tiq_dispatch-route2.rst).

Flat timing on all three levels' final netlists (``make flat-timing``, ``make clock-skew``):

=============  ==============  ==============
Mode, corner   Setup (ps)      Hold (ps)
=============  ==============  ==============
func, SS       -70.2           +11.2
func, FF       +162.5          +0.5
shift, SS      +864.4          +11.2
shift, FF      +992.6          +0.5
=============  ==============  ==============

The worst setup path runs from ``rn_valid[3]`` into dispatch's ``u_inbuf/entry[11]``. In the
flat design the top's input delay counts from the reference register that the sign-off helper
chose, ``u_cluster0/u_sq1/report_q[20]``, clocked at 792.6 ps, 61 ps after dispatch's own mean;
the rest is dispatch's own miss on that path. Which registers the die's budgets should count
from in a flat run was not settled. The clock skew is 115.1 ps at
SS (top registers 689.6 ps mean, partitions 732.0 to 757.8 ps) and 67.1 ps at FF: a miss at SS
against 100 ps, above the aim of 30 ps at both.

