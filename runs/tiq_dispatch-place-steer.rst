Dispatch placement with the steering computed for every older choice
====================================================================

The dispatch RTL of commit 0edbdad, whose steering forms each micro-op's choice for every
combination of the older micro-ops' clusters, was synthesized (70,530 cells) and placed with the
project flow's stages at 4 threads, setup repair on the worst endpoint only (1,200 iterations,
1,276 s). The later change of commit f30c934, which takes ``advance`` off the wide registers and
forms the free counts ahead of the insert, was checked pin for pin against this RTL but not
placed to the end.

Result
------

From ``report_place.log``:

.. code-block:: text

   worst slack max -532.3
   tns max -620397.9
   worst slack min -9.1
   report: slow worst setup slack -532.3 ps
   report: fast worst setup slack 150.9 ps
   Design area 10383 um^2 63% utilization.

=============================  ===============
Figure                         Value
=============================  ===============
placed cells (with taps)       89,423
timing repair buffers          25,508
utilization                    63%, target 52%
setup WNS, SS                  -532.3 ps
setup TNS, SS                  -620.4 ns
setup WNS, FF                  +150.9 ps
hold WNS, ideal clocks         -9.1 ps
=============================  ===============

Cause
-----

Every one of the worst paths starts at ``u_steer/advanced`` and ends at ``u_alloc/roomier``, the
registered ranking of clusters by free entries after this cycle's insertions. The path runs
through the four micro-ops' cluster choices one after the other: in the unsized netlist their
choices arrive at 0.91, 1.31, 1.56 and 1.83 ns, so each serial decision costs 0.25 to 0.4 ns, and
repair cannot recover that. Repair buffering also lifted utilization from 52% to 63%.

The fix is a change of the steering rule, in which every micro-op chooses against the state at
the start of the cycle, with a position-dependent tie-break so that independent micro-ops spread
over the four clusters, and an age-ordered grant stops at the first micro-op whose slots an older
one took. It keeps four dispatches a cycle on independent micro-ops, and it needs a design review
and new protocol model runs before it is built.

The picture is ``tiq_dispatch-placed.png``, with the supply straps hidden.
