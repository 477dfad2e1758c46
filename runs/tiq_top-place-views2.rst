Top placement around the new partition views
============================================

The top was placed again around views of the cluster on its 98.928 um outline and of dispatch
with the parallel steering, both written from their repaired placements (``3_place.odb``), with
``make tiq_top-place tiq_top-crossings VIEW_STAGE=3_place NUM_CORES=3`` from a clean checkout of
commit 92753c1 and the report of commit 06117dd. Timing is at the SS corner with 5% derates,
33 ps of setup uncertainty and ideal clocks, in functional mode with ``scan_en`` held low.

In the first two runs the dispatch view came from a trial placement of intermediate dispatch RTL
that is not in any commit (runs/tiq_dispatch-route-trial.rst); the third run uses the committed
RTL.

First run: reset and scan_en
----------------------------

The first placement on these views missed by 133.4 ps in functional mode:

.. code-block:: text

   -133.4   u_rst/u_core_sync/stages[1]$_DFF_PN0_/QN   u_cluster3/rst_n
      5   81.4   53.2   37.2  241.7 ^ _2_/Y (CKINVDCx5p33_ASAP7_75t_SL)
                1282.4  428.5  670.2 ^ u_cluster3/rst_n (tiq_cluster)
                       -541.3  536.7   library setup time

One inverter drove the synchronized core reset into all five partitions with 1.3 ns of slew,
since a partition's timing model carries no slew limit on its pins, and the cluster's view asks
for its reset 541 ps before the edge (the reset's own tree to 4,338 flops). Setup repair had spent
all its passes on ``scan_en`` into the partitions (-359.6 ps with ``scan_en`` free), which sign-off
times only in shift mode at 10 ns. The flow now repairs setup with ``scan_en`` held low, as
sign-off's functional mode holds it, keeps it free for hold repair, and sets the kit's 320 ps
transition limit on the whole design (flow/lib/repair.tcl, flow/lib/clock.tcl).

Result
------

.. code-block:: text

   worst slack max -16.3
   tns max -131.5
   -16.3   27   u_rst/u_core_sync/stages[1]$_DFF_PN0_/QN   u_regs/counter[114]$_SDFF_PP0_/D
   -4.7     0   rn_valid[3]                                u_dispatch/rn_valid[3]

===========================  ==================  ==================  ==================  ==================
Figure                       Earlier views       First run           Second run          Third run
===========================  ==================  ==================  ==================  ==================
setup WNS, SS, functional    -32.2 ps            -133.4 ps           -16.3 ps            +7.4 ps
setup TNS, SS, functional    -0.2 ns             -0.48 ns            -0.13 ns            0
hold WNS, ideal clocks       +0.2 ps             +0.9 ps             +0.7 ps             +0.6 ps
repair buffers               615                 1,900               2,457               2,456
worst crossing               flush, -32.2 ps     reset, -133.4 ps    rename, -4.7 ps     rename, +51.7 ps
===========================  ==================  ==================  ==================  ==================

Twelve endpoints miss, all within 16.3 ps: the event counters behind the core reset and two
``rn_valid`` bits from the die pins into dispatch. Every other crossing has at least 45.9 ps
(flush to the partitions), and the ring, the ``dq_`` slots and the allocation bus have over
300 ps.

Third run: committed dispatch
-----------------------------

Once dispatch's new RTL was committed and placed from a clean checkout (commit 1a7944c,
runs/tiq_dispatch-place-credit.rst), its views were written from that placement and the top was
placed again (``make tiq_top-place tiq_top-crossings tiq_top-report VIEW_STAGE=3_place
NUM_CORES=3`` from a clean checkout of commit 4156ffb). Every path meets: the worst is the
core reset into dispatch's ``rst_n`` at +7.4 ps, then the event counters behind the reset at
+12.4 ps. The worst crossing is the rename link at +51.7 ps, the flush to the partitions has
67.7 ps. The picture, ``tiq_top-placed.png``, is of this run.

Not checked here: clock trees, routing, and the views from routed partitions; the top's
``scan_en`` paths into the partitions at shift-mode timing.
