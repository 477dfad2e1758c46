# tikopia-iq

tikopia-iq is the clustered integer scheduler of one server core, built in ASAP7 for `core_clk`
at 900 MHz at the SS corner. Rename delivers four micro-ops a cycle on a credit link, dispatch
steers each to one of four clusters and inserts a copy micro-op where a source lives in another
cluster, and each cluster issues up to two micro-ops a cycle from two sub-queues with tag-match
wake-up and an age-ordered picker. Copies announce their tags on a one-way ring, and a load's
consumers issue speculatively under a shadow that a late cancel can revoke. The design has three
levels: `tiq_top`, with the ring stations, cancel and flush distribution and a register port;
`tiq_dispatch`, placed once; and `tiq_cluster`, placed four times with two 32x46 payload SRAMs
each.

![The placed top, with the four clusters and dispatch as hardened blocks](runs/tiq_top-placed.png)

**The design is not signed off.** The cluster has been routed to a GDS and run through sign-off
once (runs/tiq_cluster-signoff.rst), with misses listed in `signoff/pending`; dispatch and the
top have not been routed.
The table says what has been measured, and by which run.

## Targets and results

Slack figures are at the SS corner with 5% derates, 33 ps of setup uncertainty and ideal clocks,
after placement. They rest on the kit's typical-only SRAM view, derated 10%, and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dispatch throughput | 4.0 a cycle | 4.00 | bench `test=workload` in `signoff run --only bench`, commit 908f39c |
| Issue throughput | 8.0 in a burst | 8.00 | the same run |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | `signoff run --only lock,design,bench`, commit 908f39c; dispatch 4.00 and issue 8.00 again |
| Mutants caught | 85% of 30, 70% of 20 in control | 67% and 65% (70% and 50% on commit 911cb53, before the new runs) | `signoff run --only mutants` on commit 908f39c; open |
| Protocol models | no error | both pass | `make model`, doc/protocol_models.rst |
| Cluster cells | 23,000 planned | 37,829 at `SQ_ENTRIES` = 24 before the late-input change, 5,959 um2 after it | runs/synthesis.rst, runs/tiq_cluster-place-late.rst |
| Dispatch cells | 22,000 planned | about 58,700 with the parallel steering (70,530 before) | runs/tiq_dispatch-steer-parallel.rst |
| Top own cells | 8,000 planned, with about 1,300 hold buffers | 2,986 synthesized, 4,808 placed with port and repair buffers, no tree or hold repair yet; below the plan and not padded | runs/tiq_top-place.rst |
| Cluster setup slack | -55 ps for this pass | -2.2 ps placed, +0.2 ps after the tree, -2.2 ps at global route; hold +0.8 ps | runs/tiq_cluster-clock.rst, commit 591c42e on the 98.928 um outline |
| Dispatch setup slack | -55 ps for this pass | -125.6 ps placed with the parallel steering (-532.3 ps before); worst paths the head's table read into S and the flush into the credit counters | runs/tiq_dispatch-steer-parallel.rst, commit 908f39c |
| Top setup slack | -55 ps for this pass | -32.2 ps, with dispatch's model from global placement | runs/tiq_top-place.rst |
| SLVT share | at most 28% of cells | 4.0% in the placed cluster | runs/tiq_cluster-place.rst |
| Utilization | cluster 48%, dispatch 52% | cluster 48% placed, 50% at global route; dispatch 54% placed | runs/tiq_cluster-clock.rst |
| Outline | about 3:1 | 553.0 x 180.4 um, 3.1:1, not placed at this size yet | doc/floorplan.rst |
| Channels | at most 12 um | 4.0 to 4.4 um | doc/floorplan.rst |
| Global-route overflow | none | 0 in the cluster | runs/tiq_cluster-clock.rst |
| Router violations | none | 0 in the cluster, after 4 hours of detailed routing | runs/tiq_cluster-clock.rst |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 checks pass (drc and power among them); grid, lvs and ir (a cut-off VSS rail, fixed in the floorplan since; VDD drop 3.7%), electrical slew, setup (-39.2 ps on the load cancel), coverage (83% of branches), rtl, gatesim, mutants and record fail | runs/tiq_cluster-signoff.rst |
| DRC, IR drop, skew, flat timing | the specification's | not run to the end; the scripts for skew, flat timing and layout targets exist (`make checks`) and were tried on placed data only | |

## Status

This pass covers the specification, the interface and integration notes, three design reviews and
two protocol models with their fixes, the full RTL of all three levels at full size, the
self-checking testbench with its reference model, the constraints of every level in both modes,
the partitions' budgets, synthesis of every level and placement of all three.

Open, with the cause:

- Dispatch places at -125.6 ps, against -55 ps for this pass. The steering rule was changed to
  parallel choices with an age-ordered grant (review rows P-1 to P-20), which took about 12,000
  cells off and moved the worst paths out of the grant. They now run from the buffer head's table
  read into S, and from the flush inputs through the flush compare into the credit counters.
- Review row P-20 (two copies from one home) is fixed in the specification but not in the RTL,
  and has no bench case yet. Row P-2 has no bench case either.
- The cluster's detailed routing took four hours to reach no violation, mostly M2 end-of-line
  keep-out while M4 to M6 were little used. Its first sign-off run fails grid and lvs on a VSS
  rail that the floorplan fix of commit 7cdcb8e removes, electrical slew on about 3,000 source
  pins (cause not found), setup by 39.2 ps on the load cancel's fan-out, branch coverage (83%)
  and the RTL comparison (runs/tiq_cluster-signoff.rst).
- Both partitions are well above their planned cell counts: the cluster at 24 entries has 37,829
  cells against 23,000, and dispatch about 58,700 against 22,000, most of it the copy table's
  eight read ports over 256 registers in flops.
- Mutants: 67% of all and 65% in control on commit 908f39c, against bars of 85% and 70%. The
  survivors sit in single entries or stages of one cluster that the new `fill` and `cancel` runs
  do not reach in exactly those places; they are listed in `signoff/pending`.
- The bench build takes 13 to 18 minutes, since the test tasks compile into one large function,
  which makes CI longer than its 20-minute aim.
- The top has not been placed again around the widened cluster and the new dispatch, so its
  -32.2 ps is from earlier views.
- Clock trees of dispatch and the top, routing to GDS, flat timing, IR drop, coverage, gate
  simulation, equivalence and the scan shift simulation have not been run. The RTL is not frozen.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the project's sign-off command (read `signoff help`); only its SIGNOFF PASS signs a
  level off;
- OpenROAD-flow-scripts with its ASAP7 platform, at `$FLOW_HOME`;
- OpenROAD, Yosys with `read_slang`, Verilator and Icarus Verilog;
- KLayout, for pictures and the DRC deck;
- rumur and a C compiler, for `make model` (Debian package `rumur`).

## Use

```
make ci                      # the test command: CI's checks
make tiq_cluster-place       # synthesis, floorplan, scan, placement of the cluster
make tiq_dispatch-place      # the same for dispatch
make tiq_cluster-final       # clock tree, routing and GDS of the cluster
make checks                  # layout targets, skew and flat timing on the final databases
make model                   # protocol models, outside CI
signoff run signoff/tiq_top.toml --only lock,design,bench --out build/signoff/top
```

`make ci` synthesizes and places the cluster through global placement, holds it to the floorplan
and scan targets (`scripts/check_floorplan.tcl`), runs `signoff run --early` on the placed cluster
and on the synthesized dispatch and top, and runs the top's bench in sign-off.

## Documents

- `doc/specification.rst`: the design, cycle by cycle
- `doc/interface.rst`: pins, registers and where requests meet
- `doc/integration.rst`: partition ports and the top's units
- `doc/floorplan.rst`: outlines, strips, wire counts and budgets
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/protocol_models.rst`: the Murphi models
- `runs/README.rst`: the runs table and records
