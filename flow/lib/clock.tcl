# Repair after the clock tree

# Read the constraints again with the tree built, so that port delays count
# from the mean clock arrival at the registers (SDC_FILE is gone by now).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup with scan_en low, then hold with it free, so that shift paths
# get hold repair too
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# Legalize the repair buffers and connect their supplies
detailed_placement
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
