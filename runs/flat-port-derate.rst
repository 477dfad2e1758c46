Flat timing of the die's inputs
===============================

Flat timing of the build of commit 911e857 (``make flat-timing``, runs/tiq_top-route5.rst) misses
setup only on paths that start at a die pin: the rename link into dispatch (-36.2 ps at SS, 133.9
ps late against dispatch's 560 ps budget at its pins) and the result tags into the clusters (-5.1
to -14.0 ps, 23.6 to 28.5 ps late). The worst path was read from that run's
``timing_func_slow.rpt``:

.. code-block:: text

   Startpoint: rn_valid[3] (input port clocked by core_clk)
   Endpoint: u_dispatch/u_inbuf/entry[11][6]$_DFFE_PP_
       811.9 ^ u_cluster2/u_sq0/src_shadow_q[5][3]$_DFF_P_/CLK    (reference pin, late)
       500.0  1311.9 v input external delay
              1387.8 v u_dispatch/input468/Y                        (dispatch's pin)
              1830.9     data arrival time
      1848.3 ^ u_dispatch/u_inbuf/entry[11][6]$_DFFE_PP_/CLK      (capture, early)
        0.0  clock reconvergence pessimism
      -36.2  slack (VIOLATED)

Cause
-----

The top's constraints count each die input from the register whose clock arrival is nearest the
mean (``at_mean_arrival``). In the flat netlist that register is in cluster 2. Its clock arrives
at 811.9 ps with the late derate of 5%, and the capturing register in dispatch at 737.3 ps with
the early derate. Without derates both lie near 775 ps, so the 74.6 ps between them is the
derate on clock latency that launch and capture do not share. OpenSTA gave the path no clock
reconvergence credit, although both clock paths share the top's trunk up to 149 ps. The port
budgets in doc/floorplan.rst (section Partition budgets) count from the mean arrival without
derates, so every path from a die pin into a partition loses about 75 ps that no level's own
timing sees. Paths between partitions are credited for the shared trunk, and none of them misses setup.

The clock's insertion is about 775 ps, 70% of the period. The top's register tree carries 264 ps
of delay buffers that match the partitions' own trees, and the routes to the partitions' pins
carry 270 to 350 ps of delay buffers more, which match the top's register tree along its strips
(a probe of the top's final database for the register tree, and the clock paths of the report above
for the partitions).

What it needs
-------------

Dispatch's own timing cannot absorb it. In the flat run, rename's pins had 97.7 ps to spare inside
dispatch. With the output stage, the rename inputs into the input buffer missed by 16.8 ps in
dispatch's own constraints at global route (probe on ``5_1_grt.odb`` of the output-stage build),
and the ECO left at most 4.1 ps anywhere, so the flat miss on the rename link was expected to
grow. On the top built on that dispatch it fell instead, to -20.7 ps (runs/tiq_top-route6.rst),
with the rename link still 138.3 ps late against its budget, and the result tags at -19.8 ps. One
of these is needed, and none was made in this pass:

- a die budget for the rename link and the result tags that leaves the derate on the unshared
  latency, about 75 ps less than the specification's 500 and 445 ps;
- a register stage at dispatch's rename pins, which is a change to the plan and adds a cycle
  from rename to the clusters;
- a shorter clock tree at the top, which cuts the derate in proportion.

Not checked
-----------

The figures above the last section come from one flat run at SS in functional mode, on partitions
older than dispatch's output stage. The result-tag paths were not expanded, only counted in the budget table.
