tikopia-iq floorplan
====================

The die is one row of partitions between two strips that the top owns. From west to east you
find a top column, clusters C0 and C1, dispatch, and clusters C2 and C3. The north strip carries
the dispatch buses, and the south strip holds the ring stations, the cancel logic and the port
buffers. Every size on this page follows from the first synthesis of each partition at the SS
corner and from the wire counts at the worst cut of each strip.

Partition outlines
------------------

The cluster's outline is now 98.928 by 143.1 um. Its RTL was changed to close the late cancel and
flush paths, which computes each source's next state with and without a cancel, and its
synthesized area grew from 5,110 to 5,959 um2, and to 6,792 um2 after scan and global placement.
The floorplan check holds the globally placed cluster to 48% within 3 points, so the outline is
sized from the placed area: 6,792 / 0.48 / 143.1 gives 98.9 um (1,832 sites). A first try at
86.832 um, sized from the synthesized area, read 54.7% after global placement and failed the
check. The die grows to 552.96 um (row 549.4 um, each origin rounded up to the 0.432 um track), about
3.1:1. The figures below, and the top's origins further
down, are those of the placement runs before that change.

Dispatch's outline is 121.824 by 143.1 um. At 114.696 um, with the copy table read from its next
state, dispatch placed at 53% and global routing overflowed over the whole table (3,559
overflows after 30 passes, M3 at 90% of its capacity). The outline was widened by 7.1 um and the
table is now read from its registers, which cut the global-route demand by 38%. Dispatch then
placed at 47% (8,100 um2), three points under the 52% target's lower bound, and routed globally
at 48% of the capacity without overflow. The same netlist in the old outline (49%) placed at
-276.4 ps and stood at -164.6 ps after 700 rounds of repair after the tree, when it was stopped;
the wider outline had placed at -79.8 ps and stood at -90.5 ps after 290 rounds. The wider
outline stays and its utilization is listed as a miss (runs/tiq_dispatch-route.rst). The die
grows to 561.6 um (row 557.8 um), 3.11:1.

Each partition outline is sized so that its synthesized cells, with scan flops in place of plain
ones, and its macros fill the target share of the core. The height is common to all partitions, so
the width follows from the area.

.. list-table::
   :header-rows: 1
   :widths: 16 9 10 8 11 15 14

   * - Partition
     - Cells
     - Cell area (um2)
     - Scan (um2)
     - Target utilization
     - Core (um2)
     - Outline (um)
   * - ``tiq_cluster``
     - 37,829
     - 5,110
     - +316
     - 48%
     - 11,304
     - 79.002 x 143.1
   * - ``tiq_dispatch``
     - 70,942
     - 8,223
     - +310
     - 52%
     - 16,410
     - 114.696 x 143.1

The cell area of the cluster includes its two payload macros (82.4 um2 each). A scan flop
(``SDFHx1``, 0.365 um2) is 0.073 um2 larger than the flop it replaces (``DFFHQNx1``), and the
cluster holds 4,338 flops (``SQ_ENTRIES`` = 24) and dispatch 4,259. Widths are whole placement sites (0.054 um) and
the height is 530 rows of 0.27 um.

Both partitions are well above their planned cell counts of 23,000 and 22,000. The copy table
alone is 37,122 cells and the steering 21,418 cells in dispatch, and the two sub-queues are
11,637 and 11,598 cells in the cluster. The outlines above are sized from these figures. They change with any later
resynthesis, and you must size them again from the new figures.

Die
---

The die is 469.7 um by 179.1 um, about 2.6:1. The partition height of 143.1 um was set while the
cluster held 32 entries a sub-queue. For the present areas a partition height of 132.3 um gives
the intended 3:1 (505 um by 168 um, with the cluster 85.4 um and dispatch 124.0 um wide), and the
next floorplan of both partitions takes that height.

.. list-table::
   :header-rows: 1
   :widths: 14 10 69

   * - Region
     - Size (um)
     - Contents
   * - north strip
     - 24 high
     - dispatch slots, allocation bus, flush stage, ``qc_``, ``cs_``, ``pe_``
   * - partition row
     - 143.1 high
     - top column (15 wide), C0, C1, dispatch, C2, C3
   * - south strip
     - 12 high
     - ring stations, ``top_cancel``, issue and load port buffers
   * - channels
     - 4 wide
     - scan links between neighbours, one at each partition edge

The row is 15 + 4 x 79.002 + 114.696 + 6 x 4 = 469.7 um wide, with the last channel at the east
edge. The channels carry only the eight scan links between neighbouring partitions and their hold
buffers, so 4 um is enough and well inside the 12 um that the specification allows.

Strip wire counts
~~~~~~~~~~~~~~~~~

A strip's height comes from the horizontal wires at its worst cut. The counts below use the port
widths of the integration notes.

North strip, cut between C1 and dispatch:

.. list-table::
   :header-rows: 1
   :widths: 52 5

   * - Signals
     - Wires
   * - ``dq_`` slots of C0 and C1 (2 clusters x 2 x 82)
     - 328
   * - ``da_valid``, ``da_tag``
     - 36
   * - ``qc_`` returns of C0 and C1 (2 x 24)
     - 48
   * - ``fl_valid``, ``fl_rob`` from the flush stage
     - 10
   * - ``cs_enable``, ``cs_mode`` to dispatch
     - 5
   * - ``pe_`` of dispatch to the counters
     - 8
   * - ``pe_issue`` of C2 and C3 to the counters
     - 4
   * - ``rst_n`` and ``scan_en``
     - 2
   * - total
     - 441

The cut between dispatch and C2 carries 428 wires, the same buses less the ``cs_`` and dispatch
``pe_`` wires. Horizontal tracks are M4 (0.048 um pitch, 20.8 a micron) and M6 (0.064 um pitch,
15.6 a micron). With 60% of each usable after the global-route derate, and 14% of M6 given to the
power straps, the strip holds about 20.5 wires a micron, so 441 wires need 21.5 um. The strip is
24 um high, which leaves rows for the flush stage near dispatch.

South strip, cut between C1 and dispatch:

.. list-table::
   :header-rows: 1
   :widths: 52 5

   * - Signals
     - Wires
   * - forward ring hop, C1 to C2: 6 lanes x 11 + 8 shadow
     - 74
   * - wrap hop, C3 to C0, running back west
     - 74
   * - ``ld_`` cancel and grant of C0 and C1 to
     - 
   * - ``top_cancel`` (2 x 18)
     - 36
   * - ``lc_cancel`` back to C0, C1 and their stations
     - 4
   * - cancel events to the counters
     - 2
   * - total
     - 190

A lane carries its valid bit, 8-bit tag and 2-bit target. Only a station's own two lanes keep
their four j = 0 shadow bits. At 20.5 wires a micron the 190 wires need 9.3 um, and the strip is
12 um high so that the stations and the port buffers have rows beneath the wires.

Pin sides
---------

Partition pins are on M5 on the north and south edges and on M4 on the west and east edges. Pins
stand on routing tracks and are placed by query from the port names, in the order listed.

Cluster:

.. list-table::
   :header-rows: 1
   :widths: 5 90

   * - Edge
     - Pins, west to east or south to north
   * - north
     - ``qc_free0``, slot 0 (``dq_s0_``), then ``da_``, ``fl_``, ``core_clk``, ``rst_n`` and ``qc_fc_`` in the middle, then slot 1 (``dq_s1_``) and ``qc_free1``
   * - south
     - issue port 0 and the load grant beside macro 0, then ``res_``, ``lc_``, ``rg_out_``, ``rg_in_``, ``pe_issue`` and ``cl_id`` above the station, then issue port 1 beside macro 1
   * - west
     - ``scan_en`` and ``scan_in``, above the macros
   * - east
     - ``scan_out``, above the macros

Dispatch has about 1,180 pins on its north edge, so they alternate between M5 and M3 at one
step across the whole edge (0.097 um at this width).

.. list-table::
   :header-rows: 1
   :widths: 5 90

   * - Edge
     - Pins
   * - north
     - west corner: ``qc_`` and ``dq_`` of C0 and C1; middle: ``da_``, ``pe_``, ``cs_``, ``fl_``, ``core_clk``, ``rst_n`` and the rename link under its die pins; east corner: ``dq_`` and ``qc_`` of C2 and C3
   * - west
     - ``scan_en`` and ``scan_in``
   * - east
     - ``scan_out``

Inside the cluster
------------------

The two payload macros sit in the south corners, each under its sub-queue. Macro 0 (issue port 0)
is mirrored (``MY``) in the south-west corner and macro 1 sits unmirrored (``R0``) in the
south-east corner, so that both pin edges face the middle of the cluster. The issue ports leave
from the south edge right beside them, and the read data travels a few microns to its pins. The
macros are found by the issue port that their read data drives. Rows end 2 um from each macro,
and end caps tap the short rows beside them.

Power grid
----------

Every level has M1 and M2 rails (0.018 um wide on the 0.54 um row pitch) and M5 and M6 straps
(0.12 um and 0.288 um wide, a VDD and VSS pair every 5.4 um). The partitions end their grid on M6,
where their supply pins are. The top joins them from M7 and adds M8 and M9 straps (1.6 um wide).
The macros' M4 supply bars meet the M5 straps that cross them.

Power comes in through bumps of 16 um on a 50 um pitch for each rail, with the VDD and VSS rows
offset by half a pitch. M9 straps run under every bump row and are fed along their length under
the pad. Static IR drop is at most 2% on each rail, shared out as 0.5% inside a partition (3.5 mV
at 0.7 V) and 1.5% in the top's grid. Each payload macro counts at exactly 1.2 mW: the flow writes
a copy of the macro's Liberty with its internal power set to zero, and sign-off adds 1.2 mW for
each instance.

Clocking
--------

``core_clk`` enters the die at the centre of the north edge and reaches each partition at the
``core_clk`` pin in the middle of its north edge. Each partition builds its own tree from that
pin. The top's tree is balanced, corner by corner, to the insertion delays of the partitions'
routed views, and aims at 30 ps of skew across both levels. The payload macros' clock pins are
taken off the tree while it is built and joined to the register tree afterwards, so that the
macros are clocked with their flops. ``cfg_clk`` enters on the west edge and clocks only the
register port in the top column.

Partition budgets
-----------------

Each port budget is the delay outside the partition, counted from the mean clock arrival at the
partition's registers. A path between two partitions is split as the driving partition's share
(clock to its pin), the top's share (wire and buffers), and the receiving partition's share (its
pin to the capturing register), which add up to the period of 1,111 ps. The output budget of the
driver is then the top's share plus the receiver's, and the input budget of the receiver is the
driver's share plus the top's. Each partition also takes the 33 ps setup uncertainty inside its
own share.

A bus through the north strip runs up to about 200 um, from dispatch's corner to the far edge of C0
or C3. Buffered M4 and M6 wire of that length takes about 150 ps at SS, so the top's share is 250
ps. The driver leaves from a flop and gets 300 ps, and the receiver gets the remaining 561 ps. The
flush stage and the control register are flops in the top, 200 um or less from any partition, so
they arrive by 350 ps. The flush stage stands right above dispatch's ``fl_`` pins, so dispatch
takes 200 ps for them. In the flat timing of the first routed top (runs/tiq_top-route2.rst), the
clusters' ``qc_`` returns reached dispatch at most 414 ps after its mean clock arrival, 136 ps
inside the 550 ps of that split, so the top's share of them is cut to 200 ps and dispatch takes 500
ps. The dispatch budgets of 200 and 500 ps replaced 350 and 550 once dispatch's routed sign-off had
failed by 75 and 60 ps on paths from those pins into the input buffer and the steering stage. A
load cancel comes from its die pin at 330 ps and passes the tag compare in ``top_cancel`` and its
spread to all four clusters without a flop, so it arrives by 700 ps. Paths to and from the die's
south pins take the die's budget plus 60 ps for the port buffer and its wire.

.. list-table::
   :header-rows: 1
   :widths: 32 5 5 44

   * - Ports
     - In
     - Out
     - Derivation (ps)
   * - cluster ``dq_``, ``da_``
     - 550
     - 
     - 300 dispatch + 250 top
   * - cluster ``qc_``
     - 
     - 811
     - 200 top + 611 dispatch
   * - cluster ``pe_``
     - 
     - 811
     - 250 top + 561 counters
   * - cluster ``fl_``
     - 350
     - 
     - flop in the top + 200 um
   * - cluster ``lc_``
     - 700
     - 
     - 330 die + compare and spread 370
   * - cluster ``iss_``
     - 
     - 505
     - 445 die + 60 port buffer
   * - cluster ``res_``
     - 505
     - 
     - 445 die + 60 port buffer
   * - cluster ``ld_``
     - 
     - 450
     - 390 die + 60 port buffer
   * - cluster ``rg_out_``
     - 
     - 500
     - station's cancel check and flop below
   * - cluster ``rg_in_``
     - 300
     - 
     - station flop right below
   * - dispatch ``rn_valid``, ``rn_uop``
     - 560
     - 
     - 500 die + 60 port buffer
   * - dispatch ``rn_credit``
     - 
     - 560
     - 500 die + 60 port buffer
   * - dispatch ``fl_``
     - 200
     - 
     - flush stage right above the pins
   * - dispatch ``cs_``
     - 350
     - 
     - flop in the top + 200 um
   * - dispatch ``dq_``, ``da_``, ``pe_``
     - 
     - 811
     - 250 top + 561 cluster or counters
   * - dispatch ``qc_``
     - 500
     - 
     - 300 cluster + 200 top
   * - ``rst_n``, ``cl_id``
     - 400
     - 
     - synchronizer or tie in the top column
   * - ``scan_en``, ``scan_in``
     - 550
     - 
     - as a partition crossing
   * - ``scan_out``
     - 
     - 811
     - as a partition crossing
   * - every port in shift mode
     - 4000
     - 4000
     - the specification's shift budget

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF at every level, and
the minimum delays are 0. The cluster's budgets hold for all four places, because the longest
north-strip bus, to C0 or C3, sets the top's share.

Top level
---------

The top places the five partitions as hardened blocks, by the abstracts and timing models that
``make partition-views`` writes into ``build/views`` from each partition's newest placed
database. The die follows from the partition outlines. Each partition origin is rounded up to a
multiple of 0.432 um in x and of 2.16 um in y, so that the partitions' M3, M4 and M5 pins stand on
the top's tracks, and each channel is therefore 4.0 to 4.4 um wide:

.. list-table::
   :header-rows: 1
   :widths: 17 15 18

   * - Instance
     - Origin (um)
     - Outline (um)
   * - ``u_cluster0``
     - 19.008, 12.96
     - 79.002 x 143.1
   * - ``u_cluster1``
     - 102.384, 12.96
     - 79.002 x 143.1
   * - ``u_dispatch``
     - 185.760, 12.96
     - 114.696 x 143.1
   * - ``u_cluster2``
     - 304.560, 12.96
     - 79.002 x 143.1
   * - ``u_cluster3``
     - 387.936, 12.96
     - 79.002 x 143.1

The row ends 466.938 um from the west edge, and a last channel of 4.374 um makes the die
471.312 um wide. The south strip is 12.96 um high, the first multiple of 2.16 um above the 12 um
given under "Die", and the north strip takes the rest of a height of 180.36 um (668 rows), 24.30
um. The die is 471.312 um by 180.36 um, 2.6:1. It reaches 3:1 only when the partitions
take the lower height given under "Die".

The rows of every level start one row pair inside the die, because pdngen drops the vias of a
rail that lies half outside it. The top's rows stop 2.5 um short of every partition, so the
channels hold no cells and carry only wires, and the top's own cells sit in the 16.5 um of the top column and
in the two strips. The floorplan script checks that the row fits the die and that the north
strip is at least 24 um high, and stops otherwise.

Top pins
~~~~~~~~

Most top pins stand straight across the strip from the partition pin that their net reaches, on
the nearest free track of their layer, so that the wire through the strip is one vertical run.
The others are spread evenly over a stretch of their edge.

.. list-table::
   :header-rows: 1
   :widths: 5 6 78

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - rename link above dispatch's ``rn_`` pins; ``fl_``, ``core_clk`` and ``rst_n`` above dispatch's pins of the same names, near the centre of the edge
   * - south
     - M5
     - each cluster's ``iss_``, ``res_`` and ``ld_cK_grant`` below its own pins; ``ld_cK_cancel`` and its tag below the cluster's ``lc_cancel``
   * - west
     - M4
     - ``scan_en`` and ``scan_in[7:0]`` level with C0's scan pins; the register port from 2 to 34 um; ``scan_in[8]`` and ``scan_out`` from 156 to 178 um

Top power grid
~~~~~~~~~~~~~~

The top's rows get the partitions' rails and M5 and M6 straps. M7 straps cross the whole die
and meet the partitions' M6 supply pins through a macro grid that holds only the M6 to M7
connection. M8 and M9 carry the supply from the bumps, with one M9 strap under each bump column.

.. list-table::
   :header-rows: 1
   :widths: 5 10 12 57

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1/M2
     - 0.018
     - 0.54
     - rails of the top's rows
   * - M5
     - 0.12
     - 5.4, a pair
     - straps in the column and the strips
   * - M6
     - 0.288
     - 5.4, a pair
     - straps in the column and the strips
   * - M7
     - 0.544
     - 10.8, a pair
     - straps over everything, joined to the partitions' M6 pins
   * - M8
     - 1.6
     - 21.6, a pair
     - straps between the M9 straps
   * - M9
     - 1.6
     - 50 a rail
     - one strap under each bump column, VDD and VSS 25 um apart

The V6 cuts stand at a pitch of 0.078 um and the V8 cuts at 0.114 um, because pdngen's own
pitches break the kit's via spacing rules.

Top scan segments
~~~~~~~~~~~~~~~~~

The top's own ``core_clk`` flops are split into eight bands of equal count from the south.
Chain k leaves C3 on its east edge, walks band k from east to west and ends at ``scan_out[k]``
on the west edge. Chain 8 takes the ``cfg_clk`` flops of the register port from south to north.
The synchronizers' first stages and the reset synchronizers, whose flops have an asynchronous
clear, stay plain.
