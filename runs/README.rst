Runs
====

Each row is one run of the flow, from a clean build folder unless it says otherwise. Slack is at
the SS corner with ideal clocks before the tree, in ps. Placement rows report the placed database
(``3_place.odb``). A record of each run that decided something stands beside this table.

=========================  ===================  ===========  ========  ==========  =======  ========  =====  ==========  ================================
Run                        Level                Stage        WNS       TNS (ns)    Hold     Overflow  DRC    Area (um2)  Record
=========================  ===================  ===========  ========  ==========  =======  ========  =====  ==========  ================================
first synthesis            both, 32 entries     synthesis                                                    6,389       ``synthesis.rst``
LVT synthesis              both, 32 entries     synthesis                                                    6,388       ``synthesis.rst``
place, 32 entries          ``tiq_cluster``      placement    -190.3    -104.2      -13.6                     7,008       ``tiq_cluster-place-32.rst``
place, earlier RTL         ``tiq_dispatch``     repair       -795                                                        ``tiq_dispatch-place-early.rst``
=========================  ===================  ===========  ========  ==========  =======  ========  =====  ==========  ================================

Overflow and DRC counts come from routing, which no run has reached yet.
