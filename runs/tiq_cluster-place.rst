Cluster placement
=================

The cluster with ``SQ_ENTRIES`` = 24 (37,829 cells) was placed in a 79.002 by 143.1 um outline
with ``make tiq_cluster-place``. Scan flops were swapped in after the floorplan (4,338 flops, 50
inferred clock gates joined to ``scan_en``), eight chains were stitched after global placement,
and setup was repaired once in placement over the worst 20% of endpoints (748 s). Timing is at
the SS corner with 5% derates, 33 ps of setup uncertainty and ideal clocks. The netlist is from
the cluster RTL as committed with 24 entries. The RTL has changed in the working tree since, so
the next ``make`` resynthesizes it.

Result
------

From ``report_place.log``:

.. code-block:: text

   worst slack max -163.6
   tns max -38964.0
   worst slack min -14.6
   report: slow worst setup slack -163.6 ps
   report: fast worst setup slack 69.5 ps
   Design area 5605 um^2 50% utilization.

==============================  ===========  ===========
Figure                          32 entries   24 entries
==============================  ===========  ===========
placed cells (with taps)        50,724       40,873
utilization                     49%          50%
repair buffers                  5,525        4,660
SLVT share of cells             4.5%         4.0%
setup WNS, SS                   -190.3 ps    -163.6 ps
setup TNS, SS                   -104.2 ns    -39.0 ns
worst register to register, SS               -13.2 ps
setup WNS, FF                   +37.8 ps     +69.5 ps
hold WNS, ideal clocks          -13.6 ps     -14.6 ps
==============================  ===========  ===========

The floorplan check passes on the globally placed database, and fails on the floorplan, whose
chains are not stitched yet:

.. code-block:: text

   check: pass utilization 49.5% for a target of 48%
   check: pass u_sq0/u_sram/u_macro for iss_p0 at MY in the west corner, pins toward the middle
   check: pass u_sq1/u_sram/u_macro for iss_p1 at R0 in the east corner, pins toward the middle
   check: pass 4338 scan flops on 8 chains of 542 542 542 543 542 542 542 543
   check: pass every endpoint constrained and clocked
   check: FAIL chain 0 does not reach scan_out[0] (0 flops traced)

Long paths
----------

Every failing path starts at an input port, and the worst register-to-register path fails by only
13 ps.

=======  =====  =======================  ==================================  ==========================
Slack    Depth  Start                    End                                 Modules
=======  =====  =======================  ==================================  ==========================
-163.6   20     ``fl_rob[5]``            ``u_report/qc_fc_busy``             port, ``u_sq0``,
                                                                             ``u_report``
-99.1    14     ``lc_cancel``            ``u_rdy/ready_q[116]``              port, ``u_rdy``
-13.2    21     ``u_ring/lane_tag[39]``  ``u_delay/pending_q[81]``           ``u_ring``, ``u_delay``
=======  =====  =======================  ==================================  ==========================

The worst path takes ``fl_rob`` at 350 ps through a four-buffer fan-out to the sub-queue's 24
entries (240 ps, the last buffer at 109 ps of slew), the flush compare of one entry (seven
levels), that entry's next valid state and a four-level OR over the entries, into
``qc_fc_busy``. The signal is ``flush_busy`` in ``cl_sq``, the OR of ``valid_next &
flushed_copy``, which waits for the flush compare of the same cycle:

.. code-block:: text

   350.0  350.0 v input external delay
    48.6  477.6 v place9023/Y (BUFx5_ASAP7_75t_L)
    87.8  590.8 v u_sq0/place9022/Y (BUFx2_ASAP7_75t_L)
    50.9  836.9 v u_sq0/_08577_/Y (XNOR2x2_ASAP7_75t_L)
    59.2 1161.9 v u_sq0/_09634_/Y (OR5x1_ASAP7_75t_SL)
    20.2 1218.4 v u_report/qc_fc_busy$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                -163.6   slack (VIOLATED)

The cancel paths start at ``lc_cancel`` at 700 ps and reach the ready vector ``u_rdy/ready_q``
through 14 levels, so the cancel is applied ahead of the wake-up match rather than as the last
gate before the flop. Both are RTL changes: take ``qc_fc_busy`` from registered state, and apply
the cancel last.

Picture
-------

``tiq_cluster-placed.png`` shows the outline, the two macros in the south corners, the pins on
all four edges and the power grid. The batch renderer draws every layer, so the rails hide the
cells.
