Dispatch with parallel steering
===============================

The steering rule was changed so that every micro-op in S chooses against the start-of-cycle
state and an age-ordered grant resolves collisions (specification, section "Steering"; review rows
P-1 to P-20). Trial versions of the new RTL were synthesized and globally placed with the
project's settings in a scratch folder, and timed at SS with placement parasitics before any
repair, so the figures below are worse than a repaired placement would give. Only the last
version was committed (908f39c); the trials were not, and their rows cannot be rebuilt.

==========  =======  ==========  =================================================================
Version     Cells    Area (um2)  Worst setup slack after global placement, SS
==========  =======  ==========  =================================================================
old rule    70,530   8,223       -532.3 ps after repair (runs/tiq_dispatch-place-steer.rst)
trial 1     57,129   6,813       -487.6 ps, ``has_room`` through the options into ``has_room``
trial 2     57,525   6,811       -449.2 ps, the same loop
trial 3     58,700   6,932       -334.8 ps, ``fl_rob`` into the credit counters of ``dp_inbuf``
trial 4     60,138   7,100       -362.4 ps, the table read through the correction
908f39c     58,680   6,947       -346.2 ps, ``fl_rob`` into the credit counters
==========  =======  ==========  =================================================================

The new steering takes about 12,000 fewer cells than the old one. In trial 3 and the committed
version the worst path is no longer the steering. It starts at the flush inputs (350 ps into the cycle by the
budget) and runs through the buffer's flush compare and a count of the freed slots into the
credit counters, 33 to 36 cells deep:

.. code-block:: text

   ends: u_inbuf/*          -334.8 u_inbuf/rn_credit[0]$_SDFF_PN0_/D
   ends: u_steer/fresh_*    -285.3 u_steer/fresh_pres[0][13]$_DFF_P_/D
   ends: u_out/slot*        -210.0 u_out/slot[42]$_DFF_P_/D
   ends: u_alloc/inserted*  -157.0 u_alloc/inserted[6]$_SDFF_PN0_/D

The steering's own worst path (``fresh_pres``, the corrected presence written back into S) is now
about -285 ps before repair. One trial with ABC's other script (``ABC_AREA = 1``) on one of the
uncommitted trial versions gave -300.9 ps, but 82,381 cells and 9,048 um2, a third more area,
so it was not taken.

Next steps, from these paths: count the credits of flushed buffer slots a cycle after the flush
cycle, from a registered mask, once the specification says that their credits may come a cycle
later; and take the presence write-back
off the grant by writing back both outcomes and selecting late. Placement with repair
---------------------

The landed version (commit 908f39c) was placed from a clean checkout with ``make
tiq_dispatch-place NUM_CORES=4``, repair working on the worst endpoint only (748 s):

.. code-block:: text

   0*    ... -346.242 ... 2259 | u_inbuf/owed[2]$_SDFF_PN0_/D
   final ... -122.580 ... 2235 | u_inbuf/rn_credit[2]$_SDFF_PN0_/D
   report: slow worst setup slack -125.6 ps
   report: fast worst setup slack 161.8 ps
   Design area 8852 um^2 54% utilization.

   -125.6  28  u_inbuf/head[2]      u_steer/held_pres[0][4]   u_inbuf -> u_steer
   -123.4  27  fl_rob[7]            u_inbuf/rn_credit[0]      (port) -> u_inbuf

==========================  ==================  ==================
Figure                      Old rule (0edbdad)  New rule (908f39c)
==========================  ==================  ==================
setup WNS, SS               -532.3 ps           -125.6 ps
setup TNS, SS               -620.4 ns           -175.9 ns
setup WNS, FF               +150.9 ps           +161.8 ps
placed cells                89,423              74,469
repair buffers              25,508              21,258
utilization                 63%                 54%, target 52%
==========================  ==================  ==================

Two paths remain, both about 2.5 times the 55 ps aim: the buffer head's table read into the
presence that S holds (28 cells), and the flush inputs through the flush compare and the count
of freed slots into the credit counters (27 cells). The picture is ``tiq_dispatch-placed.png``.
