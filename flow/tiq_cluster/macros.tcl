# tiq_cluster payload macros

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set width [expr {[[$block getCoreArea] xMax] / double($unit)}]
set bottom [expr {[[$block getCoreArea] yMin] / double($unit)}]

# Find each sub-queue's macro by the issue port that its read data drives
proc macro_port {inst} {
  set net [[$inst findITerm {rdata_out[0]}] getNet]
  foreach term [$net getBTerms] {
    if {[regexp {^iss_p(\d)_payload} [$term getName] -> port]} {
      return $port
    }
  }
  error "macros: [$inst getName] drives no issue port directly"
}

# Sub-queue 0 sits in the south-west corner, mirrored so that its pins face east.
# Sub-queue 1 sits in the south-east corner with its pins facing west.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_width [expr {[$master getWidth] / double($unit)}]
  if {[macro_port $inst] == 0} {
    place_macro -macro_name [$inst getName] -location [list 0 $bottom] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$width - $macro_width}] $bottom] -orientation R0
  }
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [$inst getOrient] [$inst getLocation]"
}
