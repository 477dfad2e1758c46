First sign-off run of the routed cluster
========================================

``signoff run signoff/tiq_cluster.toml`` was run whole on the cluster of
runs/tiq_cluster-clock.rst (commit 591c42e RTL, routed to no router violation), with the GDS
written by ``do-gds`` after the final report had stopped at the cut-off VSS rail. It took 40
minutes and ended ``SIGNOFF FAIL`` with 17 checks passed.

.. code-block:: text

   PASS  lock, placement, size, design, macros, crossings, parasitics, corners, equiv,
         exceptions, constrained, clocks, sdc, routing, bench, drc, power
   FAIL  structure    constant_output: qc_free0[5], qc_free1[5]
   FAIL  grid         connected/VSS: 224 pins and shapes are cut off
   FAIL  electrical   slew/func/SS: 3029 pins over; worst .../u_source/_259_/B 3.124 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.039206 ns, lc_cancel to u_rdy/ready_q[0]; 116 of 8894 endpoints
   FAIL  lvs          opens: VSS (output717/VSS on M1 at 45.225 0.000 um does not reach port VSS)
   FAIL  coverage     branches: 83.333 % (at least 90), 75 of 90 covered
   FAIL  rtl          10 of 209 outputs, 803 of 3800 registers' next states differ from the RTL
   FAIL  gatesim      synth and final, test=workload from seed2 and ones: BENCH FAIL cycle 0: cfg_ack rose without a request
   FAIL  ir           drop/VSS: VSS is not in one piece; drop/VDD: 3.6991 % (at most 0.5) at output521 (11.205, 0.27)
   FAIL  mutants      26.667 % of all (8 of 30), 20 % in control (4 of 20)
   ERROR record       runs/signoff.csv has no row for tiq_cluster: run once with --record

The drc deck ran on 36 of the die's 150 windows and judged no marker.

Causes and fixes
----------------

* grid, lvs: the first row's VSS rail lies half outside the die and loses its vias. Fixed in the
  floorplan by commit 7cdcb8e (rows start one row pair inside the die), not yet routed again.
* structure: bit 5 of the freed-entry counts is constant at 24 entries a sub-queue. Listed
  under ``[[allow]]`` with its reason; a rerun of the check alone passes (7 of 7).
* slack: ``lc_cancel`` arrives 700 ps after the mean clock arrival and fans out to 85 loads
  through one BUFx10, which leaves 156 ps for the first gate. Hold passes at both corners.
* electrical: about 3,000 source pins see 3.1 ns of slew while their capacitance limits are met,
  so the nets are resistive, not overloaded. The cause was not found before the stop.
* coverage: the cluster is covered through the top's bench; 15 branches are not reached, two of
  them in the SRAM model. The list is in the run's ``coverage/uncovered.txt``.
* rtl: 565 RTL registers and 557 netlist registers found no partner (for example
  ``u_sq0.dst_q[16][6]`` against ``u_ins.second_src_shadow_q[0][0]``), while equiv, which
  compares the final netlist with the synthesized one, passed 6 of 6. Whether the mismatch is in
  the pairing or in synthesis was not settled.
* gatesim: from random and all-ones start states the bench sees ``cfg_ack`` high in cycle 0,
  before any reset has acted. The check belongs after reset, so the bench is to be changed.
* ir: VSS inherits the cut-off rail; the VDD drop of 3.7% against the cluster's 0.5% share sits
  at the same bottom row, and is to be measured again on the fixed floorplan.
* mutants: the draw over the cluster alone is caught far less than the top's draw; its
  survivors are in the run's ``mutants/mutants.csv``.
* record: the run was not made with ``--record``, so ``runs/signoff.csv`` has no row yet.
