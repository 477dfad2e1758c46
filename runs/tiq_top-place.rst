Top placement
=============

The top was placed with the five partitions as hardened blocks (``make partition-views
tiq_top-place tiq_top-crossings``). The cluster's views come from its repaired placement
(``3_place.odb``, 24 entries). Dispatch's repair had been stopped, so its views come from its
global placement (``3_3_place_gp.odb`` of the restructured RTL, scan chains stitched, no setup
repair). Every figure below is therefore an estimate that rests on models of placed partitions
with ideal clocks and on a typical-only payload macro. Timing is at the SS corner with 5%
derates, 33 ps of setup uncertainty and ideal clocks, in functional mode with ``scan_en`` held
low as sign-off holds it.

The top's own netlist has 2,986 cells (960 flops) once the synthesis buffers are removed.
Placement added 1,207 port buffers and 615 repair buffers, for 4,808 cells and 3,574 taps and
end caps around the partitions.

First run
---------

The first placement missed by 490 ps, and two faults were found behind it.

.. code-block:: text

   -489.8   11    u_regs/access_addr[5]$_DFF_P_/QN      scan_out[4]
   1   17.2   22.7   25.5  490.8 v wire1505/Y (BUFx6f_ASAP7_75t_SL)
                72.2   22.4  513.2 v output1221/A (BUFx24_ASAP7_75t_SL)
   1   86.1   33.7   47.9  561.1 v output1221/Y (BUFx24_ASAP7_75t_SL)
              1529.4  506.7 1067.8 v scan_out[4] (out)

Each chain's ``scan_out`` buffer had been placed beside C3's ``scan_out`` pin, and it stayed
there when the chain was given its top segment after global placement, so it drove 450 um of
wire to the west edge. The stitching script now moves the buffer beside its port.

.. code-block:: text

   0.0    0.0 ^ u_dispatch/core_clk (tiq_dispatch)
   -538.4 -538.4 ^ u_dispatch/dq_c0_s0_payload[1] (tiq_dispatch)
   989.8   slack (MET)

The partition models carried a clock insertion (``max_clock_tree_path`` of 137 ps in the cluster
and 721 ps in dispatch at SS), although their arcs count from an ideal clock at the pin. The
top, timed with ideal clocks, subtracted it, so every partition output launched that much early
and the ``dq_`` buses looked 700 ps better than they are. The views script now writes the
insertion as zero for a partition without a clock tree.

Result
------

.. code-block:: text

   worst slack max -32.2
   tns max -164.0
   report: flush to partitions            -32.2  u_flush/flush_rob[5]$_DFF_P_/QN   u_dispatch/fl_rob[5]

=================================  ============  ============
Figure                             First run     Second run
=================================  ============  ============
setup WNS, SS                      -489.8 ps     -32.2 ps
setup TNS, SS                      -4.2 ns       -0.2 ns
hold WNS, ideal clocks             +0.3 ps       +0.2 ps
design area with partitions        62,488 um2    62,476 um2
=================================  ============  ============

Worst path of each crossing, SS:

==============================  ======  ============================================
Crossing                        Slack   Worst path
==============================  ======  ============================================
flush to partitions             -32.2   ``u_flush`` flop to dispatch's ``fl_rob``
load cancel to clusters         9.4     ``ld_c0_cancel_tag`` to C0's ``lc_cancel``
result tags                     91.2    ``res_c3_tag`` to C3
queue returns to dispatch       103.7   C3's ``qc_free1`` to dispatch
rename link                     125.1   ``rn_valid`` to dispatch
``dq_`` slots to C0             269.3   dispatch to C0, 170 um of the north strip
``dq_`` slots to C3             317.8   dispatch to C3
issue ports                     319.0   C0's payload to its die pin
scan links                      358.3   C3's ``scan_out`` to a top segment
load cancel to ring             424.5   ``ld_c0_cancel_tag`` to a station flop
load grants                     482.9   C1's grant tag to its die pin
ring in from stations           616.1   station 0 to C0's ``rg_in``
ring between stations           671.2   the wrap hop from station 3 to station 0
ring out to stations            802.0   C1's ``rg_out`` to station 1
==============================  ======  ============================================

Twelve endpoints fail, all of them ``fl_rob`` pins: eight of dispatch's, by up to 32 ps, and
four of C0's and C3's, by at most 2.2 ps. The top delivers ``fl_rob`` to dispatch at 103 ps,
well inside the 350 ps budget, but the unrepaired dispatch model needs 1,007 ps from its pin to
its registers. The cluster model needs up to 842 ps, so the outer clusters, 200 um from the
flush stage, miss by a few picoseconds although their flush arrives inside its budget too.

The load cancel reaches C0 at 560 ps against a budget of 700 ps, and its worst stage is the
``NOR3x1`` that drives the cancel to the cluster and both stations (117 ps at 260 ps of slew).

With ``scan_en`` left free, as the flow times it for hold repair, the worst path is ``scan_en``
to C3's ``scan_en`` pin (-188.4 ps, 500 ps of input delay and 400 um of wire). Sign-off holds
``scan_en`` low in functional mode and gives it 4 ns in shift mode.

A trace back from each ``scan_out`` in the placed database finds 109 or 110 top flops on each of
chains 0 to 7, every one starting at C3's ``scan_out`` pin, and the 76 ``cfg_clk`` flops on
chain 8 from ``scan_in[8]``.

``check_power_grid`` on the placed database finds every instance, the five partitions among
them, joined to VDD and to VSS.

``signoff run signoff/tiq_top.toml --early`` on the placed database gives SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing. Its first run on the synthesized
netlist had failed sdc (scan ports without a budget in functional mode) and constrained (bit 5
of dispatch's free-count inputs unconstrained, since the clusters tie it low and their models
have no arc from it), which the sign-off configuration and the constraints now cover.

Not checked
-----------

No clock tree, hold repair or routing was run, so congestion in the north strip is not known.
The models come from partitions with ideal clocks, and dispatch's from a database without setup
repair. The power grid was not analysed for drop, and 27 M6 to M7 crossings beside C0 got no via
(PDN-0110), where the top column's M6 straps end next to an M7 strap.
