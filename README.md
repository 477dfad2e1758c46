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

![The routed top, with the four clusters and dispatch as hardened blocks](runs/tiq_top-routed.png)

**The design is not signed off.** The cluster's fifth route (commit e570c5b, with the setup ECO
of commit 86e9e69) has no router violation, and its whole sign-off run is SIGNOFF OPEN on setup
alone, -2.7 ps at SS on 6 endpoints; LVS, DRC, IR drop (0.376%), gatesim, mutants and the
rest pass (runs/tiq_cluster-route5.rst, picture runs/tiq_cluster-routed.png). Dispatch's second
route (commit e8e15f7, with budgets for its flush and cluster-return ports taken from the top's
flat timing, slew repaired to 20% under the limit and a wider ECO) has no router violation; its
whole sign-off is SIGNOFF OPEN on setup alone, -36.9 ps at SS on 570 endpoints (74.7 ps on the
first route), and its slew now passes (runs/tiq_dispatch-route2.rst, picture runs/tiq_dispatch-routed.png). The top
has been routed on both partitions' routed views, with no router violation and a GDS: timed by
the views it meets setup (+7.4 ps) and hold (+30.5 ps) in its recorded sign-off; flat timing across all levels meets hold
at both corners and misses setup by 70.2 ps on the rename link into dispatch; the flat clock skew
is 115.1 ps at SS, a miss; its own sign-off fails on slew, VSS drop and its partitions' open items; the scan chains shift through all five partitions (runs/tiq_top-route2.rst, picture
runs/tiq_top-routed.png). The table says what has been measured, and by which run.

## Targets and results

Slack figures are at the SS corner with 5% derates and 33 ps of setup uncertainty, in functional
mode with `scan_en` held low, with ideal clocks after placement. They rest on the kit's
typical-only SRAM view, derated 10%, and are estimates until sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dispatch throughput | 4.0 a cycle | 4.00 | bench `test=workload`, `signoff run --only lock,design,bench,mutants,coverage`, commit 7e818df |
| Issue throughput | 8.0 in a burst | 8.00 | the same run |
| Bench runs | all pass | 12 of 12 (16 of 16 items); builds in 198 s unloaded | the same run |
| Mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 80% (26 of 30, 16 of 20); cluster 93.3% and 80% (28 of 30, 16 of 20); dispatch 100% and 95% (30 of 30, 19 of 20) | top: `signoff run --only lock,design,bench,mutants`, commit da6058f; cluster: its whole sign-off run on commit 86e9e69 (runs/tiq_cluster-route5.rst); dispatch: `--only lock,design,bench,mutants` with the bench of commit 99b94ee on the RTL of commit 3626b93 (doc/testbench.rst) |
| Coverage | 90% of lines and branches | lines 100% at each level; branches cluster 97.8%, dispatch 98.6%, top 98.5% | the same run |
| Protocol models | no error | both pass, the pipeline model with review row P-20 (2,362,728 states in 145 s) | `make model`, doc/protocol_models.rst |
| Four-state reset | no unknown control output | 750 `core_clk` and 81 `cfg_clk` cycles, none unknown; 16 credits back, CTRL reads 0000000f | `make xsim`, commit df49ce9 |
| Scan chains | every chain shifts | cluster 8 chains (4,338 flops) and dispatch 8 chains (4,408 flops) on their routed netlists; the top's 9 chains through all five partitions (up to 2,833 flops, 5,730 shifts) on the routed netlists of all levels | `make scan-sim`, runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route2.rst |
| Cluster cells | 23,000 planned | 49,352 synthesized at `SQ_ENTRIES` = 24 | `signoff run --record` on commit deba04b (runs/signoff.csv, runs/tiq_cluster-route4.rst) |
| Dispatch cells | 22,000 planned | 61,214 synthesized, 65,231 placed on the second route | `signoff run --record` on commit 111ec6a (runs/signoff.csv, runs/tiq_dispatch-route2.rst) |
| Top own cells | 8,000 planned, with about 1,300 hold buffers | 3,461 synthesized, 13,764 placed on the first routed top (hold repaired to 60 ps) | runs/tiq_top-route2.rst |
| Cluster setup slack | -55 ps for this pass | -2.7 ps in sign-off (6 endpoints, 9.6 ps in all) after the setup ECO, -10.0 ps before it; hold +10.0 ps | runs/tiq_cluster-route5.rst, commits e570c5b and 86e9e69 |
| Dispatch setup slack | -55 ps for this pass | -36.9 ps in sign-off on the second route (570 endpoints, 6.72 ns in all), after its ECO (-96.6 ps before it in the flow); hold +0.5 ps at FF | runs/tiq_dispatch-route2.rst, `signoff run --record` on commit 111ec6a |
| Top setup slack | -55 ps for this pass | timed by the partitions' views: +7.4 ps setup and +30.5 ps hold in the recorded sign-off on dispatch's second route (+12.4 ps on the first routed top, not recorded); flat, all levels: -70.2 ps at SS on the run on dispatch's second route, rename link into dispatch; hold flat +11.2 ps SS, +0.5 ps FF | runs/tiq_top-route2.rst |
| SLVT share | at most 28% of cells | cluster 7.3% (4,383 of 59,725) routed after the ECO; dispatch's second route not counted | runs/tiq_cluster-route5.rst |
| Utilization | cluster 48%, dispatch 52% | cluster 50% placed, 54% routed; dispatch 47% placed and 47.7% in sign-off, a miss (the 114.696 um outline gave 49% but placed 200 ps slower) | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst |
| Outline | about 3:1 | 561.6 x 180.4 um, 3.11:1 | doc/floorplan.rst |
| Channels | at most 12 um | 4.0 to 4.4 um | doc/floorplan.rst |
| Global-route overflow | none | 0 at every level | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route2.rst |
| Router violations | none | 0 in the cluster (1 h 14 min, 6 threads, 20.3 GB), dispatch (1 h 14 min, 8 threads, 24.6 GB) and the top (17 min 51 s, 7 threads, 13.6 GB) | the same records |
| SRAM power in sign-off | exactly 1.2 mW each | 1.200000 mW each (1.33 mW in the first run, from the kit's leakage) | `make sram-power` on runs/tiq_cluster-signoff2.rst |
| Sign-off verdicts | SIGNOFF PASS | cluster OPEN (setup -2.7 ps); dispatch OPEN (setup -36.9 ps), the rest pass; top FAIL on slew at the flush stage's scan enables, VSS drop and levels (its partitions are OPEN) | runs/signoff.csv; `signoff run --record` on commits 86e9e69 (cluster) and 111ec6a (dispatch, top) |
| IR drop | 0.5% in a partition, 1.5% at the top | cluster VDD 0.376%, VSS 0.371%; dispatch 0.459% (second route); top VSS 5.15%, a miss (south-strip rail; the north rail's 7.3% mended) | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route2.rst |
| DRC | none | cluster, dispatch (second route) and top pass; the top's deck ran on 217 of 1,083 windows | the same records |
| Skew across levels | at most 100 ps, aim 30 ps | flat on final netlists: 115.1 ps at SS, a miss, and 67.1 ps at FF (run on dispatch's second route); 127.5 and 64.2 ps on the first | `make clock-skew`, runs/tiq_top-route2.rst |
| Flat timing | the specification's | setup -70.2 ps at SS in functional mode (rename link into dispatch's input buffer), hold +11.2 ps SS, +0.5 ps FF; shift mode passes | `make flat-timing`, runs/tiq_top-route2.rst |

## Status

This pass covers the specification, the interface and integration notes, three design reviews and
two protocol models with their fixes, the full RTL of all three levels at full size, the
self-checking testbench with its reference model, the constraints of every level in both modes,
the partitions' budgets, synthesis of every level and placement of all three within the pass's
aim.

Closed, with the run that showed it:

- Dispatch's global-route overflow: the copy table is read from its registers and corrected with
  the pending writes, proven equal to the old table outside the repository; demand fell by 38%
  and the overflow to 0 (runs/tiq_dispatch-route.rst).
- Dispatch's clock-gate enables: registers with late enables keep an enable multiplexer
  (`CLKGATE_EXCLUDE`), so the tree's early gates no longer cost 150 ps (runs/tiq_dispatch-route.rst).
- Dispatch mutants: 100% and 95% with the bench's new steering, sweep and reset cases
  (doc/testbench.rst).
- Cluster setup from -10.0 to -2.7 ps and hold from +1.9 to +10.0 ps: repair margins and a setup
  ECO of threshold swaps on the routed database (runs/tiq_cluster-route5.rst).
- The cluster's slew misses were constant nets. The stock floorplan repairs tie fan-out before it
  removes the synthesis buffers, and a constant behind an inverter or buffer is buffered by no
  repair. Each level's floorplan now folds such cells into tie cells and splits every tie to one
  load, and stops if a tie keeps more (commits 103699c and deba04b).
- The RTL comparison's unpaired registers: arrays are mapped entry by entry in synthesis.
- The cluster's VDD drop, 0.505% against 0.5%: the M5 straps now cross each payload macro's bars
  near their middle, which gave 0.376% (runs/tiq_cluster-route3.rst).
- gatesim on the cluster's netlist, and the cluster's mutants with the current bench (93.3% and
  80%), both in the third route's sign-off run.
- Review row P-20 in the RTL, the bench (`test=steer`) and the dispatch pipeline model.
- Each new bench check fails on a planted fault (`scripts/bench_faults.sh`, doc/testbench.rst).

Open, with the cause:

- Cluster setup, -2.7 ps at SS after the setup ECO, on the late cancel's paths, whose port
  budget leaves 0.41 ns; the cells left on them are SLVT already (runs/tiq_cluster-route5.rst).
- Dispatch setup, -36.9 ps at SS on its second route (570 endpoints): the rename link into the
  input buffer, steering's grant into the output slots (`has_room`, 30 or more cells deep) and
  the flushed-copy busy into the lookup register. These need RTL changes (a pipeline cut or a
  decision taken a cycle earlier), so the RTL is not frozen. Dispatch's hold is +0.5 ps at FF.
- Dispatch utilization, 47.7% against 52% within 3 points: the outline that meets it gave a
  placement 200 ps slower (runs/tiq_dispatch-route.rst).
- The top's sign-off: 13 pins of slew at SS on one scan_en branch driven across dispatch from
  the south strip, and 5.15% VSS drop on the south strip's first rail, whose vias pdngen leaves
  out under the clusters for a reason not found; `levels` fails while the partitions are OPEN
  (runs/tiq_top-route2.rst, signoff/pending).
- Flat setup, -70.2 ps at SS on the rename link into dispatch, and flat skew, 115.1 ps at SS
  against 100 ps: the top's own registers come about 55 ps before the partitions' once routed,
  and a balance offset for it stopped the tree's hold repair at its buffer limit.
- Both partitions are well above their planned cell counts: the cluster at 24 entries has about
  49,400 cells against 23,000, and dispatch about 61,000 against 22,000, most of it the copy
  table's eight read ports over 256 registers in flops.
- The top was routed on dispatch's second route, but its views of the cluster and dispatch were
  not checked against a whole top run with `--record` that passes; the top's record row is from
  a failing run.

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
make tiq_cluster-final       # clock tree, routing, setup ECO and GDS of the cluster
make tiq_cluster-eco         # the setup ECO alone: SLVT swaps on the routed database
make signoff                 # every level to GDS, sign-off on each, and the checks below
make checks                  # layout targets, skew, flat timing and SRAM power on the final results
make scan-sim LEVEL=tiq_cluster  # scan shift through every chain of a routed netlist
make xsim                    # four-state reset simulation of the top's RTL (Icarus)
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
- `doc/testbench.rst`: the bench, its runs and checks, and its planted faults
- `runs/README.rst`: the runs table and records
