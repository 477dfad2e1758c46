# tiq_top layout settings

# Floorplan: the die follows from the partition outlines, the 15 um top
# column, 4 um channels and the strips (doc/floorplan.rst, section "Top level").
# Rows start one row pair inside the die, because pdngen drops the vias of a
# rail that lies half outside it.
export DIE_AREA = 0 0 561.6 180.36
export CORE_AREA = 0 0.54 561.6 179.82
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/tiq_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tiq_top/scan.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/lib/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/tiq_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Rows stop 2.5 um from every partition, so the channels keep no rows and
# carry wires only
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 1.08

# Placement. Timing-driven placement is off because its trial buffering stops
# on the reset net to the five partitions (RSZ-2008), and the repair after it
# buffers the long nets anyway.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/tiq_top/place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/lib/repair.tcl
export SCAN_CHAINS = 8

# Repair once, in placement, over every failing endpoint
export REMOVE_ABC_BUFFERS = 1
export SETUP_SLACK_MARGIN = 0

# Hold is repaired 60 ps over the mark. The estimates before detailed routing
# overstate the long clock and data wires across the die, and the routed top
# of commit 219dda8 lost 50 ps of hold against global route (+10.0 to -40.1 ps,
# on the register port's scan and read paths at SS).
export HOLD_SLACK_MARGIN = 60
export TNS_END_PERCENT = 100

# Fan-out limit of repair in the flow (flow/lib/repair.tcl)
export FLOW_MAX_FANOUT = 24

# Repair slew to 35% under the limit. The routed top of commit eb67b69 had 32
# pins at up to 0.418 ns against 0.32 at SS: ring stations' inputs behind long
# wires and scan_en at the flush stage. At 20% under, the route of commit
# b1a5381 kept one: an INVx1 of the ring stations at 0.352 ns on its routed
# wires, which the global route's estimate had put under 0.256 ns, so the
# estimate fell short by at least 37% there.
export SLEW_MARGIN = 35

# Final report. The platform gives M8 and M9 no resistance, and the drop
# analysis stops on the supply straps there (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/tiq_top/final_pre.tcl
