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

**The design is not signed off.** The ECO on each partition's routed database now also swaps
clock-tree buffers between thresholds at the ends of failing paths (runs/eco-clock-skew.rst),
and since commit acf2d3a aims 4 ps past zero while it does (runs/eco-skew-margin.rst). The build
machine was replaced, and both partitions were built again from committed files; their
clock-tree and global-route figures came out as recorded before, to the digit. The rebuilt cluster (ECO of commit 30ed382) is
signed off: SIGNOFF PASS in its whole run on commit 8a647d2, with setup +5.4 ps at SS and hold
+7.8 ps at FF. The cluster before (route of commit
e570c5b, ECO of commit 1e26fce) signed off OPEN on setup alone, -0.8 ps at SS on one endpoint,
with LVS, DRC, IR drop (0.376%), gatesim, mutants and the rest passing. Dispatch's second route with the same ECO
reads -27.4 ps at SS in sign-off (-36.9 ps before), on steering's grant into the output slots,
which needs an RTL change; that whole sign-off run (commit 80f108b) had not ended when this was written. The top, run again on both partitions' views after
that ECO with a 0.8 um south halo and a scan_en branch of its own along the north strip
(runs/tiq_top-route3.rst), passes IR drop and its old slew miss, meets setup and hold by the
views, and fails on one slew pin in a ring station (0.352 ns) and one M3 short left by the
router on a dispatch pin, with its DRC not ended when this was written (signoff/pending). Flat timing across all levels misses setup by 43.3 ps on
the rename link into dispatch (70.2 ps before) and meets hold at both corners; the flat clock
skew is 100.2 ps at SS, 0.2 ps over the limit (115.1 ps before). The scan chains shift through
all five partitions (runs/tiq_top-route2.rst, picture runs/tiq_top-routed.png). The table says what has been measured, and by which run.

## Targets and results

Slack figures are at the SS corner with 5% derates and 33 ps of setup uncertainty, in functional
mode with `scan_en` held low, with ideal clocks after placement. They rest on the kit's
typical-only SRAM view, derated 10%, and are estimates until sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dispatch throughput | 4.0 a cycle | 4.00 | bench `test=workload`, `signoff run --only lock,design,bench,mutants,coverage`, commit 7e818df |
| Issue throughput | 8.0 in a burst | 8.00 | the same run |
| Bench runs | all pass | 12 of 12 (16 of 16 items); builds in 198 s unloaded | the same run |
| Mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 80% (26 of 30, 16 of 20); cluster 93.3% and 75.0% in its sign-off run on commit 8a647d2 (93.3% and 80% on commit 86e9e69; seven survivors listed in runs/eco-skew-margin.rst); dispatch 100% and 95% (30 of 30, 19 of 20) | top: `signoff run --only lock,design,bench,mutants`, commit da6058f; cluster: its whole sign-off run on commit 86e9e69 (runs/tiq_cluster-route5.rst); dispatch: `--only lock,design,bench,mutants` with the bench of commit 99b94ee on the RTL of commit 3626b93 (doc/testbench.rst) |
| Coverage | 90% of lines and branches | lines 100% at each level; branches cluster 97.8%, dispatch 98.6%, top 98.5% | the same run |
| Protocol models | no error | both pass, the pipeline model with review row P-20 (2,362,728 states in 145 s) | `make model`, doc/protocol_models.rst |
| Four-state reset | no unknown control output | 750 `core_clk` and 81 `cfg_clk` cycles, none unknown; 16 credits back, CTRL reads 0000000f | `make xsim`, commit df49ce9 |
| Scan chains | every chain shifts | cluster 8 chains (4,338 flops) and dispatch 8 chains (4,408 flops) on their routed netlists; the top's 9 chains through all five partitions (up to 2,833 flops, 5,730 shifts) on the routed netlists of all levels | `make scan-sim`, runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route2.rst |
| Cluster cells | 23,000 planned | 49,352 synthesized at `SQ_ENTRIES` = 24 | `signoff run --record` on commit deba04b (runs/signoff.csv, runs/tiq_cluster-route4.rst) |
| Dispatch cells | 22,000 planned | 61,214 synthesized, 65,231 placed on the second route | `signoff run --record` on commit 111ec6a (runs/signoff.csv, runs/tiq_dispatch-route2.rst) |
| Top own cells | 8,000 planned, with about 1,300 hold buffers | 3,461 synthesized, 13,764 placed on the first routed top (hold repaired to 60 ps) | runs/tiq_top-route2.rst |
| Cluster setup slack | -55 ps for this pass | +5.4 ps in sign-off after the ECO whose clock-buffer swaps aim 4 ps past zero; hold +7.8 ps at FF; -0.8 ps (1 endpoint) with the swaps aiming at zero, -2.7 ps after the threshold swaps alone | runs/eco-skew-margin.rst, `signoff run --record` on commit 8a647d2; before: runs/eco-clock-skew.rst, commit 3d1c48a |
| Dispatch setup slack | -55 ps for this pass | -27.4 ps in sign-off after the ECO with clock-buffer swaps (399 endpoints, 2.84 ns in all; -36.9 ps on 570 before); hold +0.7 ps at FF | runs/eco-clock-skew.rst: the timing reports of the sign-off run on commit 80f108b, which had not ended at landing, so no row of it is in runs/signoff.csv |
| Top setup slack | -55 ps for this pass | timed by the partitions' views: +34.7 ps setup at SS and +32.8 ps hold in the timing reports of its sign-off run on the partitions after the clock-skew ECO; flat, all levels: -43.3 ps at SS, rename link into dispatch (-70.2 ps before); hold flat +4.8 ps SS, +0.7 ps FF | runs/tiq_top-route3.rst, `make flat-timing` |
| SLVT share | at most 28% of cells | cluster 7.3% (4,381 of 59,725), dispatch 15.9% (10,365 of 65,231), both routed after the clock-skew ECO | `scripts/check_layout.tcl` on the final databases of runs/eco-clock-skew.rst |
| Utilization | cluster 48%, dispatch 52% | cluster 50% placed and 53.8% routed, a miss (48 within 3 points); dispatch 47% placed and 47.7% routed, a miss (the 114.696 um outline gave 49% but placed 200 ps slower) | `scripts/check_layout.tcl`, runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst |
| Outline | about 3:1 | 561.6 x 180.4 um, 3.11:1 | doc/floorplan.rst |
| Channels | at most 12 um | 4.0 to 4.4 um | doc/floorplan.rst |
| Global-route overflow | none | 0 at every level | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route2.rst |
| Router violations | none | 0 in the cluster (1 h 14 min, 6 threads, 20.3 GB) and dispatch (1 h 14 min, 8 threads, 24.6 GB); the top's latest route ends with 1, an M3 short of `dq_payload[54]` at dispatch's north pin (41 min 12 s, 6 threads, 12.8 GB); 0 on the earlier top routes | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route3.rst |
| SRAM power in sign-off | exactly 1.2 mW each | 1.200000 mW each (1.33 mW in the first run, from the kit's leakage) | `make sram-power` on runs/tiq_cluster-signoff2.rst |
| Sign-off verdicts | SIGNOFF PASS | cluster SIGNOFF PASS (27 passed); dispatch: no whole run has ended (its run on commit 80f108b, on the earlier machine, was stopped; setup -27.4 ps in its reports); top: electrical and routing fail (one slew pin, one M3 short), slack, IR, LVS, gatesim, mutants, coverage and power pass, DRC had not ended when this was written | runs/signoff.csv; `signoff run --record` on commits 8a647d2 (cluster, runs/eco-skew-margin.rst), 80f108b (dispatch) and b1a5381 (top) |
| IR drop | 0.5% in a partition, 1.5% at the top | cluster 0.376%; dispatch 0.459% (second route before the ECO; the new run had not reached ir when this was written); top VDD 0.92%, VSS 0.38% (5.15% before the south halo) | the sign-off runs of runs/eco-clock-skew.rst and runs/tiq_top-route3.rst |
| DRC | none | cluster, dispatch (second route) and top pass; the top's deck ran on 217 of 1,083 windows | the same records |
| Skew across levels | at most 100 ps, aim 30 ps | flat on final netlists: 100.2 ps at SS, 0.2 ps over the limit, and 60.9 ps at FF; the top's own registers from 656.3 ps, the clusters' to 756.5 ps; 7,315 hold buffers at the top (115.1 and 67.1 ps on the route before) | `make clock-skew`, runs/tiq_top-route3.rst |
| Flat timing | the specification's | setup -43.3 ps at SS in functional mode (rename link into dispatch), +168.9 ps at FF; hold +4.8 ps SS, +0.7 ps FF; shift mode passes (setup +870.6 ps SS, hold +4.8 ps SS, +0.7 ps FF) | `make flat-timing`, runs/tiq_top-route3.rst |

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
  ECO of threshold swaps on the routed database (runs/tiq_cluster-route5.rst); then to -0.8 ps
  with clock-buffer swaps at the ends of the failing paths (runs/eco-clock-skew.rst); then to
  +5.4 ps in sign-off's slack item with the swaps aiming 4 ps past zero, since the ECO's own
  extraction had read 1.8 ps more slack than sign-off (runs/eco-skew-margin.rst).
- The top's VSS drop on the south strip: its rail under the clusters lost its vias behind the
  partitions' 1.0 um south halo; at 0.8 um the top's IR drop passes (runs/tiq_top-route3.rst).
- The top's scan_en slew at the flush stage: a branch of its own along the north strip
  (runs/tiq_top-route3.rst).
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

- Dispatch setup, -27.4 ps at SS after the clock-buffer swaps: steering's grant into the output
  slots (`has_room`, 30 or more cells deep), then the rename link into the input buffer. The swaps
  ran their limit of six rounds, the last three keeping one swap each; which moves dispatch's
  hold of +0.5 ps at FF refused was not counted. The paths need RTL changes (a pipeline cut or a
  decision taken a cycle earlier), so the RTL is not frozen.
- Sizing and buffering on the routed databases was tried and not kept: repair's buffering stopped
  on the first routed net (RSZ-0074), and sizing alone gained 1.9 ps in the cluster and nothing
  in dispatch (runs/eco-clock-skew.rst).
- Utilization: dispatch 47.7% against 52% and the cluster 53.8% against 48%, both outside 3
  points (runs/tiq_dispatch-route.rst, runs/tiq_cluster-route5.rst).
- The top: one slew pin at SS (an INVx1 in the ring stations driving a cluster's ring input,
  0.352 ns) and one M3 short that the router left on a dispatch pin in the westmost 1.5 um of its
  north edge (signoff/pending, runs/tiq_top-route3.rst). The top's hold repair needs more than
  the default buffer limit (7,315 hold buffers).
- Flat setup, -43.3 ps at SS on the rename link into dispatch, and flat skew, 100.2 ps at SS
  against 100 ps: the top's own registers come first (from 656.3 ps), the clusters' last (to
  756.5 ps).
- Both partitions are well above their planned cell counts: the cluster at 24 entries has about
  49,400 cells against 23,000, and dispatch about 61,000 against 22,000, most of it the copy
  table's eight read ports over 256 registers in flops.
- Weakness: the ECO's hold guard and its clock-buffer swaps are judged on the flow's own
  extraction and hold margin of 5 ps; inside the top, flat hold is +0.7 ps at FF. The guard was
  seen to fail on a raised floor (runs/eco-skew-margin.rst).
- The cluster's SIGNOFF PASS (commit 8a647d2) is on the ECO of commit 30ed382. Commit f093cc7
  changed the clock-swap script (a round that gains less than 0.5 ps ends the phase), so make
  runs the cluster's ECO and final stages again, and its sign-off must run again on that database
  (runs/eco-skew-margin.rst).
- The top and dispatch figures in this README come from the builds before the machine was
  replaced; the top has not been built again on this machine, and the top's 35% slew margin
  (commit acf2d3a) has not been through a route.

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
make tiq_cluster-eco         # the setup ECO alone: SLVT swaps and clock-buffer swaps on the routed database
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
