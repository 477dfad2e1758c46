# tiq_cluster pins

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($unit)}]
set height [expr {[[$block getDieArea] yMax] / double($unit)}]
set half [expr {$width / 2.0}]

# North: dispatch slots over their sub-queues, shared buses in the middle
place_edge_pins north 1.0 [expr {$half - 7.0}] {qc_free0* dq_s0_*}
place_edge_pins north [expr {$half - 7.0}] [expr {$half + 7.0}] \
  {da_valid* da_tag* fl_valid fl_rob* core_clk rst_n qc_fc_*}
place_edge_pins north [expr {$half + 7.0}] [expr {$width - 1.0}] {dq_s1_* qc_free1*}

# South: issue ports beside their payload macros, ring and results in the middle.
# The macros fill the corners, so the ports start clear of them.
place_edge_pins south 9.0 [expr {$half - 12.0}] {iss_p0_* ld_grant*}
place_edge_pins south [expr {$half - 12.0}] [expr {$half + 12.0}] \
  {res_* lc_cancel* rg_out_* rg_in_* pe_issue* cl_id*}
place_edge_pins south [expr {$half + 12.0}] [expr {$width - 9.0}] {iss_p1_*}

# West and east: scan chains enter west and leave east, above the macros
place_edge_pins west 24.0 [expr {$height - 4.0}] {scan_en scan_in*}
place_edge_pins east 24.0 [expr {$height - 4.0}] {scan_out*}

check_all_pins_placed
