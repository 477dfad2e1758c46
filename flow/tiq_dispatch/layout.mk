# tiq_dispatch layout settings

# Floorplan: outline, pins, scan flops, taps and grid. Rows start one row pair
# inside the die, because pdngen drops the vias of a rail that lies half
# outside it.
export DIE_AREA = 0 0 121.824 143.1
export CORE_AREA = 0 0.54 121.824 142.56
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/tiq_dispatch/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tiq_dispatch/floorplan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/lib/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/lib/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The copy table's eight read ports overflowed global routing over the whole table
# at 53% utilization and a density of 0.64 (commit 956380c). The outline is 7.1 um
# wider, which placed 47% after the table's read moved to its registers, and the
# placer spreads the table over the freed area.
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/tiq_dispatch/place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/lib/repair.tcl
export SCAN_CHAINS = 8

# Repair once, in placement, where wires are known. The floorplan's own repair is
# skipped (the synthesis buffers go instead), and repair works on the worst path
# alone, since the long paths in the RTL exceed what sizing can recover.
export REMOVE_ABC_BUFFERS = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 0

# No buffer removal in repair_timing. The cluster's second route had one INVx1
# driving 71 loads (0.83 ns of slew at SS) after placement had repaired every
# net to 24 loads: removing buffers merges their nets after the last
# repair_design of the global-route stage.
export SKIP_BUFFER_REMOVAL = 1

# Fan-out limit of repair in the flow (flow/lib/repair.tcl)
export FLOW_MAX_FANOUT = 24

# Repair slew to 20% under the limit. The routed copy table's register outputs
# and read trees reached 0.364 ns against 0.32 on 87 pins after a repair to the
# limit itself (commit 86e9e69).
export SLEW_MARGIN = 20
