# Setup repair in placement

# The flow's own fan-out limit (FLOW_MAX_FANOUT; sign-off's constraints set
# none). Without it one BUFx10 drove the load cancel to 85 loads across the
# cluster, which met timing at global route and missed by 39 ps once routed.
set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design_helper

# Repair setup before legalization, so that the placed database carries it.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Connect supplies of the repair buffers
global_connect
