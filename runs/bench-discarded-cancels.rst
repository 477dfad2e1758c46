Bench: no cancel for a discarded load issue
===========================================

The interface description (section Loads) says that a load issue the execution side discards
is never cancelled. Up to commit c6799cd the bench's execution side (``tiq_neighbor``) cancelled
three kinds of load: every missed load, every load whose issue was void, and missed loads that a
flush on the pins had already removed by their cancel cycle. A display was added to a scratch
copy of the bench, which was not committed. Over the twelve runs of the top's bench it counted
34 cancels of void issues and 24 of loads flushed by then. The first came in the cancel, flush,
reset and random runs, and the second in the flush and random runs. Commit 15d3d55 stops both
kinds of cancel. The bench's checks are unchanged.

Runs
----

Each row is ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``. The c6799cd
row ran in a second worktree at that commit. Other jobs were running on the machine at the same
time. The mutant draw is the same
in the two dispatch rows.

=========================  ==========  ==========  ============  ==========  ===========================
Run                        Level       Bench       All mutants   Control     Survivors
=========================  ==========  ==========  ============  ==========  ===========================
15d3d55                    top         12 of 12    30 of 30      17 of 20    101, 104, 109
15d3d55                    cluster     12 of 12    30 of 30      18 of 20    92, 103
15d3d55                    dispatch    12 of 12    27 of 30      17 of 20    5, 14, 21, 91, 101, 102
c6799cd, bench before      dispatch    12 of 12    27 of 30      17 of 20    5, 14, 21, 91, 101, 102
=========================  ==========  ==========  ============  ==========  ===========================

Sign-off proved equivalent, and did not count:

- the top's mutant 19;
- the cluster's mutants 0, 12, 19 and 106;
- dispatch's mutant 13.

The bench's twelve runs took the following time on commit 15d3d55:

- 33.5 s at the top;
- 34.1 s in the cluster;
- 35.5 s at dispatch.

On commit c6799cd, dispatch's runs took 30.0 s. The bench change does not move dispatch's
mutants, since both dispatch rows have the same survivors:

.. code-block:: text

   5    rtl/tiq_pkg.sv:88        constant bit 4 inverted in 'distance <= ROB_W'(256)', in u_out.flushed
   14   rtl/dispatch/dp_steer.sv:827   u_out.go stuck at 1 in 'go && granted[i]', in u_steer.dispatched
   21   rtl/dispatch/dp_inbuf.sv:197   'landed |= ... && rn_valid[i]' stuck at 0, in u_inbuf.src_stay
   91   rtl/dispatch/dp_steer.sv:722   'second_free &= ...' stuck at 0, in u_steer.free_second
   101  rtl/dispatch/dp_steer.sv:767   '!s_valid[q]' stuck at 1, in u_steer.all_granted
   102  rtl/dispatch/dp_steer.sv:694   '(own & second_all[q]) != 0 || ...' stuck at 1, in u_steer.clash_ss

These six survive on the RTL with the output stage. Dispatch's 30 of 30 and 19 of 20 came from
its whole run on commit c2feffd, before that stage. None of the six has a new test yet.

Planted faults
--------------

``scripts/bench_faults.sh`` ran on commit 15d3d55. The unchanged RTL passed every run that the
faults use. Of the 31 faults, 30 were caught. ``table_reset`` was missed, as before: its reset
run reaches the watchdog before the check that it names (doc/testbench.rst).
