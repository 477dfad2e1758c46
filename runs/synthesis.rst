First synthesis of the partitions
=================================

Both partitions were synthesized at the SS corner for 1,111 ps with ``make tiq_cluster-synth
tiq_dispatch-synth`` (hierarchy kept, ``-noabc``, no adder map, clock gates by Yosys). The counts
below are from ``synth_stat.txt`` of the runs that map to LVT cells only. The cluster was
synthesized with 32 and then, once the package set it, with 24 entries a sub-queue.

Cell counts
-----------

Cluster, against a plan of 23,000:

==================  ==============  ==============  ==========================================
Unit                32 entries      24 entries      Notes
==================  ==============  ==============  ==========================================
``u_sq0``           16,138          11,637          source blocks of 108 cells, age matrix,
                                                    picker
``u_sq1``           16,343          11,598
``u_rdy``           7,145           7,025           256-bit ready vector, broadcast history
``u_delay``         5,410           5,200           load, three-cycle and remote delay lines
``u_ins``           1,910           1,910           two insertion stages
``u_ring``          184             184
``u_issue``         132             132
``u_cancel``        82              82
``u_report``        52              52
top                 9               9               two payload macros
total               47,405          37,829
area (um2)          6,388           5,110           with the two macros
flops               5,628           4,338
clock gates         70              54
==================  ==============  ==============  ==========================================

Dispatch, against a plan of 22,000, first RTL and the RTL of the second placement:

==================  ===========  ===========  ==============================================
Unit                First        Second       Notes
==================  ===========  ===========  ==============================================
``u_ctab``          37,946       37,122       copy table, 256 x 6 bits in flops, eight
                                              read ports
``u_steer``         4,457        21,418       steering, both outcomes formed ahead
``u_inbuf``         7,358        7,426        16-entry input buffer
``u_out``           6,014        3,652        output flops of the eight slots
``u_alloc``         1,394        1,315
total               57,178       70,942
area (um2)          6,481        8,223
flops               4,161        4,259
clock gates         18           18
==================  ===========  ===========  ==============================================

Each entry of both sub-queues costs about 1,200 cells, so no value of ``SQ_ENTRIES`` from 24 to
32 comes near 23,000, and 24 is the nearest. A netlist may hold 1.5 times the locked cell count,
buffers and ties aside: the cluster (37,829) is within 69,000. Dispatch, at 70,942 cells of
which 8,809 are buffers, is within 66,000 only with the buffers set aside, and the steering now
costs more than the whole partition's plan.

Threshold flavours
------------------

The first run offered LVT, RVT and SLVT to the mapper, which took SLVT for 21,297 of 47,815
cluster cells (44.5%), against the specification's cap of 28%.

================  ======  ======  ======
Run               LVT     RVT     SLVT
================  ======  ======  ======
first, cluster    8,911   17,609  21,297
second, cluster   47,403  0       0
================  ======  ======  ======

The second run maps to LVT only (``SYNTH_DONT_USE``), and leaves SLVT to the repair in placement,
which swaps only the cells on failing paths. The Liberty of every flavour stays loaded for that
repair.

Clock gates
-----------

Yosys gates only registers whose enable takes priority over their synchronous reset. Most
registers in the RTL put the reset first, so the cluster got 66 inferred gates and dispatch 18,
besides the four gates of the payload macro wrappers.

Not checked
-----------

Equivalence of the netlists and the gate-level bench were not run.
