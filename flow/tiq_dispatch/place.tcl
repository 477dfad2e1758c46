# tiq_dispatch scan chains

source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# Stitch chains once flops have places
scan_stitch $::env(SCAN_CHAINS)

# Connect supplies of the port buffers placed since the grid
global_connect
