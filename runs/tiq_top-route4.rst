Top: the first build on the rebuilt partitions
==============================================

The top was built from a clean build folder on the routed views of the cluster and dispatch of
runs/eco-skew-margin.rst (section "The rerun with the round rule"), with ``make tiq_top-final
NUM_CORES=6``. The first run stopped in its tree stage, and the second, with a change to the
tree's balance, went to GDS.

Tree stage of commit 9568d40: nested groups
-------------------------------------------

The balance after the tree ran twelve rounds and ended with groups 63 ps past its target, and
the hold repair that follows stopped short:

.. code-block:: text

   balance: after the tree, 85 groups from 554.0 to 792.9 ps, partitions 554.0, 629.2, 573.5, 578.7, 628.4
   balance: round 3, 81 buffers, target 792.9 ps, 85 groups from 618.4 to 855.1 ps, ...
   balance: round 12, 10 buffers, target 792.9 ps, 85 groups from 784.1 to 855.1 ps, ...
   [INFO RSZ-0046] Found 2311 endpoints with hold violations.
           0 |  0 |   0 | 0 | +0.0% | -142.979 | -10842.241 | u_flush/flush_rob[3]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 270 hold buffers.

A scratch OpenSTA session on the stage's database (not committed) listed the groups with the
balance buffers above each. Eight of ``u_flush/flush_rob`` sat behind ``clkbuf_leaf_23`` at
856 ps, and the ninth straight on ``wire3498``, a long-wire buffer of the tree that also drives
``clkbuf_leaf_23``. The ninth formed a group of its own, early, and each of its three delay
buffers went on ``wire3498``'s input, so it moved the leaf below it as well. The same held for
three other leaves (806 to 827 ps). The hold repair's worst endpoint, ``flush_rob[3]``, is one of
the eight behind the late leaf.

A leaf driver that also feeds other clock cells now gets its delay buffers on its registers' own
clock pins (``flow/tiq_top/clock_balance.tcl``, commit 9eae101). The run was stopped in its
global route, and the tree stage and the rest ran again.

Second run, commit 9eae101
--------------------------

.. code-block:: text

   balance: after the tree, 85 groups from 554.0 to 792.9 ps, partitions 554.0, 629.2, 573.5, 578.7, 628.4
   balance: round 12, 8 buffers, target 792.9 ps, 85 groups from 784.0 to 802.5 ps, partitions 798.2, 785.3, 791.3, 789.5, 784.2
   balance: 489 delay buffers in the tree
   4_1   hold from -88.7 ps, 355 hold buffers, met at the 60 ps margin
   5_1   setup -47.4 ps at u_dispatch/rn_valid[3] after repair; 750 hold buffers; overflow 0
   5_2   40 min 3 s on 6 threads, 12.0 GB; 0 violations
   5_4   worst slack max -44.1, min +21.2 (flow's extraction)
         eco: round 1, 287 cells to SLVT, worst slack 10.3 ps
   6     Design area 75843 um^2 75% utilization

The detailed route ended clean. The M3 short at dispatch's westmost north pins, on the route of
commit b1a5381, did not come back, although nothing was changed to remove it: the router's
other choices left that corner clear this time, so the cause is not shown to be gone.

Sign-off
--------

A first ``signoff run signoff/tiq_top.toml -j 4 --record`` (commit 9eae101) failed electrical
only because the pending row for the ring stations' slew had nothing under it ("nothing fails
under the pending row tiq_top:electrical: remove the row"): the worst slew pin is now
``wire1644/A`` at 0.283 ns against 0.32. The run was stopped, the top's slew and short rows
were taken off the pending list (commit 33acbd7), and the whole run was started again on that
commit. When this was written it had passed, among others:

.. code-block:: text

   PASS  slack        36 of 36 items passed (by the partitions' views: setup +6.3 ps at SS,
                      hold +21.2 ps in its reports)
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs, power, macros, bench (16 of 16), ir (VDD 1.10%, VSS 0.53%), coverage, gatesim,
         equiv, rtl, crossings, grid, parasitics, corners, placement, sdc, constrained, exceptions

Its mutants, DRC and levels had not ended. Its levels item needs a passing run of every
partition on the same GDS, and dispatch's run is OPEN, so the top cannot pass while dispatch's
setup stays open.

Layout targets
--------------

``make -k checks`` on the final databases of all three levels:

.. code-block:: text

   layout: PASS outline 561.600 x 180.360 um, 3.11:1 for a target of 3.0:1 within 0.15
   layout: PASS 4 channels, widest 4.320 um, limit 12.0 um
   layout: PASS SLVT 3.3% of 15572 cells (L 6472, R 8584, SL 516), limit 28%
   layout: tiq_top PASS

The partitions' rows are those of runs/eco-skew-margin.rst (utilization misses).

Clock skew across the levels
----------------------------

.. code-block:: text

   skew: scope       pins       count earliest     mean   latest   spread
   skew: top         register     881    700.3    723.9    766.5     66.2
   skew: u_cluster0  register    4338    751.3    792.6    814.4     63.1
   skew: u_cluster1  register    4338    718.9    760.2    781.9     63.1
   skew: u_cluster2  register    4338    736.7    778.1    799.8     63.1
   skew: u_cluster3  register    4338    745.9    787.2    808.9     63.1
   skew: u_dispatch  register    4408    716.4    742.9    773.5     57.1
   skew: FAIL core_clk skew 114.1 ps at slow over 22657 clock pins, limit 100 ps, aim 30 ps
   skew: PASS core_clk skew 77.9 ps at fast over 22657 clock pins, limit 100 ps, aim 30 ps

The skew at SS grew from 100.2 ps (route of commit b1a5381) to 114.1 ps. The balance placed the
clusters' clock pins within 13 ps of each other on the placement's estimate (785.3 to 798.2
ps), but on the routed wires the clusters' registers differ by 32 ps in their mean (C1 760.2,
C0 792.6 ps), and the top's own registers spread over 66 ps, 14 ps more than before. The
earliest pin is the register port's ``u_regs/counter[171]`` at 700.3 ps and the latest C0's
``u_sq1/dst_q[12][0]`` at 814.4 ps. Whether the new balance rule added to the top's own spread
was not measured, since the run before it was stopped in its tree stage. A balance on the routed
clock wires, or an ECO on the clock buffers of the latest cluster's branch, would be needed; it
was not tried.

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF of all three levels:

=============  ==============  ==============
Mode, corner   Setup (ps)      Hold (ps)
=============  ==============  ==============
func, SS       -68.4           +0.7
func, FF       +152.1          +0.6
shift, SS      +861.2          +0.7
shift, FF      +992.1          +0.6
=============  ==============  ==============

The worst path (``build/checks/flat/timing_func_slow.rpt``) is the rename link into dispatch:

.. code-block:: text

   Startpoint: rn_valid[3] (input port clocked by core_clk)
   Endpoint: u_dispatch/u_inbuf/entry[11][6]$_DFFE_PP_
                      500.0 1319.6 v input external delay
       16   11.2   50.1   62.2 1457.5 v u_dispatch/u_inbuf/_14422_/Y (AND2x2_ASAP7_75t_SL)
       22   25.6  142.7   68.8 1708.0 ^ u_dispatch/u_inbuf/fanout21515/Y (BUFx2_ASAP7_75t_SL)
       24   25.1  142.8   78.2 1786.1 ^ u_dispatch/u_inbuf/fanout21514/Y (BUFx2_ASAP7_75t_SL)
                  17.5    0.0 1838.4 ^ u_dispatch/u_inbuf/entry[11][6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
                  19.5    0.5 1823.6 ^ u_dispatch/u_inbuf/entry[11][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
                               -68.4   slack (VIOLATED)

The input is launched 500 ps after the constraints' mean clock arrival (819.6 ps), and the
dispatch register takes its clock at 712.6 ps, 107 ps earlier, so the path has 450 ps from the
die pin to its capture and takes 519. Of the 511 ps after the die pin, 381 ps lie after the
first gate, in buffers that fan rename's valid out to the input buffer's entries. The port budgets (``build/checks/flat/budgets_func_slow.txt``)
show the 316 ``rn_`` inputs 166.9 ps late against that budget, 48 of them failing, and the
clusters' ``res_`` inputs from the die down to -14.8 ps. The same-cycle change to the input buffer
in runs/tiq_dispatch-rtl-same-cycle.rst gained 57 ps on this path at synthesis, and was not
merged.

Scan and four-state simulation
------------------------------

``make scan-sim`` passed on the routed netlists of all three levels: the top's chains 0 to 7 hold
2,828 to 2,833 flops through all five partitions, and chain 8 76 flops on ``cfg_clk``. ``make
xsim`` passed: 750 ``core_clk`` and 81 ``cfg_clk`` cycles with no unknown control output.

The top's final netlist holds 15,572 cells of its own, 7,880 of them named ``hold*`` by the hold
repairs (the tree and global-route stages report 355 and 750 inserted).
