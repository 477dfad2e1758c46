Second sign-off run of the routed cluster
=========================================

``signoff run signoff/tiq_cluster.toml --out build/signoff/tiq_cluster.full --record`` was run
whole from a clean checkout of commit 4156ffb, whose cluster RTL, constraints and configuration
equal those of the route (commit 111917a, runs/tiq_cluster-route2.rst). It took 26 minutes and
wrote the cluster's row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, placement, size, design, structure, macros, crossings, equiv, parasitics, corners,
         bench, coverage, routing, drc, exceptions, clocks, constrained, sdc, power
   FAIL  grid, lvs, rtl, record   only "nothing fails under the pending row ...: remove the row"
   OPEN  electrical   slew/func/SS: 210 pins over; worst u_rdy/_10369_/A1 0.8285 ns (at most 0.32)
                      port_buffers: 8 ports meet logic with no buffer: scan_out[0] ...
   OPEN  slack        setup/func/SS: -0.011898 ns, u_sq0/src_ready_q[14][0] to u_sq0/src_shadow_q[16][1];
                      49 of 8894 endpoints miss, by 0.1707 ns in all
   OPEN  ir           drop/VDD: 0.50529 % (at most 0.5), 3.54 mV at u_sq1/u_sram/u_macro (95.888, 9.12)
   OPEN  gatesim      final/test=cancel: fails from seed1, seed2, seed3, ones
   OPEN  mutants      all: 73.333 % (at least 85), 22 of 30 caught
   figures: synth_cells=49509 cell_area_um2=7128.8 power_mw=11.09 setup_slack_ns=-0.011898 hold_slack_ns=0.004671

``make sram-power`` on the run's folder: each payload macro counts at exactly 1.200000 mW, the
check's ``macro_power_mw`` of 2.401708 is 2.4 mW plus 1.7 uW of switching on the macros' output
wires.

========================  ===========================  ===========================
Check                     First run                    This run
========================  ===========================  ===========================
grid, lvs                 VSS rail cut off             pass
electrical, slew          3,029 pins, 3.124 ns         210 pins, 0.829 ns
slack, setup SS           -39.2 ps, 116 endpoints      -11.9 ps, 49 endpoints
ir, VDD                   3.70%                        0.505%
rtl                       803 registers differ         pass (2 of 13,537 points by simulation)
coverage, branches        83.3%                        pass
gatesim                   cfg_ack before reset         test=cancel, a free entry's flags
mutants, all              26.7%                        73.3% (93% with the newer bench)
========================  ===========================  ===========================

The remaining misses and their causes are in ``signoff/pending``. The gatesim cause is fixed in
the RTL by commit c6836a0 and the newer bench of commit da6058f catches 28 of 30 mutants, but
neither is in this layout or this run. The slew's 71-load inverter appeared after placement's
fan-out repair, and which later step left it was not found. The IR drop misses by 0.005 points
at the east macro's corner. Not run: flat timing and skew, which need the other levels routed.
