Second route of the cluster
===========================

The cluster's first sign-off run (runs/tiq_cluster-signoff.rst) failed on slew, setup, grid, lvs,
ir and the RTL comparison, and its detailed route had taken almost four hours. This run takes the
same RTL through the flow again with a fix for each of those causes, with ``make
tiq_cluster-final NUM_CORES=7`` at commit 111917a; the flow files stayed the same until commit
92753c1, which came after this run's clock tree.

Causes and fixes
----------------

* Slew, 3,029 pins at 3.1 ns. Every pin sat on a constant net: ``u_cancel/_25__23``, a
  ``TIELOx1``, drove 373 loads across both sub-queues. The cluster's units keep their module
  boundaries, so constant outputs of ``cl_cancel`` (the shadow bits of result tags) reach every
  source through a port. Synthesis gives each a tie cell and a buffer; the stock floorplan
  repairs tie fan-out first and removes the synthesis buffers after, which joins the fan-out back
  onto one tie. ``split_ties`` repeats the tie repair in each level's floorplan hook and stops the
  flow if a tie cell keeps more than one load: ``ties: largest fan-out of a tie cell 1``, with
  3,587 tie cells added.
* RTL comparison, 565 and 557 unpaired registers. ``memory_share`` merged each unpacked array's
  per-entry writes into 64-bit words, so the flops were named ``dst_q[0..2][0..63]`` against the
  RTL's ``dst_q[0..23][0..7]``, and names that matched by accident paired the wrong bits.
  Synthesis now maps the arrays right after ``proc``, which gives the same 1,555 flops in
  ``cl_sq`` with the RTL's names. Cluster cells went from 48,639 to 49,511 (+1.8%).
* Setup, -39.2 ps on ``lc_cancel`` through one BUFx10 to 85 loads: the flow repairs with a
  fan-out limit of 24 (``FLOW_MAX_FANOUT``), which split 261 nets at placement.
* grid, lvs, ir: the rows start one row pair inside the die (commit 7cdcb8e), first routed here.
* The detailed route's time: global routing now gets less capacity on M2 and M3 (adjustments of
  0.5 and 0.4) and more above (0.15), set only ahead of global routing.

Figures
-------

.. code-block:: text

   3_4  final ... -1.187 ... 5 | u_sq1/src_shadow_q[7][0]$_DFF_P_/D
   4_1  worst slack max -6.5   worst slack min 10.0
   5_1  final ... -0.288 ... 3 | u_sq1/src_ready_q[20][0]$_DFF_P_/D
        [INFO RSZ-0032] Inserted 96 hold buffers.

=========================  =================  =================
Global route, demand       First route         This route
=========================  =================  =================
M2                         174,558 (49.7%)     127,181 (54.6%)
M3                         262,346 (54.5%)     221,287 (60.0%)
M4                         75,846 (20.6%)      119,379 (29.1%)
M5                         107,466 (30.1%)     155,082 (38.9%)
M6                         3,947 (1.7%)        8,517 (3.3%)
overflow                   0                   0
=========================  =================  =================

The percentages are of each layer's capacity after its adjustment, so the demand columns compare
the runs.

=========================  ====================  ====================
Figure                     First route           This route
=========================  ====================  ====================
placed WNS, SS             -2.2 ps               -1.2 ps
after the tree, setup      +0.2 ps               -6.5 ps
after the tree, hold       +0.5 ps               +10.0 ps
global route, setup        -2.2 ps               -0.3 ps
utilization, placed        48%                   50%
utilization, global route  50%                   53%
detailed route             3 h 56 min, 6 thr.    2 h 29 min, 7 thr.
router violations          0                     0
=========================  ====================  ====================

The -6.5 ps after the tree is a clock gate's test enable (``u_sq0/_11276_/SE``) timed with
``scan_en`` free; sign-off's functional mode holds ``scan_en`` low. Setup repair has held it low
since commit 92753c1, after this run's clock tree. Utilization is two points over the 48% target,
from the added tie cells and the larger synthesis.

The scan shift simulation on this route's netlist (``make scan-sim LEVEL=tiq_cluster``, commit
df49ce9) passes: 8 chains of 542 or 543 flops, all 4,338, 1,150 shifts with ``scan_en`` high. The
whole sign-off run and ``make sram-power`` are in runs/tiq_cluster-signoff2.rst. Not run: the flat
and skew scripts, which need the other levels routed. The RTL changed after this run (commit c6836a0, the sub-queue's flush
busy), so this database no longer matches the RTL, and sign-off's rtl check would fail on it.

Placement of commit c6836a0
---------------------------

After the sub-queue's flush-busy change, the cluster was placed again from a clean checkout of
commit c6836a0 on the current flow (setup repair with ``scan_en`` held low), with ``make
B=build/clplace tiq_cluster-place NUM_CORES=4``:

.. code-block:: text

   final ... 0.132 ... 0 | u_sq0/src_ready_q[19][0]$_DFF_P_/D
   report: slow worst setup slack -6.0 ps
   report: fast worst setup slack 125.4 ps
   Design area 7041 um^2 50% utilization.
   -6.0   11  res_tag[13]                    u_sq0/src_ready_q[19][0]$_DFF_P_/D   (port) -> u_sq0
   -3.4   27  u_sq0/issued_q[4]$_DFF_P_/QN   u_sq1/src_shadow_q[16][0]$_DFF_P_/D  u_sq0 -> u_sq1

Repair ended at +0.1 ps and legalization took 6.1 ps back; TNS is -16 ps. Synthesis gave 49,354
cells and 6,328 um2.
