Top: clock balance on mean insertion and on the routed wires
============================================================

The top of runs/tiq_top-route4.rst (build of commit 9eae101) left two clock misses. The project's
flat skew check gave 114.1 ps at SS against the specification's 100 ps, and sign-off's clocks
item failed on the clock slew at TT:

.. code-block:: text

   skew: FAIL core_clk skew 114.1 ps at slow over 22657 clock pins, limit 100 ps, aim 30 ps
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 72.89 ps (at most 60), u_ring/rg_in_tag[131]$_DFF_P_/CLK; 18 of 960 pins over

The top was rebuilt from its tree stage on the same partition views with ``make tiq_top-final
NUM_CORES=6`` on commit 911e857.

Causes
------

A scratch OpenROAD session on the routed top (not committed) timed the balance's 85 groups of
sinks twice, on the placement estimate that the tree stage uses and on the extracted wires. The
groups moved by -46 to +15 ps between the two, so a balance within 18 ps at placement spread
to 62 ps after routing. The partitions also counted a clock insertion that was too small. The
balance took the midpoint of the timing model's earliest and latest insertion, while the mean
over the cluster's registers, timed on its routed database, is 13.5 ps later (295.3 against
281.8 ps at SS with the late derate). Dispatch's midpoint was within 1.6 ps of its mean.

The slew came from a balance buffer. ``clock_balance_743573``, a BUFx2, drove ten ring
registers over 15.5 fF of pins and wire, one of them 44 um away.

Fixes
-----

- ``flow/lib/insertion.tcl`` writes each partition's mean insertion at SS from its routed
  database, and the tree stage's balance reads it (``flow/tiq_top/balance.tcl``).
- The first delay buffer of a group of registers is a BUFx4f. Later rounds delay that buffer's
  input with BUFx2s, as before.
- The ECO stage balances the groups again on the extracted wires (``flow/tiq_top/eco_balance.tcl``).
  It swaps each group's own delay buffers one threshold flavour at a time toward the median of the
  five partitions, and it puts back a swap that overshoots, takes hold under 5 ps or makes the
  worst setup slack worse. The swaps keep every wire in place.

Figures
-------

.. code-block:: text

   balance: 523 delay buffers in the tree
   4_1   hold repair: 193 buffers, ended at +3.7 ps, short of the 60 ps margin (RSZ-0064)
   5_1   setup -46.9 ps at u_dispatch/rn_valid[3] after repair; 943 hold buffers, hold +49.0 ps
   5_2   40 min 13 s on 6 threads, 12.0 GB; 0 violations
   5_4   worst slack max -28.5, min +18.9 (flow's extraction)
         balance: routed, 85 groups from 752.0 to 828.3 ps, partitions 809.2, 794.3, 798.0, 807.5, 782.8
         balance: routed, 246 delay buffers swapped, 2 put back, 85 groups from 766.3 to 808.7 ps,
                  partitions 800.6, 794.3, 798.0, 798.9, 796.8
         eco: round 1, 251 cells to SLVT, worst slack 2.6 ps
         eco: skew, 1 clock buffers swapped in 1 trials; worst slack 7.6 ps
         eco: hold slack 26.6 ps after the clock swaps
   6     Design area 75863 um^2 75% utilization

``make clock-skew flat-timing tiq_top-layout-check`` on the new build:

.. code-block:: text

   skew: scope       pins       count earliest     mean   latest   spread
   skew: top         register     881    720.6    743.7    762.6     42.1
   skew: u_cluster0  register    4338    722.1    763.4    785.2     63.1
   skew: u_cluster1  register    4338    718.7    760.0    781.7     63.1
   skew: u_cluster2  register    4338    721.8    763.1    784.8     63.1
   skew: u_cluster3  register    4338    720.9    762.2    784.0     63.1
   skew: u_dispatch  register    4408    742.6    769.1    799.7     57.1
   skew: PASS core_clk skew 81.0 ps at slow over 22657 clock pins, limit 100 ps, aim 30 ps
   skew: PASS core_clk skew 89.9 ps at fast over 22657 clock pins, limit 100 ps, aim 30 ps
   flat: FAIL setup func at slow, worst slack -36.2 ps
   flat: PASS hold func at slow, worst slack 0.7 ps
   flat: u_dispatch  rn_     input    316       560    -133.9     -24.7     -36.2      29.0  rn_uop[311]; 48 open
   flat: u_cluster3  res_    input     18       505     -25.9     -26.2     -14.0     107.6  res_tag[9]

=====================================  ==================  ==================
Figure                                 build of 9eae101    build of 911e857
=====================================  ==================  ==================
flat skew at SS, ps                    114.1               81.0
flat skew at FF, ps                    77.9                89.9
partitions' mean arrival, flat, ps     742.9 to 792.6      760.0 to 769.1
top registers' spread, ps              66.2                42.1
flat setup, func at SS, ps             -68.4               -36.2
flat hold, func at SS, ps              +0.7                +0.7
ECO result, setup / hold, ps           +10.3 / +21.2       +7.6 / +26.6
top hold buffers (skew check)          7,880               8,083
=====================================  ==================  ==================

What is left
------------

Each partition's own spread (63.1 ps in the cluster, 57.1 ps in dispatch) now sets most of the
flat skew, and the top's registers still sit about 20 ps before the partitions' mean, where
their delay buffers ran out of flavours to swap. The skew at FF rose by 12 ps, since the balance
aims at SS only. Flat setup still misses on the rename link into dispatch and on the
clusters' result-tag inputs (-5.1 to -14.0 ps), and the tree stage's hold repair ended short of
its margin, though at positive slack.

Sign-off
--------

``signoff run signoff/tiq_top.toml --out build/signoff/tiq_top.full -j 4`` on commit 911e857
passed size, structure, placement, design, equiv, rtl, crossings, grid, routing, parasitics,
electrical, slack (36 of 36), corners, macros and power. About 45 minutes in, with the dispatch
flow's global route and several bench builds running beside it, the kernel ended the sign-off
process (``Out of memory: Killed process 17640 (python3) ... anon-rss:13908184kB``) during its
DRC, so the run has no verdict, and its IR, LVS, bench, coverage, gatesim, mutants, DRC, clocks
and levels items did not report. Its timing folder at TT gives the clock slew that the clocks
item judges:

.. code-block:: text

   u_dispatch/core_clk   65.1 ps at TT (103.1 ps at SS), sign-off's limit 60 ps
   u_cluster2/core_clk   56.2 ps at TT
   u_ring registers      47.1 ps at TT at worst (72.9 ps on the build before)

The ring's registers pass now. Dispatch's pin fails because the routed-wire balance made it later
by swapping the BUFx2 that drives it to RVT. From commit bcc3e4c that buffer is never made slower,
and the tree stage puts a BUFx4f at each partition pin. A scratch ECO of the same routed database
with the new rule gave 84.6 ps at SS at worst over the clock pins, about 56 ps at TT at this run's
ratio, with partitions from 798.0 to 800.6 ps, setup +5.4 ps and hold +24.9 ps. The top was not
built again with it.
