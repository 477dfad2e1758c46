Top on the output-stage dispatch
================================

The top was built again from synthesis on the views of dispatch's output-stage build
(runs/tiq_dispatch-output-stage.rst), with ``make tiq_top-final NUM_CORES=8`` on commit 667b880, whose flow, RTL and constraints are
those of commit bccb6c7.
Dispatch's views were written one corner a session from its routed database, as before. This
build is the first with commit bcc3e4c, whose tree stage puts a BUFx4f at each partition's clock
pin and whose routed-wire balance never makes that buffer slower.

Flow
----

The tree's balance added 644 delay buffers in 15 rounds and left the groups within 18.6 ps
(817.5 to 836.1 ps). The tree stage's hold repair ended at -72.7 ps on
``u_regs/counter[180]$_SDFF_PP0_/SE``, a path from ``scan_en``, which the flow leaves free and
sign-off holds constant in both modes. Global routing had no overflow, and its repair left -31.5
ps on ``u_dispatch/rn_valid[2]`` (13 endpoints). Detailed routing ended with 0 violations in 36
min on 8 threads (12.5 GB). The ECO's threshold swaps (162 cells) ended at +11.4 ps setup and
+30.3 ps hold, with no clock-buffer swap needed. The final top is 75,847 um2 with the partitions.

Flat checks
-----------

The flat sessions of ``make checks`` were run side by side (``scripts/clock_skew.tcl`` at both
corners, ``scripts/flat_timing.tcl`` in both modes at both corners, 2 threads each), with the same
inputs and settings as the make targets, and ``make tiq_top-layout-check``:

.. code-block:: text

   skew: u_dispatch  register    4952    768.0    780.9    798.9     30.9
   skew: PASS core_clk skew 71.7 ps at slow over 23201 clock pins, limit 100 ps, aim 30 ps
   skew: PASS core_clk skew 80.7 ps at fast over 23201 clock pins, limit 100 ps, aim 30 ps
   skew: 7657 hold buffers at the top
   flat: FAIL setup func at slow, worst slack -20.7 ps
   flat: PASS hold func at fast, worst slack 2.1 ps
   flat: u_dispatch  rn_     input    316       560    -138.3      -9.6     -20.7      32.8  rn_uop[37]; 48 open
   flat: u_cluster3  res_    input     18       505     -26.0     -26.4     -19.8     105.5  res_tag[9]
   layout: tiq_top PASS

=====================================  ==================  ==================
Figure                                 build of 911e857    build of 667b880
=====================================  ==================  ==================
flat skew at SS, ps                    81.0                71.7
flat skew at FF, ps                    89.9                80.7
dispatch's own spread, ps              57.1                30.9
flat setup, func at SS, ps             -36.2               -20.7
flat hold, worst, ps                   +0.7                +2.1
ECO result, setup / hold, ps           +7.6 / +26.6        +11.4 / +30.3
top hold buffers (skew check)          8,083               7,657
=====================================  ==================  ==================

Flat setup still misses only on paths from die pins, the rename link into dispatch and the result
tags into the clusters, for the cause in runs/flat-port-derate.rst. The rename link's miss fell
rather than grew, although dispatch's own ECO left its worst path at +4.1 ps. Those paths were not
traced in this build.

Not done
--------

The flat sessions ran beside dispatch's whole sign-off run, which the kernel's out-of-memory
killer then ended (runs/tiq_dispatch-output-stage.rst, section Sign-off). The top's whole sign-off
run on this build was not started. The layout picture is runs/tiq_top-route6.png.

Clocks in sign-off
------------------

``signoff run signoff/tiq_top.toml --only clocks --out build/signoff/top-clocks -j 3`` on commit
70c9004 passed every clock item, and failed only on the pending row of the build before:

.. code-block:: text

   slew/func/TT pass 37.563 ps (at most 60), u_ring/rg_in_tgt[14]$_DFF_P_/CLK; 0 of 960 pins over
   port_skew/func/FF/core_clk pass 0.03704 ns (at most 0.05555), u_flush/flush_rob[6]$_DFF_P_/CLK
   FAIL  clocks       16 of 17 items passed, 250 s
         fail pending/*: nothing fails under the pending row tiq_top:clocks: remove the row

The slew at dispatch's clock pin was 65.1 ps at TT on the build of commit 911e857, so commit
bcc3e4c (the first buffer of a group never made slower, a BUFx4f at each partition pin) closes
it. The row was removed.
