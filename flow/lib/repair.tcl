# Setup repair in placement

# Repair setup before legalization, so that the placed database carries it.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Connect supplies of the repair buffers
global_connect
