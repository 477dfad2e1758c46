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

![The routed top, with the four clusters and dispatch as hardened blocks](runs/tiq_top-route6.png)

**The design is not signed off.** The cluster is: SIGNOFF PASS in its whole run on commit
9568d40, setup +5.4 ps at SS and hold +7.8 ps at FF. Dispatch's whole run on commit c2feffd was
OPEN on setup, -27.4 ps at SS on steering's grant into the output slots, so the plan gained an
output stage between the grant and the slots, reviewed before it was built and now in the RTL,
the bench and both protocol models (runs/tiq_dispatch-output-stage.rst). That build routed clean,
and in its whole sign-off run on commit bccb6c7 every timing item passed (setup +1.5 ps at SS,
hold +2.1 ps at FF). That run has no verdict: its slack item failed only on a pending row that
was no longer needed (alone without the row it passes, 30 of 30), and the kernel's out-of-memory killer ended the run before its gatesim,
mutants, DRC, IR and power items. The top, built again on that dispatch
(runs/tiq_top-route6.rst), routes clean, its flat clock skew passes at 71.7 ps at SS and 80.7 ps
at FF, and flat timing meets hold but misses setup by 20.7 ps at SS on paths from die pins
(runs/flat-port-derate.rst). Its whole sign-off run on the build of commit 4a210d1 is SIGNOFF
OPEN, 29 checks passing (setup +25.7 ps at SS, hold +37.6 ps at FF, DRC, LVS, IR 1.08%, mutants
100% and 85%) and only levels open, since the partitions' whole runs on this build were not made
(runs/tiq_top-port-reference.rst). Every scan chain shifts
through all five partitions on the routed
netlists. The table says what has been measured, and by which run.

## Targets and results

Slack figures are at the SS corner with 5% derates and 33 ps of setup uncertainty, in functional
mode with `scan_en` held low, with ideal clocks after placement. They rest on the kit's
typical-only SRAM view, derated 10%, and are estimates until sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Dispatch throughput | 4.0 a cycle | 4.00 | bench `test=workload`, `signoff run --only lock,design,bench,mutants,coverage`, commit 7e818df |
| Issue throughput | 8.0 in a burst | 8.00 | the same run |
| Bench runs | all pass | 12 of 12 at every level (15 of 15 items in the partitions' runs, 16 of 16 at the top); with the output stage, 16 of 16 at the top and 15 of 15 at dispatch, the dispatch run's twelve runs in 51 s against sign-off's 40 s note, on a loaded machine; with the reset-after-flush case, 16 of 16 at the top, its twelve runs in 33.9 s | the whole runs of commits 9568d40 (cluster), c2feffd (dispatch) and 33acbd7 (top); `signoff run --only lock,design,bench` on commits 281cef0 and 42864ee (top) |
| Mutants caught | 85% of 30, 70% of 20 in control | cluster 100% and 85% (30 of 30, 17 of 20) with the bench's new cancel and flush cases (five of its seven survivors caught; 92, 103 and 106 cannot be seen at the pins, doc/testbench.rst), 93.3% and 70% in its whole run before them; dispatch 100% and 95% (30 of 30, 19 of 20) before the output stage; top with the output stage 96.7% and 85% (29 of 30, 17 of 20) with the bench's new storm, insertion-cycle and reset-home cases (86.7% and 75% before them); its survivors 19, 101, 104 and 109 change no output or cannot be seen at the top's pins (doc/testbench.rst, section Mutants); with the bench that sends no cancel for a discarded load issue, cluster 100% and 90% (30 of 30, 18 of 20), dispatch with the output stage 90% and 85% (27 of 30, 17 of 20, the same as with the bench before), top 100% and 85% (30 of 30, 17 of 20, 19 proved equivalent) | cluster: `signoff run --only lock,design,bench,mutants,coverage` on commit c2feffd and the whole run on commit 9568d40 (runs/eco-skew-margin.rst); dispatch: its whole run on commit c2feffd; top: `signoff run --only lock,design,bench,mutants` on commits 29c2b33 (before) and c582cc0 (after); the last three: the same command on commit 15d3d55, and dispatch's also on commit c6799cd (runs/bench-discarded-cancels.rst) |
| Coverage | 90% of lines and branches | lines 100% at each level; branches cluster 97.8%, dispatch 98.7%; the top passes (its run on commit 33acbd7) | the same runs |
| Protocol models | no error | both pass with the output stage: copy protocol 1,271 states, dispatch pipeline 3,120,224 states in 281 s, within 19 s of its five-minute limit on a loaded machine | `make model` on commit c4ff0bf, doc/protocol_models.rst |
| Four-state reset | no unknown control output | 750 `core_clk` and 81 `cfg_clk` cycles, none unknown | `make xsim` on commit 33acbd7 |
| Scan chains | every chain shifts | cluster 8 chains (4,338 flops) and dispatch 8 chains (4,408 flops; 4,952 with the output stage, `make scan-sim LEVEL=tiq_dispatch` on its routed netlist, commit 667b880) on their routed netlists; the top's 9 chains through all five partitions (up to 2,833 flops) on the routed netlists of all levels | `make scan-sim LEVEL=...` on the builds of commits 9568d40 (partitions) and 9eae101 (top), runs/tiq_top-route4.rst |
| Cluster cells | 23,000 planned | 49,352 synthesized at `SQ_ENTRIES` = 24 | `signoff run --record` on commit deba04b (runs/signoff.csv, runs/tiq_cluster-route4.rst) |
| Dispatch cells | 22,000 planned | 61,214 synthesized, 65,231 placed on the second route | `signoff run --record` on commit 111ec6a (runs/signoff.csv, runs/tiq_dispatch-route2.rst) |
| Top own cells | 8,000 planned, with about 1,300 hold buffers | 15,572 cells in the final top as the layout check counts them, 7,880 of them named as hold buffers (the flow's stages report 355 and 750 inserted) | `make checks` on the build of commit 9eae101 (runs/tiq_top-route4.rst) |
| Cluster setup slack | -55 ps for this pass | +5.4 ps in sign-off after the ECO whose clock-buffer swaps aim 4 ps past zero; hold +7.8 ps at FF; the same on the build of commit 8a6d4bf, rebuilt from an empty folder | `signoff run --record` on commit 9568d40 (runs/eco-skew-margin.rst); the same figures on commit 8a647d2; runs/tiq_top-port-reference.rst |
| Dispatch setup slack | -55 ps for this pass | -27.4 ps in sign-off (423 endpoints, 3.38 ns in all) after the ECO with clock-buffer swaps; hold +0.6 ps. With the output stage: routed with 0 violations, +4.1 ps after the ECO in the flow's own extraction (-71.0 ps before it), and in sign-off +1.5 ps setup at SS and +2.1 ps hold at FF, every timing item passing; `--only slack` PASS, 30 of 30 items, on commit 70c9004; rebuilt from an empty folder on commit 8a6d4bf, +4.1 ps setup at SS and +2.1 ps hold at FF in sign-off's slack item | its whole run, `signoff run --record` on commit c2feffd (runs/eco-skew-margin.rst); the whole run on commit bccb6c7, ended by the out-of-memory killer after its timing items (runs/tiq_dispatch-output-stage.rst); `signoff run --only ...,slack,... --record` on the build of commit 8a6d4bf (runs/tiq_top-port-reference.rst) |
| Top setup slack | -55 ps for this pass | timed by the partitions' views: sign-off's slack item +25.7 ps setup at SS and +37.6 ps hold at FF, once the ECO counts the port budgets from the balanced tree (-9.4 ps at SS on die-pin paths before, where the ECO had read +11.6 ps; +11.4 and +30.3 ps in the ECO on the build of commit 667b880, whose sign-off slack was not run here); flat, all levels: -20.7 ps at SS on paths from die pins, on the build of commit 667b880 | `signoff run signoff/tiq_top.toml --only slack` on the builds of commits 8a6d4bf and 4a210d1 (runs/tiq_top-port-reference.rst); runs/tiq_top-route6.rst |
| SLVT share | at most 28% of cells | cluster 7.3% (4,381 of 59,725), dispatch 15.9% (10,362 of 65,231), 8.8% (5,986 of 67,674) with the output stage, top 3.3% (516 of 15,572) | `make checks` on the final databases of commits 9568d40 and 9eae101; `make tiq_dispatch-layout-check` on dispatch's output-stage build (runs/tiq_dispatch-output-stage.rst) |
| Utilization | cluster 48%, dispatch 52% | cluster 53.8% routed, a miss (48 within 3 points); dispatch 50.2% routed with the output stage (8,682 of 17,301 um2), a pass (47.7% on the build before) | `make checks`, runs/tiq_cluster-route5.rst; `make tiq_dispatch-layout-check` on the output-stage build, runs/tiq_dispatch-output-stage.rst; signoff/pending |
| Outline | about 3:1 | 561.6 x 180.4 um, 3.11:1 | `make checks` (tiq_top layout targets), doc/floorplan.rst |
| Channels | at most 12 um | 4.32 um, no cells in them | the same run |
| Global-route overflow | none | 0 at every level | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route4.rst |
| Router violations | none | 0 at every level: cluster (1 h 14 min alone, 6 threads, 20.3 GB), dispatch (1 h 14 min alone, 8 threads, 24.6 GB), top (40 min, 6 threads, 12.0 GB, on two builds); the M3 short of an earlier top route did not recur | runs/tiq_cluster-route5.rst, runs/tiq_dispatch-route2.rst, runs/tiq_top-route5.rst |
| SRAM power in sign-off | exactly 1.2 mW each | 1.200000 mW each (1.33 mW in the first run, from the kit's leakage) | `make sram-power` on runs/tiq_cluster-signoff2.rst |
| Sign-off verdicts | SIGNOFF PASS | top, whole run on the build of commit 4a210d1: SIGNOFF OPEN, 29 checks passed and levels open, since neither partition has a whole run on that build; earlier: cluster SIGNOFF PASS; dispatch SIGNOFF OPEN on commit c2feffd, slack its one open item, and no verdict with the output stage on commit bccb6c7 (every item that ended passed but slack, which failed only on a stale pending row, before the out-of-memory killer ended the run); top, whole run on the build of commit 911e857: size, structure, placement, design, equiv, rtl, crossings, grid, routing, parasitics, electrical, slack, corners, macros and power passed, and then the kernel's out-of-memory killer ended the run during its DRC, so it has no verdict; its timing folder shows the 65.1 ps slew at TT that its clocks item would judge, and levels cannot pass while dispatch is open (the top's run before, on commit 33acbd7, passed every item that ended, and its clocks item failed on the ring's 73 ps slew) | `signoff run signoff/tiq_top.toml --out build/signoff/tiq_top.full` on the build of commit 4a210d1 (runs/tiq_top-port-reference.rst); `signoff run --record` on commits 9568d40 (cluster) and c2feffd (dispatch); `signoff run` on commit 911e857 (top) |
| IR drop | 0.5% in a partition, 1.5% at the top | cluster 0.376%; dispatch 0.452% (VSS), 0.437% (VDD); top VDD 1.10%, VSS 0.53% | the same runs; the top's from its `ir` folder, the item passing |
| DRC | none | cluster and dispatch pass (dispatch's deck on 39 of 195 windows); the top's had not ended when this was written | the same runs |
| Skew across levels | at most 100 ps, aim 30 ps | flat on final netlists: 71.7 ps at SS and 80.7 ps at FF on the top built on the output-stage dispatch, whose own spread fell to 30.9 ps; the cluster's own 63.1 ps sets most of it (81.0 and 89.9 ps on the build of commit 911e857, 114.1 ps at SS before that) | `scripts/clock_skew.tcl` as `make clock-skew` runs it, on the build of commit 667b880 (runs/tiq_top-route6.rst); runs/tiq_top-route5.rst |
| Flat timing | the specification's | setup -19.2 ps at SS in functional mode and hold +2.1 ps at FF on the build of commit 4a210d1 (`make -k checks`, runs/tiq_top-port-reference.rst); on the build of commit 667b880, setup -20.7 ps at SS in functional mode, only on paths from die pins (the rename link into dispatch, 138.3 ps late against its budget, and the clusters' result tags, -4.6 to -19.8 ps); hold +2.1 ps at FF; shift mode passes (-36.2 ps setup on the build of commit 911e857) | `scripts/flat_timing.tcl` as `make flat-timing` runs it, on the build of commit 667b880 (runs/tiq_top-route6.rst, runs/flat-port-derate.rst) |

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
- The top's slew at the ring stations: repair at 35% under the limit left the worst pin at 0.283
  ns against 0.32, and the top's electrical item passes (runs/tiq_top-route4.rst).
- The top's tree balance: a leaf driver that also feeds other clock cells gets its delay buffers on
  its registers' pins, which kept the groups within 18.5 ps and let the tree stage repair hold
  (runs/tiq_top-route4.rst).
- Five of the cluster's seven surviving mutants are caught by new cancel and flush cases
  (doc/testbench.rst, section Mutants).
- Dispatch's first whole sign-off run ended, OPEN on slack alone (runs/eco-skew-margin.rst).
- The top's slack item on die-pin paths (-9.4 ps at SS where the ECO had read +11.6 ps): the
  routed-wire balance moved the registers' mean clock arrival by 16.4 ps, and the port budgets
  still counted from the register chosen before it. The balance now reads the constraints again
  once its swaps are made (runs/tiq_top-port-reference.rst).

- Flat clock skew, 114.1 ps to 81.0 ps at SS: each partition's clock pin is balanced by its mean
  insertion from its routed database, and the ECO balances the groups again on the routed wires
  by threshold swaps on their delay buffers (runs/tiq_top-route5.rst).
- The top's clock slew at the ring stations (73 ps at TT): the first delay buffer of a group is a
  BUFx4f (runs/tiq_top-route5.rst).
- The top's clock slew at dispatch's pin (65.1 ps at TT on the build of commit 911e857): the
  routed-wire balance never slows the first buffer, and each partition pin gets a BUFx4f. On the
  build of commit 667b880 the worst clock pin is at 37.6 ps at TT, and every other item of
  sign-off's clocks check passes (`signoff run signoff/tiq_top.toml --only clocks`,
  runs/tiq_top-route6.rst).

Open, with the cause:

- Dispatch's whole sign-off run with the output stage (commit bccb6c7) has no verdict. Its
  setup, -27.4 ps in the run on commit c2feffd, is closed: the slack check passes alone, +1.5 ps
  at SS and +2.1 ps hold at FF. But the kernel's out-of-memory killer ended the whole run before
  gatesim, mutants, DRC, IR and power (runs/tiq_dispatch-output-stage.rst). On the rebuild of
  commit 4a210d1 the top's whole run is OPEN on levels alone, and neither partition has a whole
  run on that build (runs/tiq_top-port-reference.rst). The RTL is not frozen until they have
  ended.
- Flat setup, -20.7 ps at SS on the rename link into dispatch (138.3 ps late against its port
  budget), and the clusters' result-tag inputs by 4.6 to 19.8 ps (runs/tiq_top-route6.rst). On
  the build of commit 4a210d1 it is -19.2 ps, on cluster 3's result tags, with the rename link at
  -15.2 ps (runs/tiq_top-port-reference.rst). Only
  paths from die pins miss. Each is launched at the reference register's late clock arrival and
  captured at the early one, and the 5% derates on about 775 ps of clock latency that the two do
  not share cost about 75 ps that the port budgets leave out. It needs a die budget with that
  margin, a register stage at dispatch's rename pins, or a shorter tree
  (runs/flat-port-derate.rst).
- The top's mutants 19, 101, 104 and 109 survive (96.7% and 85% caught on commit c582cc0). By
  reading the RTL, none of them changes an output or can be seen at the top's pins
  (doc/testbench.rst, section Mutants), but sign-off's proofs of their equivalence did not end
  within its time-out, so none is shown unobservable. On commit 15d3d55 sign-off proved 19
  equivalent. 101, 104 and 109 still survive and are not shown equivalent
  (runs/bench-discarded-cancels.rst).
- Dispatch's mutants 5, 14, 21, 91, 101 and 102 survive on the RTL with the output stage (90%
  and 85% caught on commits c6799cd and 15d3d55, runs/bench-discarded-cancels.rst). They have no
  new test yet.
- Planted faults with the output stage: 28 of 29 were caught (24 of 25 on commit 27743b6, and the
  other four with remote_rotation again on commit 7449a62), and 30 of 31 on commit 15d3d55
  (runs/bench-discarded-cancels.rst). table_reset is a miss, since its reset run reaches the
  watchdog before the check that it names (doc/testbench.rst). dropped_reset, a core reset that
  leaves the cluster's count of slots dropped by a flush, is caught by the reset run's case of a
  reset in the cycle after such a flush (commit 42864ee). The other 31 did not run on that bench.
- A sub-queue discards an insertion when it has no free entry, without a signal, and nothing
  compares dispatch's free count with the sub-queue's size. The bench sees such a loss only as a
  micro-op that never issues.
- The bench's twelve runs take longer than sign-off's 40 s note: 56 s at the top, 49 s at dispatch
  and 44 s in the cluster on commit c582cc0, with the three runs side by side at a load of about 12.
  On commit 15d3d55, with other jobs running beside them, they took 33.5 s, 35.5 s and 34.1 s
  (runs/bench-discarded-cancels.rst), so the time depends on the machine's load.
- Utilization: the cluster 53.8% against 48%, outside 3 points (runs/tiq_cluster-route5.rst).
  Dispatch's output-stage build reaches 50.2% and passes.
- Sizing and buffering on the routed databases was tried and not kept: repair's buffering stopped
  on the first routed net (RSZ-0074), and sizing alone gained 1.9 ps in the cluster and nothing
  in dispatch (runs/eco-clock-skew.rst).
- Both partitions are well above their planned cell counts: the cluster at 24 entries has about
  49,400 cells against 23,000, and dispatch about 61,000 against 22,000, most of it the copy
  table's eight read ports over 256 registers in flops.
- Weakness: the ECO's hold guard and its clock-buffer swaps are judged on the flow's own
  extraction and a hold margin of 5 ps; flat hold across the levels is +0.6 ps at FF. The guard
  was seen to fail on a raised floor (runs/eco-skew-margin.rst).
- Weakness: the M3 short at dispatch's westmost north pins on the top's route before did not
  come back on this route, but nothing was changed to remove it.
- The cluster's mutants 92, 103 and 106 survive; doc/testbench.rst gives why none can be seen at
  the top's pins. On commit 15d3d55 sign-off proved 106 equivalent, and 92 and 103 still survive
  (runs/bench-discarded-cancels.rst).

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
