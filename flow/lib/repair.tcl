# Setup repair in placement

# The flow's own fan-out limit (FLOW_MAX_FANOUT; sign-off's constraints set
# none). Without it one BUFx10 drove the load cancel to 85 loads across the
# cluster, which met timing at global route and missed by 39 ps once routed.
set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]

# Limit slew at the partitions' pins as well. Their timing models carry no
# limit of their own, and one inverter drove the core reset into all five
# partitions with 1.3 ns of slew.
set_max_transition 320 [current_design]
estimate_parasitics -placement
repair_design_helper

# Repair setup in functional mode, as sign-off times it, with scan_en low.
# Left free, scan_en's paths into the partitions took the whole repair. Hold
# waits for the clock tree.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# Connect supplies of the repair buffers
global_connect
