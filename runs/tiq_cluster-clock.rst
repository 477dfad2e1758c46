Cluster clock tree and global routing on the 98.928 um outline
==============================================================

The cluster of commit 591c42e was placed on its widened outline and taken through the clock tree
and global routing with ``make tiq_cluster-final NUM_CORES=6``. Placement met its floorplan
target and came within a few picoseconds of the clock:

.. code-block:: text

   worst slack max -2.2
   report: fast worst setup slack 154.3 ps
   Design area 6766 um^2 48% utilization.

Clock tree
----------

The tree is built from BUFx12 with clock wires estimated on M5, and the stage's own hook reads
the constraints again, so that port delays count from the mean clock arrival, before it repairs
setup and then hold against the propagated clock. The tree drives 2,404 register sinks and the
102 clock gates, four of them in front of the payload SRAMs' clock pins. The registers see about
348 ps of insertion at SS on placement parasitics, the SRAM gates about 146 ps.

.. code-block:: text

   0*  ... -91.060  ... 853 | u_sq1/_10551_/ENA
   final ... 0.195  ... 0   | u_sq0/src_ready_q[0][11]$_DFF_P_/D
   Took 2017 seconds: repair_timing ... -setup
   [INFO RSZ-0046] Found 1094 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   Took 831 seconds: repair_timing ... -hold

The worst paths after the tree end on the clock gates' enables, whose clock pins sit above the
leaf buffers and so see the registers' data about 100 ps early. Repair closed them by sizing and
swapping 332 cells to a faster threshold, but took 34 minutes at 20% of the failing endpoints. The
hold misses were mostly ``rg_in`` and ``da_`` inputs, whose budgets allow a minimum delay of zero
from the mean arrival, and scan inputs.

Global routing
--------------

.. code-block:: text

   Layer   Resource  Demand  Usage (%)  Overflow
   M2      351157    174558  49.71%     0
   M3      481411    262346  54.50%     0
   M4      367966     75846  20.61%     0
   M5      357368    107466  30.07%     0
   M6      227040      3947   1.74%     0
   [INFO GRT-0018] Total wirelength: 458917 um
   final (setup) ... -2.199 ... 11 | u_rdy/ready_q[0]$_DFF_P_/D
   final (hold)  ...  0.798

==========================  ============  ============  =============
Figure                      Placement     Clock tree    Global route
==========================  ============  ============  =============
setup WNS, SS               -2.2 ps       +0.2 ps       -2.2 ps
hold WNS                    -8.6 ps       +0.5 ps       +0.8 ps
area                        6,766 um2     6,961 um2     7,117 um2
utilization                 48%           49%           50%
overflow                                                0
==========================  ============  ============  =============

Detailed routing and final stage
--------------------------------

Detailed routing converged late. The first pass ended with 23,787 violations after 51 minutes,
mostly end-of-line keep-out on M2 (2,046 of 4,574 after the third pass), then 218, 37, 10, 1, 1 and 0, in 4 hours 6 minutes of routing. M2
and M3 carry half their tracks while M4 to M6 carry 21%, 30% and 2%, so the next run should move
wires up with global-route layer adjustments.

The final stage wrote the extracted SPEF and the netlist, and then stopped in its report:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (8.100um, -0.009um) - (90.828um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The cluster's core starts at the die's lower edge, so the first row's VSS rail lies half outside
the die, and the grid builder drops its vias, as the top's floorplan notes already say. The core
must start one row pair inside the die, which moves every row and needs the whole flow again. The
GDS was written from the routed database with ``do-gds`` alone, to run sign-off on it.
