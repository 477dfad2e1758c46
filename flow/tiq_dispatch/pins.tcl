# tiq_dispatch pins

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($unit)}]
set height [expr {[[$block getDieArea] yMax] / double($unit)}]

# North carries about 1,180 pins, so they alternate between M5 and M3 at one
# step over the whole edge. The slots of C0 and C1 take the west corner, those
# of C2 and C3 the east corner, and the rename link the middle under its die pins.
set west {qc_c0_* dq_c0_* qc_c1_* dq_c1_*}
set middle {da_valid* da_tag* pe_* cs_* fl_valid fl_rob* core_clk rst_n rn_credit* rn_valid* rn_uop*}
set east {dq_c2_* qc_c2_* dq_c3_* qc_c3_*}
set count {}
foreach group {west middle east} {
  set bits 0
  foreach pattern [set $group] {
    incr bits [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] $pattern]]
  }
  dict set count $group $bits
}
set step [expr {($width - 1.0) / ([dict get $count west] + [dict get $count middle] + [dict get $count east])}]
set first [expr {0.5 + $step * [dict get $count west]}]
set second [expr {$first + $step * [dict get $count middle]}]
place_edge_pins north 0.5 $first $west {M5 M3}
place_edge_pins north $first $second $middle {M5 M3}
place_edge_pins north $second [expr {$width - 0.5}] $east {M5 M3}

# West and east: scan chains enter west and leave east
place_edge_pins west 4.0 [expr {$height - 4.0}] {scan_en scan_in*}
place_edge_pins east 4.0 [expr {$height - 4.0}] {scan_out*}

check_all_pins_placed
