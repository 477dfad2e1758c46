Dispatch placement on the first RTL
===================================

The first dispatch RTL (57,178 cells) was placed in a 91.152 by 143.1 um outline with ``make
tiq_dispatch-place``. The floorplan's own repair was skipped and setup repair ran in placement
over the worst 10% of endpoints.

Result
------

Timing-driven global placement read a worst slack of -1.21 ns and then -1.14 ns before repair:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -1.2057138e-09
   [INFO GPL-0106] Timing-driven: worst slack -1.1449426e-09
   [INFO RSZ-0094] Found 3641 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 364 out of 3641 (10.00%) violating endpoints...
         10* | ... | -1164.272 |  -292245.9 | ... |   3641 | u_alloc/prefer1\[2\]$_SDFF_PN0_/D
       1520* | ... |  -790.732 |  -207795.2 | ... |   3641 | u_inbuf/owed\[4\]$_SDFF_PN1_/D

After 1,520 repair iterations in about 35 minutes the worst slack was -791 ps, with every one of
the 3,641 failing endpoints still failing, and the run was stopped. The worst endpoints were the
input buffer's count and credit registers (``u_inbuf/count``, ``u_inbuf/owed``), the allocation
preference (``u_alloc/prefer1``) and the copy table's home bits (``u_ctab/home``). All of them
wait for the steering decision of the same cycle (``advance`` from ``u_steer``), so the steering
of four micro-ops in age order sets the cycle.

Decision
--------

Sizing cannot recover 800 ps, so the RTL must be restructured. The RTL was already being changed
to form both outcomes of the late ``advance`` ahead of the registers. Later dispatch runs repair
the worst path only (``TNS_END_PERCENT`` = 0), so that a run reports its long paths within the
hour. No placed database or picture was kept from this run.
