tikopia-iq integration notes
============================

The top instantiates ``tiq_dispatch`` once as ``u_dispatch`` and ``tiq_cluster`` four times as
``u_cluster0`` to ``u_cluster3``, with ``cl_id`` tied to the instance number. Every partition output
leaves from a flop, except the cluster's issue payload, which is SRAM read data, and every
partition input reaches flops within the cycle. No top-level path adds a flop to a ``dq_`` bus, to
``da_`` or to a ring hop, because the timers rest on those stage counts.

Partition ports
---------------

Shadow vectors have bit j for position j (0, 1, 2), and belong to the cluster that holds them.

Dispatch, ``tiq_dispatch``
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 4 5 38

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     - 1/8/8
     - scan
   * - ``rn_valid``, ``rn_uop``
     - in
     - 4/360
     - rename link
   * - ``rn_credit``
     - out
     - 3
     - credits
   * - ``fl_valid``, ``fl_rob``
     - in
     - 1/9
     - registered flush
   * - ``cs_enable``, ``cs_mode``
     - in
     - 4/1
     - ``CTRL.ENABLE`` and ``CTRL.MODE``
   * - ``dq_cK_sS_valid``
     - out
     - 1
     - slot S (0, 1) to cluster K
   * - ``dq_cK_sS_payload``
     - out
     - 46
     - payload, reorder-buffer tag in bits 8:0
   * - ``dq_cK_sS_dst``, ``_dst_v``
     - out
     - 8/1
     - destination and its valid bit
   * - ``dq_cK_sS_src0``, ``_src0_v``, ``_src0_pend``
     - out
     - 8/1/1
     - first source, its valid bit, pending (written by a micro-op leaving in the same cycle)
   * - ``dq_cK_sS_src1``, ``_src1_v``, ``_src1_pend``
     - out
     - 8/1/1
     - second source, likewise
   * - ``dq_cK_sS_load``, ``_lat``
     - out
     - 1/2
     - load flag and latency class
   * - ``dq_cK_sS_copy``, ``_copy_tgt``
     - out
     - 1/2
     - copy flag and target cluster
   * - ``da_valid``, ``da_tag``
     - out
     - 4/32
     - destinations allocated this cycle
   * - ``qc_cK_free0``, ``qc_cK_free1``
     - in
     - 6/6
     - entries freed in each sub-queue
   * - ``qc_cK_fc_valid``, ``_fc_tag``, ``_fc_tgt``
     - in
     - 1/8/2
     - a flushed copy's register and target
   * - ``qc_cK_fc_busy``
     - in
     - 1
     - more flushed copies to report
   * - ``pe_dispatch``
     - out
     - 3
     - micro-ops dispatched this cycle
   * - ``pe_copy``
     - out
     - 3
     - copies inserted this cycle
   * - ``pe_stall``
     - out
     - 1
     - oldest micro-op found no room
   * - ``pe_overflow``
     - out
     - 1
     - a micro-op arrived with no free slot

Cluster, ``tiq_cluster``
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 4 5 38

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock and synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in/out
     - 1/8/8
     - scan
   * - ``cl_id``
     - in
     - 2
     - cluster number, tied
   * - ``dq_sS_*``
     - in
     - 82
     - slot S, fields as at dispatch
   * - ``da_valid``, ``da_tag``
     - in
     - 4/32
     - allocated destinations
   * - ``qc_free0``, ``qc_free1``
     - out
     - 6/6
     - freed entries
   * - ``qc_fc_valid``, ``qc_fc_tag``, ``qc_fc_tgt``
     - out
     - 1/8/2
     - flushed-copy report
   * - ``qc_fc_busy``
     - out
     - 1
     - more flushed copies to report
   * - ``fl_valid``, ``fl_rob``
     - in
     - 1/9
     - registered flush
   * - ``lc_cancel``
     - in
     - 1
     - this cluster's qualified load cancel
   * - ``iss_pP_valid``, ``_payload``, ``_dst``, ``_src0``, ``_src1``, ``_copy``, ``_copy_tgt``
     - out
     - 1/46/8/8/8/1/2
     - issue port P
   * - ``res_valid``, ``res_tag``
     - in
     - 2/16
     - result tags
   * - ``ld_grant``, ``ld_grant_tag``
     - out
     - 1/8
     - load grant
   * - ``rg_out_valid``, ``rg_out_tag``
     - out
     - 2/16
     - copy lanes, one per port
   * - ``rg_out_tgt``, ``rg_out_shadow``
     - out
     - 4/4
     - target; shadow bits 0 and 1 (2 a lane)
   * - ``rg_in_valid``, ``rg_in_tag``, ``rg_in_tgt``
     - in
     - 6/48/12
     - delivered lanes: 0-1 from one hop, 2-3 from two, 4-5 from three
   * - ``pe_issue``
     - out
     - 2
     - micro-ops issued this cycle

Top units
---------

``top_ring`` holds station K under cluster K. Its flop takes the two ``rg_out`` lanes of cluster
K (lanes 0 and 1, their shadow bit 0 checked against cluster K's cancel, bit 1 kept) and six lanes from
station K-1: K-1's own two (their remaining bit checked against cluster K-1's cancel), and the two
lanes from each of K-2 and K-3 that K-1 took in. Its own lanes keep one shadow bit, the old bit 1;
the others carry none. Station K drives cluster K's ``rg_in`` with the six lanes from other origins: lanes 0 and 1
from K-1, 2 and 3 from K-2, 4 and 5 from K-3. It passes to station K+1 its own lanes and those
from K-1 and K-2.

``top_cancel`` keeps, for each cluster, the ``ld_grant`` and ``ld_grant_tag`` of the last five
cycles, and drives cluster K's cancel = ``ld_cK_cancel`` and a grant five cycles earlier with an
equal tag, without a flop, to cluster K's ``lc_cancel`` and to stations K and K+1.

``top_flush`` registers ``fl_valid`` and ``fl_rob`` once and drives all five partitions.

``top_regs`` holds the register bank in ``core_clk``, the ``cfg_clk`` side of the port, and the
counters fed by the ``pe_`` outputs and by its own flush and cancel events.

``top_rst`` holds the two reset synchronizers.
