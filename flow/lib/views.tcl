# Partition views for the top

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set out $::env(VIEW_DIR)
file mkdir $out
puts "views: $design $corner from $stage.odb"

# Read one corner's cells and the macros' views.
# One corner a session, because with several loaded every model takes the slow clock-to-output.
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
set macro_libs [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}]
foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $macro_libs] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without the ports' driving cell.
# write_timing_model would count the driver's delay into every arc from the clock port.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: $::env(SDC_FILE) has no set_driving_cell to leave out"
}
set sdc $out/${design}_views.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires of a routed level, or estimate them
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# Propagate a built tree
if {[regexp {^[456]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set lib $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib
puts "views: wrote $lib"

# Zero the clock insertion of a model without a clock tree. Its arcs count
# from an ideal clock at the pin, yet write_timing_model writes an insertion
# (137 ps in the cluster at SS, from the payload macros' clock pins), and a
# top with ideal clocks would launch every output that much early.
if {![regexp {^[456]_} $stage]} {
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set zeroed 0
  set pending 0
  set edited {}
  foreach line $lines {
    if {[string match *_clock_tree_path* $line]} {
      set pending 2
    } elseif {$pending && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
      incr pending -1
      incr zeroed
    }
    lappend edited $line
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $edited \n]
  close $channel
  puts "views: zeroed $zeroed clock insertion values in $lib"
}

# Write the abstract once, with the slow model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}
