Dispatch placed within the pass's aim
=====================================

The committed RTL of 908f39c placed at -125.6 ps, and at -141.9 ps on the current flow with
``scan_en`` held low (runs/tiq_dispatch-steer-parallel.rst). Its worst paths were the buffer
head's table read into S and the flush inputs through the freed-slot count into the credit
counters. Commit 1a7944c changes dp_inbuf, dp_steer and tiq_dispatch without changing any port's
behaviour, and adds review row P-20's steering rule.

Changes
-------

* The buffer is in program order, so the slots that a flush frees form a suffix. The credits of
  each possible cut are summed from flops, and the flush only selects one. Each entry's age test
  compares the flush point with the entry's tag minus one, so the late ``fl_rob`` meets one
  comparator.
* New micro-ops take the first entry that is empty or flushed, which takes the flush off the
  buffer's write path.
* The lookup stage's source tags are held in flops (``head_src``), so the copy table's read no
  longer waits on the advance of S; 64 flops were added.
* Each micro-op's table writes are formed for both of its options, and the grant selects them in
  the last gates. Every way that the older micro-ops can go is tested at once, so no grant waits
  on another.

Run
---

``make tiq_dispatch-place NUM_CORES=4`` from a clean checkout of commit 1a7944c (flow of commit
92753c1, setup repair on the worst endpoint in 488 s), repeating the figure of the same RTL in the
working tree exactly:

.. code-block:: text

   final ... -51.242 ... 1355 | u_steer/held_pres[1][1]$_DFF_P_/D
   report: slow worst setup slack -51.9 ps
   report: fast worst setup slack 164.1 ps
   Design area 8687 um^2 53% utilization.

   -51.9   23  u_ctab/last_dst_reg[21]$_DFF_P_/QN   u_steer/held_pres[2][1]$_DFF_P_/D   u_ctab -> u_steer
   -49.6   10  rst_n                                u_ctab/presence[156][2]$_SDFF_PN0_/D (port) -> u_ctab
   -48.0   29  u_steer/has_room[5]$_SDFF_PN1_/QN    u_out/slot[117]$_DFF_P_/D           u_steer -> u_out

==========================  ==========================  ==========================
Figure                      908f39c, current flow        1a7944c
==========================  ==========================  ==========================
synthesized cells, area     58,311, 6,913 um2           59,950, 7,145 um2
setup WNS, SS               -141.9 ps                   -51.9 ps
setup TNS, SS               -209.2 ns                   -27.2 ns
setup WNS, FF               not recorded                +164.1 ps
placed cells                not recorded                72,378 (18,281 repair buffers)
utilization                 54%                         53%, target 52%
==========================  ==========================  ==========================

The 908f39c column is the RTL author's run of that RTL on the flow of commit f8b43fd, timed with
``scan_en`` low; it was not repeated from a clean checkout.

The worst path now runs from the table's registered writes through the next-state read into the
presence held in S. Reading the current table and correcting it with those writes would shorten
it, for about 1,500 cells. Utilization is one point over the 52% target. The picture is
``tiq_dispatch-placed.png``.

Checked: the bench passes 16 of 16 items with the P-20 cases, and a lock-step random comparison
with 908f39c (P-20 off, 6 to 8 seeds of 30,000 to 40,000 cycles, outside the repository) found no
mismatch. Not checked: the dispatch pipeline model still models the steering without P-20, and
dispatch has no clock tree or routing yet.
