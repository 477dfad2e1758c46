Dispatch trial toward routing
=============================

A run of ``make tiq_dispatch-final NUM_CORES=4`` was started to take dispatch through its first
clock tree and routing with the flow changes of commits 103699c to 111917a (tie splitting, the
fan-out limit, word-wise mapping of arrays). Its synthesis read dispatch RTL that was being
changed at the time for the credit and table-read paths, in a state that no commit holds, so
nothing in this record counts for the committed RTL.

.. code-block:: text

   0*    ... -457.503 ... 2735 | u_out/slot[646]$_DFF_P_/D
   final ... -90.134  ... 2060 | u_inbuf/head_src[3]$_DFF_P_/D
   Design area 8759 um^2 54% utilization.

==========================  ==========================  ==========================
Figure                      Committed RTL, 908f39c      Intermediate RTL (trial)
==========================  ==========================  ==========================
synthesized area            6,947 um2                   7,176 um2
setup WNS, SS, placed       -125.6 ps                   -90.1 ps
setup TNS, SS, placed       -175.9 ns                   -97.1 ns (end of repair)
utilization                 54%                         54%
==========================  ==========================  ==========================

After the clock tree was built, setup repair moved about 20 passes in 10 minutes from -118.7 ps,
and at that rate would not have reached routing in this session. The run was stopped there. The
placed database served only as the source of the dispatch views for the top's placement
(runs/tiq_top-place-views2.rst).

Not run: clock tree to the end, routing, sign-off. Dispatch has no routed database yet.
