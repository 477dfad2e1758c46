Dispatch placement on the restructured RTL
==========================================

The dispatch RTL whose steering forms both outcomes of the late ``advance`` ahead of the
registers (70,942 cells) was placed in a 114.696 by 143.1 um outline. The netlist was
synthesized from the RTL as it stood when the synthesis began, and the steering file changed
during that synthesis, so the stages after synthesis were run as ORFS steps directly (the same
commands as ``make tiq_dispatch-place``) to place that netlist. The next ``make`` resynthesizes
from the current RTL. Setup repair in placement worked on the worst endpoint only.

Result
------

The run was stopped during setup repair, so no placed database, report or picture exists. The
figures come from the flow's log:

.. code-block:: text

   scan: 4251 flops swapped, 0 kept plain, 18 clock gates joined to scan_en, 18 idle tie cells removed
   [INFO GPL-0106] Timing-driven: worst slack -5.8988414e-10
   [INFO GPL-0106] Timing-driven: worst slack -5.954983e-10
   scan: chain 0 holds 531 flops
   [INFO RSZ-0094] Found 2199 endpoints with setup violations.
        190* | ... |  -550.849 |  -157009.6 | ... |   2199 | u_alloc/roomier\[2\]$_SDFF_PN1_/D
        450* | ... |  -516.320 |  -150199.5 | ... |   2199 | u_alloc/roomier\[2\]$_SDFF_PN1_/D
        770* | ... |  -492.774 |  -146320.5 | ... |   2199 | u_alloc/roomier\[2\]$_SDFF_PN1_/D

=============================  ================  ====================
Figure                         First RTL         Restructured
=============================  ================  ====================
cells after synthesis          57,178            70,942
global placement worst slack   -1,206 ps         -590 ps
endpoints failing in repair    3,641             2,199
worst slack when stopped       -791 ps           -493 ps
worst endpoint                 ``u_inbuf/owed``  ``u_alloc/roomier``
=============================  ================  ====================

The restructured steering halved the worst slack, for 14,000 more cells, and the worst endpoint
moved from the input buffer's credit count to the allocation unit's ``roomier`` register, which
compares the free-entry counts after the insertions of the same cycle. The path detail, logic
depth and module chain need a completed placement and were not reported.

Not done
--------

The placed database, the placement report, the early sign-off on the placed database and the
layout picture. ``signoff run --early`` passed on this netlist (lock, sdc, constrained,
exceptions).
