# tiq_top scan flops

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# Swap the top's own flops, keeping the synchronizers' first stages plain
scan_swap *first_stage*

# One tie cell for each constant input
split_ties
