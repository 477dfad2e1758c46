Cluster placement with 32 entries
=================================

The cluster with ``SQ_ENTRIES`` = 32 (47,405 cells) was placed in a 98.982 by 143.1 um outline
with ``make tiq_cluster-place``, scan flops swapped in after the floorplan, eight chains stitched
after global placement, and setup repaired once in placement over the worst 20% of endpoints.
Timing is at the SS corner with 5% derates, 33 ps of setup uncertainty and ideal clocks.

Result
------

From ``report_place.log`` and ``place/setup_slow.txt``:

.. code-block:: text

   worst slack max -190.3
   tns max -104170.4
   worst slack min -13.6
   report: slow worst setup slack -190.3 ps
   report: fast worst setup slack 37.8 ps
   Design area 7008 um^2 49% utilization.

=========================  ===========
Figure                     Value
=========================  ===========
placed cells (with taps)   50,724
utilization                49%
repair buffers             5,525
SLVT share of cells        4.5%
setup WNS, SS              -190.3 ps
setup TNS, SS              -104.2 ns
setup WNS, FF              +37.8 ps
hold WNS, ideal clocks     -13.6 ps
=========================  ===========

Cause
-----

All 40 worst endpoints start at the ``lc_cancel`` input, whose budget is 700 ps, so the cluster has
378 ps for the cancel after the uncertainty. The worst path runs 14 levels from ``lc_cancel``
through a four-buffer fan-out tree (110 ps), the cancel gate of one source
(``u_sq0/g_entry[11].g_source[0].u_source``), the entry's next valid state and a five-level OR
over the entries to ``u_report/qc_fc_busy``:

.. code-block:: text

   700.0  700.0 ^ input external delay
    20.1  724.5 ^ input395/Y (BUFx16f_ASAP7_75t_SL)
    26.5  837.8 ^ u_sq0/g_entry[11].g_source[0].u_source/_104_/Y (AND2x2_ASAP7_75t_L)
    65.0 1186.1 v u_sq0/_13979_/Y (OR5x2_ASAP7_75t_SL)
    19.7 1244.9 v u_report/qc_fc_busy$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                -190.3   slack (VIOLATED)

In ``cl_sq``, ``flush_busy`` is the OR of ``valid_next & flushed_copy`` over all entries, so it
depends on the cancel of the same cycle. The next paths (-154 ps, 17 levels) go from
``lc_cancel`` through ``u_cancel`` to the sources' shadow and ready flops
(``u_sq0/src_shadow_q``, ``u_rdy/ready_q``), where the cancel is applied before the tag match
and the merge, not after them. The fixes are in the RTL: take ``qc_fc_busy`` from registered
state, and apply the cancel as the last gate before each ready and shadow flop.

This run is superseded by the placement with 24 entries, which the package now sets.
