tikopia-iq interface
====================

This page lists every pin and register of ``tiq_top`` that a user of the scheduler sees, and what
happens where two requests meet on one resource. The behaviour behind the pins is in the
specification. K is a cluster number from 0 to 3 and P an issue port, 0 or 1. Every output leaves
from a flop except ``iss_cK_pP_payload``, which is SRAM read data launched by ``core_clk``.

Pins
----

=============================  ====  =====  ========  =========================================
Pin                            Dir   Width  Clock     Meaning
=============================  ====  =====  ========  =========================================
``core_clk``                   in    1                scheduler clock, 1.111 ns
``rst_n``                      in    1      async     core reset, active low
``rn_valid``                   in    4      core      micro-ops offered, packed from bit 0
``rn_uop``                     in    360    core      micro-op i in bits 90i+89 to 90i
``rn_credit``                  out   3      core      input-buffer slots returned this cycle
``fl_valid``                   in    1      core      flush
``fl_rob``                     in    9      core      flush every micro-op younger than this tag
``iss_cK_pP_valid``            out   1      core      a micro-op issues on this port
``iss_cK_pP_payload``          out   46     core      payload from the SRAM
``iss_cK_pP_dst``              out   8      core      destination register, as sent, also when
                                                        the micro-op writes none
``iss_cK_pP_src0``             out   8      core      first source register, 0 when unused
``iss_cK_pP_src1``             out   8      core      second source register, 0 when unused
``iss_cK_pP_copy``             out   1      core      the micro-op is a copy
``iss_cK_pP_copy_tgt``         out   2      core      the copy's target cluster
``res_cK_valid``               in    2      core      result tags for cluster K
``res_cK_tag``                 in    16     core      tag of lane i in bits 8i+7 to 8i
``ld_cK_grant``                out   1      core      a load issued on port 0 this cycle
``ld_cK_grant_tag``            out   8      core      its destination register
``ld_cK_cancel``               in    1      core      cancel of the load granted 5 cycles earlier
``ld_cK_cancel_tag``           in    8      core      its destination register
``cfg_clk``                    in    1                register-port clock, 10 ns, asynchronous
``cfg_rst_n``                  in    1      async     register-port reset, active low
``cfg_req``                    in    1      cfg       request, held until acknowledged
``cfg_we``                     in    1      cfg       write
``cfg_addr``                   in    8      cfg       byte address
``cfg_wdata``                  in    32     cfg       write data
``cfg_ack``                    out   1      cfg       acknowledge
``cfg_rdata``                  out   32     cfg       read data, valid with ``cfg_ack``
``scan_en``                    in    1      core      shift enable
``scan_in``                    in    9      core/cfg  chains 0 to 7 on ``core_clk``, 8 on ``cfg_clk``
``scan_out``                   out   9      core/cfg  chain outputs
=============================  ====  =====  ========  =========================================

Port timing in functional mode, against the mean clock arrival at the registers:

=========================================  =========  ==========
Pins                                       Input      Output
=========================================  =========  ==========
``rn_``, ``fl_``                           500 ps     500 ps
``iss_``                                              445 ps
``res_``                                   445 ps
``ld_cK_cancel``, ``ld_cK_cancel_tag``     330 ps
``ld_cK_grant``, ``ld_cK_grant_tag``                  390 ps
``cfg_`` (on ``cfg_clk``)                  4 ns       4 ns
every pin in shift mode                    4 ns       4 ns
=========================================  =========  ==========

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

Rename link
-----------

Rename may send one micro-op for each credit it holds, and holds zero credits after every core
reset. Dispatch returns the 16 buffer slots as 7, 7 and 2 credits in the first three cycles after
reset ends, then one credit for each slot that leaves the buffer, at most 7 a cycle, with the rest
carried over. A slot taken from the buffer in cycle n returns its credit in cycle n+1. Slots
removed by a flush return their credits in the same way, so no credit is lost.

A micro-op sent without a free slot is dropped and sets ``STATUS.OVERFLOW``.

Issue ports and results
-----------------------

A micro-op appears on exactly one issue port, in the cycle after its pick, with the fields above.
A micro-op issued in the shadow of a cancelled load appears again later. A copy (``copy`` = 1)
asks the execution side to move register ``dst`` from cluster K to cluster ``copy_tgt``, where it
must be usable eight cycles after the copy's pick, that is seven cycles after it appears.

The execution side announces each variable-latency result, and each missed load's data, with
``res_cK_valid[i]`` and its tag on the ``res_`` port of the cluster that issued it, no earlier
than two cycles after the micro-op appeared on its issue port, and for a missed load no earlier
than the cycle after its cancel. A consumer can
then be picked in the next cycle. It sends no ``res_`` tag for an issue that a cancel or a flush
made void: not for a micro-op reissued after a cancel, and not for a flushed micro-op later than
five cycles after ``fl_valid``.

Loads
-----

A load granted in cycle g (``ld_cK_grant`` high) may be cancelled only in cycle g+5, with its tag
on ``ld_cK_cancel_tag``. A cancel in any other cycle, or with another tag, is ignored and sets
``STATUS.BADCANCEL``. A load issue that the execution side discards is never cancelled. After a
cancel the load is not issued again, and its data must later come on ``res_cK``.

Flush
-----

``fl_valid`` with ``fl_rob`` = F removes every micro-op whose tag T gives (T - F) mod 512 from 1 to
256. Micro-ops sent on ``rn_`` in the same cycle as ``fl_valid`` or earlier are subject to it; later
ones are not. A micro-op younger than F can still appear on an issue port up to two cycles after
``fl_valid``, and the execution side discards it, unless it is a copy. Every issued copy is
completed, since the cluster already counts on its value landing.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``: raise ``cfg_req`` with ``cfg_we``, ``cfg_addr``
and ``cfg_wdata``, hold them until ``cfg_ack`` rises, drop ``cfg_req``, and wait for ``cfg_ack`` to
fall before the next request. ``cfg_rdata`` is valid while ``cfg_ack`` is high after a read and
reads 0 after a write. An access takes about six ``cfg_clk`` cycles from ``cfg_req`` to ``cfg_ack``.

While either domain is in reset no new request is acknowledged. A request raised during a core
reset, or in flight and not yet performed when it begins, is performed once the reset ends. A
request already performed when a core reset begins is not repeated: its acknowledge rises or
stays high as usual, a read returns the data taken before the reset, and a written register holds
its reset value afterwards.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. An address whose two low bits are not zero, or
that is not listed, reads 0 and ignores writes.

=======  ================  ======  ===========  ============================================
Address  Name              Access  Reset        Contents
=======  ================  ======  ===========  ============================================
0x00     ``CTRL``          RW      0x0000000F   [3:0] ``ENABLE``, clusters that take new
                                                micro-ops; [4] ``MODE``, 0 affinity, 1 balance
0x04     ``STATUS``        RW1C    0            [0] ``OVERFLOW``, [1] ``BADCANCEL``
0x10     ``CNT_DISPATCH``  RW      0            micro-ops that leave dispatch for a cluster,
                                                copies excluded
0x14     ``CNT_COPY``      RW      0            copies that leave dispatch for a cluster
0x18     ``CNT_ISSUE``     RW      0            issue-port cycles with valid high, over all
                                                eight ports, copies, reissues and flushed
                                                micro-ops included
0x1C     ``CNT_CANCEL``    RW      0            load cancels accepted
0x20     ``CNT_FLUSH``     RW      0            flushes
0x24     ``CNT_STALL``     RW      0            cycles outside the flush hold in which the
                                                oldest micro-op waiting in steering is
                                                not granted
0x28     ``CNT_CYCLE``     RW      0            core cycles since reset
=======  ================  ======  ===========  ============================================

A micro-op or copy leaves dispatch in the cycle in which it is loaded into the output flops, and
it counts then, even when a flush in the next cycle removes it at the cluster. Unused bits read 0. Counters are 32 bits and wrap. Events reach the counters two cycles after
they happen at the partition's output, so a read reflects events up to that point.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A counter written in the same cycle as an event: the written value is kept and the event of
  that cycle is not counted.
* A ``STATUS`` bit cleared in the same cycle as it is set: it stays set.
* ``CTRL.ENABLE`` with no bit set: dispatch holds every micro-op until a cluster is enabled.
  A cluster that is disabled still issues what it holds, and still takes copies of the registers
  whose home it is.
* A ``CTRL`` write takes effect on steering from the third cycle after the core side performs it.
* A flush and a cancel in one cycle: both act. The flush frees younger entries; the cancel acts on
  what remains.
* A flush and a ``res_`` tag in one cycle: the tag wakes consumers that the flush leaves.
* A ``da_`` clear and a wake-up of one register in the same cycle leave the register not ready.
