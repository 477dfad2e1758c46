# tiq_dispatch scan flops

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# Swap flops after the floorplan's repair, before any placement
scan_swap

# One tie cell for each constant input
split_ties
