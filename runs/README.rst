Runs
====

Each row is one run of the flow, from a clean build folder unless it says otherwise. Slack is at
the SS corner with ideal clocks before the tree, in ps. Placement rows report the placed database
(``3_place.odb``). A record of each run that decided something stands beside this table.

=========================  ===================  ===========  ========  ==========  =======  ========  =====  ==========  ================================
Run                        Level                Stage        WNS       TNS (ns)    Hold     Overflow  DRC    Area (um2)  Record
=========================  ===================  ===========  ========  ==========  =======  ========  =====  ==========  ================================
first synthesis            cluster, 32 entries  synthesis                                                    6,489       ``synthesis.rst``
LVT synthesis              cluster, 32 entries  synthesis                                                    6,388       ``synthesis.rst``
LVT synthesis              cluster, 24 entries  synthesis                                                    5,110       ``synthesis.rst``
LVT synthesis              dispatch, first      synthesis                                                    6,481       ``synthesis.rst``
LVT synthesis              dispatch, second     synthesis                                                    8,223       ``synthesis.rst``
place, 32 entries          ``tiq_cluster``      placement    -190.3    -104.2      -13.6                     7,008       ``tiq_cluster-place-32.rst``
place, earlier RTL         ``tiq_dispatch``     repair       -791      -207.8                                              ``tiq_dispatch-place-early.rst``
place, 24 entries          ``tiq_cluster``      placement    -163.6    -39.0       -14.6                     5,605       ``tiq_cluster-place.rst``
place, restructured RTL    ``tiq_dispatch``     repair       -493      -146.3                                              ``tiq_dispatch-place.rst``
place, first views         ``tiq_top``          placement    -489.8    -4.2        0.3                       62,488      ``tiq_top-place.rst``
place, zeroed insertion    ``tiq_top``          placement    -32.2     -0.2        0.2                       62,476      ``tiq_top-place.rst``
place, steering versions   ``tiq_dispatch``     placement    -532.3    -620.4      -9.1                      10,383      ``tiq_dispatch-place-steer.rst``
place, late inputs last    ``tiq_cluster``      placement    -6.4      -0.04       -14.3                     6,838       ``tiq_cluster-place-late.rst``
place, 98.9 um outline     ``tiq_cluster``      placement    -2.2      -0.01       -8.6                      6,766       ``tiq_cluster-clock.rst``
clock tree                 ``tiq_cluster``      clock tree   0.2       0.0         0.5                       6,961       ``tiq_cluster-clock.rst``
global route               ``tiq_cluster``      global rt.   -2.2      -0.005      0.8      0                7,117       ``tiq_cluster-clock.rst``
parallel steering, trial   ``tiq_dispatch``     global pl.   -334.8                                          6,932       ``tiq_dispatch-steer-parallel.rst``
place, parallel steering   ``tiq_dispatch``     placement    -125.6    -175.9      -9.7                      8,852       ``tiq_dispatch-steer-parallel.rst``
place, split ties          ``tiq_cluster``      placement    -1.2      -0.001                                7,020       ``tiq_cluster-route2.rst``
clock tree, split ties     ``tiq_cluster``      clock tree   -6.5                  10.0                      7,217       ``tiq_cluster-route2.rst``
global route, layer caps   ``tiq_cluster``      global rt.   -0.3      -0.0005              0                7,387       ``tiq_cluster-route2.rst``
detailed route, layers     ``tiq_cluster``      det. route                                            0                  ``tiq_cluster-route2.rst``
place, flush busy          ``tiq_cluster``      placement    -6.0      -0.016      -7.9                      7,041       ``tiq_cluster-route2.rst``
place, trial RTL           ``tiq_dispatch``     placement    -90.1     -97.1                                 8,759       ``tiq_dispatch-route-trial.rst``
place, credit paths        ``tiq_dispatch``     placement    -51.9     -27.2       -8.7                      8,687       ``tiq_dispatch-place-credit.rst``
place, new views           ``tiq_top``          placement    -16.3     -0.13       0.7                       74,069      ``tiq_top-place-views2.rst``
place, committed dispatch  ``tiq_top``          placement    7.4       0.0         0.6                       74,068      ``tiq_top-place-views2.rst``
place, M5 straps moved     ``tiq_cluster``      placement    0.0                                             7,051       ``tiq_cluster-route3.rst``
clock tree, M5 straps mvd  ``tiq_cluster``      clock tree   -26.3     -0.97       10.0                      7,250       ``tiq_cluster-route3.rst``
sign-off, M5 straps moved  ``tiq_cluster``      sign-off     -16.8     -0.38       8.2      0         0      7,433       ``tiq_cluster-route3.rst``
sign-off, folded ties      ``tiq_cluster``      sign-off     -13.1     -0.41       1.9      0         0      7,432       ``tiq_cluster-route4.rst``
place, clean build         ``tiq_dispatch``     placement    -41.2     -29.9                                 8,712       ``tiq_dispatch-clock.rst``
clock tree, clean build    ``tiq_dispatch``     clock tree   -105.4    -67.0       10.0                      8,867       ``tiq_dispatch-clock.rst``
clock tree, margins        ``tiq_cluster``      clock tree   -1.2      -0.001      16.0                      7,250       ``tiq_cluster-route5.rst``
global route, margins      ``tiq_cluster``      global rt.   -5.6      -0.024      16.0     0                7,555       ``tiq_cluster-route5.rst``
sign-off before the ECO    ``tiq_cluster``      sign-off     -10.0                 11.2     0         0      7,555       ``tiq_cluster-route5.rst``
setup ECO, swaps           ``tiq_cluster``      ECO          -0.9      -0.002      10.0     0         0      7,555       ``tiq_cluster-route5.rst``
sign-off after the ECO     ``tiq_cluster``      sign-off     -2.7      -0.010      10.0     0         0      7,555       ``tiq_cluster-route5.rst``
place, table from regs     ``tiq_dispatch``     placement    -79.8     -102.4      -9.9                      8,100       ``tiq_dispatch-route.rst``
global route, trial        ``tiq_dispatch``     global rt.                                  0                8,100       ``tiq_dispatch-route.rst``
place, 114.696 um outline  ``tiq_dispatch``     placement    -276.4    -409.2                                8,012       ``tiq_dispatch-route.rst``
clock tree, table regs     ``tiq_dispatch``     clock tree   -86.0     -129.9      10.0                      8,243       ``tiq_dispatch-route.rst``
global route, table regs   ``tiq_dispatch``     global rt.   -99.5     -177.3      10.0     0                            ``tiq_dispatch-route.rst``
sign-off, dispatch ECO     ``tiq_dispatch``     sign-off     -74.7     -53.75      1.0      0         0      8,229       ``tiq_dispatch-route.rst``
sign-off, ECO trial        ``tiq_dispatch``     sign-off     -39.9     -7.455                                             ``tiq_dispatch-route2.rst``
place, new budgets         ``tiq_dispatch``     placement    -62.0     -49.1       -9.4                      8,048       ``tiq_dispatch-route2.rst``
clock tree, new budgets    ``tiq_dispatch``     clock tree   -40.8     -44.4       10.0                      8,188       ``tiq_dispatch-route2.rst``
global route, new budgets  ``tiq_dispatch``     global rt.   -67.7     -51.2       10.0     0                            ``tiq_dispatch-route2.rst``
route, ECO, new budgets    ``tiq_dispatch``     ECO          -35.6     -5.74       0.5                0      8,250       ``tiq_dispatch-route2.rst``
global rt., routed views   ``tiq_top``          global rt.   -31.7     -1.40       57.5     0                            ``tiq_top-route2.rst``
route, ECO, routed views   ``tiq_top``          ECO          14.5      0.0         21.1               0      75,743      ``tiq_top-route2.rst``
sign-off, 1st routed top   ``tiq_top``          sign-off     12.4                  21.1     0         0      75,743      ``tiq_top-route2.rst``
sign-off, second route     ``tiq_dispatch``     sign-off     -36.9     -6.72       0.5      0         0      8,250       ``tiq_dispatch-route2.rst``
route, dispatch 2nd views  ``tiq_top``          ECO          10.9      0.0         27.1               0      75,803      ``tiq_top-route2.rst``
ECO, clock-buffer swaps    ``tiq_cluster``      ECO          1.0       0.0         7.8                       7,555       ``eco-clock-skew.rst``
sign-off, clock-skew ECO   ``tiq_cluster``      sign-off     -0.8      -0.001      7.8      0         0      7,555       ``eco-clock-skew.rst``
ECO, clock-buffer swaps    ``tiq_dispatch``     ECO          -27.4     -1.31       0.7                       8,250       ``eco-clock-skew.rst``
route, south halo, branch  ``tiq_top``          ECO          22.2      0.0         21.5     0         1      75,800      ``tiq_top-route3.rst``
ECO, swaps with margin     ``tiq_cluster``      ECO          5.7       0.0         7.8                       7,555       ``eco-skew-margin.rst``
slack only, swap margin    ``tiq_cluster``      sign-off     5.4       0.0         7.8                       7,555       ``eco-skew-margin.rst``
ECO, round rule            ``tiq_cluster``      ECO          5.7       0.0         7.8                       7,555       ``eco-skew-margin.rst``
sign-off, round rule       ``tiq_cluster``      sign-off     5.4       0.0         7.8      0         0      7,555       ``eco-skew-margin.rst``
ECO, round rule            ``tiq_dispatch``     ECO          -27.4     -1.65       0.6                       8,250       ``eco-skew-margin.rst``
sign-off, round rule       ``tiq_dispatch``     sign-off     -27.4     -3.38       0.6      0         0      8,250       ``eco-skew-margin.rst``
clock tree, nested groups  ``tiq_top``          clock tree   -9.3      -0.03       -22.0                                 ``tiq_top-route4.rst``
clock tree, balance fix    ``tiq_top``          clock tree   -10.2     -0.03       60.0                                  ``tiq_top-route4.rst``
global route, balance fix  ``tiq_top``          global rt.   -47.4     -0.29       51.2     0                            ``tiq_top-route4.rst``
route and ECO, bal. fix    ``tiq_top``          ECO          10.3      0.0         21.2               0      75,843      ``tiq_top-route4.rst``
sign-off, swap margin      ``tiq_cluster``      sign-off     5.4       0.0         7.8      0         0      7,555       ``eco-skew-margin.rst``
clock tree, mean insert.   ``tiq_top``          clock tree   -9.4      -0.03       3.7                                   ``tiq_top-route5.rst``
global rt., mean insert.   ``tiq_top``          global rt.   -46.9     -0.30       49.0     0                            ``tiq_top-route5.rst``
route, ECO, routed bal.    ``tiq_top``          ECO          7.6       0.0         26.6               0      75,863      ``tiq_top-route5.rst``
place, output stage        ``tiq_dispatch``     placement    -10.6     -0.21                                 8,459       ``tiq_dispatch-output-stage.rst``
clock tree, output stage   ``tiq_dispatch``     clock tree   -13.5     -1.50       10.0                                  ``tiq_dispatch-output-stage.rst``
global rt., output stage   ``tiq_dispatch``     global rt.   -25.3     -8.53       10.0     0                            ``tiq_dispatch-output-stage.rst``
route, ECO, output stage   ``tiq_dispatch``     ECO          4.1       0.0         2.1                0                  ``tiq_dispatch-output-stage.rst``
global rt., O-stage views  ``tiq_top``          global rt.   -31.5     -0.12       60.0     0                            ``tiq_top-route6.rst``
route, ECO, O-stage views  ``tiq_top``          ECO          11.4      0.0         30.3               0      75,847      ``tiq_top-route6.rst``
route, ECO, stale budgets  ``tiq_top``          ECO          11.6      0.0         24.1               0                  ``tiq_top-port-reference.rst``
route, ECO, rebalanced     ``tiq_top``          ECO          23.4      0.0         39.0               0                  ``tiq_top-port-reference.rst``
=========================  ===================  ===========  ========  ==========  =======  ========  =====  ==========  ================================

Rows from the clock tree on are timed with the propagated clock. From the rows of this
session's flow on (``split ties`` and later), slack is timed in functional mode with ``scan_en``
held low, except the cluster's clock-tree row, whose -6.5 ps is a clock gate's test enable
timed with ``scan_en`` free. The dispatch trial row is on RTL that no commit holds. The cluster's global-route
overflow is zero; no detailed routing had ended when this table was written, so there is no DRC
count yet. The parallel-steering trial row is before any repair, on RTL that was not committed
(runs/tiq_dispatch-steer-parallel.rst). The two dispatch rows
were stopped during setup repair and give the worst slack and TNS that repair had reached. The
area of a synthesis row is the cell area with macros, and that of a placement row includes taps
and repair buffers. The top's rows time the partitions by their timing models, in functional
mode with ``scan_en`` held low, and their area includes the five partitions (61,634 um2).
The top's clock-tree rows give the worst slack and TNS that the tree stage's setup repair ended
with, and the hold of the stage's own report. That report's worst setup (-1.52 ns) was not
traced. A scratch session on the first run's database found ``scan_en``'s paths worst there
(-702 ps into a clock gate's test enable), and the flow leaves ``scan_en`` free in that stage.
