Dispatch: restructuring at the same cycle timing
================================================

Dispatch's routed sign-off misses setup at SS by 27.4 ps (runs/eco-skew-margin.rst). By start
and end, the misses are steering's grant into the output slots (``u_steer/has_room`` and
``keep_home`` to ``u_out/slot``), a cluster's flushed-copy busy through steering's ``go`` into
the input buffer (``qc_c3_fc_busy`` to ``u_inbuf/group_uop`` and ``u_steer/s_valid``), and
rename's valid into the input buffer (``rn_valid`` to ``u_inbuf/entry`` and ``stayed_src``).
This record covers an attempt to shorten them in the RTL without changing any port's cycle
behaviour: no stage added, no latency changed.

Changes tried
-------------

- The input buffer forms each entry's write for every lane ahead of rename's valid. The room test
  and the tail come from registers and the flush only, so ``rn_valid`` meets one AND-OR before
  the enable.
- Steering splits ``go`` into an early part and a test of the clusters' reports, and forms
  ``advance`` and the next ``s_valid`` for both outcomes, the reports selecting last.
- Each output slot's owner is formed for both options ahead of the grant.
- ``advance`` takes its all-granted test straight from the free bits beside the grant (proven
  equal to the old test by a SAT check in Yosys over all free-bit and valid inputs).

The bench passed at the dispatch level and at the top (``signoff run ... --only
lock,design,bench``, 15 and 16 items) on the first three changes and on all four, and at the
dispatch level on the first two. None of it was merged into the project.

Figures
-------

Slack in ps at SS after synthesis (``make tiq_dispatch-synth``), timed by a scratch OpenSTA
script on ``1_2_yosys.v`` with the LVT, RVT and SLVT libraries, ideal clocks and no wires:

===============================  =========  ==========  ============  =============
Path                             RTL as is  Input only  First three   All four
===============================  =========  ==========  ============  =============
Worst register to register       -193.5     -199.0      -252.6        -181.6
has_room to u_out/slot           -156.3     -177.9      -118.9        -181.6
keep_home to u_out/slot          -159.8     -184.0      -138.6        -178.1
qc_c3_fc_busy to group_uop       +30.9      -10.3       +79.2         +34.0
rn_valid to u_inbuf/entry        +136.1     +189.5      +189.5        +193.0
u_inbuf/group_uop (advance)      -187.2     -199.0      -252.6        -140.2
Cells                            61,214     63,606      64,507        64,099
===============================  =========  ==========  ============  =============

Rename's valid gained 57 ps into the entries and the advance group 47 ps, while the busy path
into ``group_uop`` stayed where it was (+30.9 to +34.0 ps). The grant into the slots, which is
what fails after routing, did not improve: -156.3 ps as is and -181.6 ps with
all four changes. The change to the input buffer alone moved the steering paths by 21 to 24 ps,
so differences under about 25 ps between these syntheses are noise. The grant's kept nets did
not isolate its load either: ABC drove each through a buffer from a shared node, and the slot
selects and about 145 loads of the lookup corrections share one buffer tree three deep.

Two further variants (shared terms between the grant and the all-granted test; the grant gated
by ``go`` for the corrections) came within 5 ps of the last column on the worst path and lost 45
ps or more on the busy path, and were dropped. Nothing was placed or routed.

Outcome
-------

The changes were not merged, since the path that fails after routing did not get shorter. What
is left in the grant is the single-cycle steering decision itself: options from room and
presence, their ranking, the choice, the comparisons with older options and the age-ordered
grant. Shortening it needs that decision taken a cycle earlier or a pipeline cut between the
grant and the output slots, which changes the plan's timing at dispatch's ports. That is an
architecture change, which needs its review before it is built, so the RTL is not frozen.
