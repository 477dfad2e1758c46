# tiq_top paths between partitions

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Time functional mode as sign-off does, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -max -digits 1
set out $::env(REPORTS_DIR)/place
file mkdir $out

# Name each crossing by the partition pins or ports that its paths pass
set crossings {
  "load cancel to clusters"     {-through {u_cluster*/lc_cancel}}
  "load cancel to ring"         {-from {ld_c*_cancel*} -to {u_ring/*}}
  "dq_ slots to C0"             {-through {u_cluster0/dq_*}}
  "dq_ slots to C1"             {-through {u_cluster1/dq_*}}
  "dq_ slots to C2"             {-through {u_cluster2/dq_*}}
  "dq_ slots to C3"             {-through {u_cluster3/dq_*}}
  "allocation bus"              {-through {u_cluster*/da_*}}
  "queue returns to dispatch"   {-through {u_dispatch/qc_*}}
  "flush to partitions"         {-through {u_cluster*/fl_* u_dispatch/fl_*}}
  "control to dispatch"         {-through {u_dispatch/cs_*}}
  "events to counters"          {-through {u_cluster*/pe_* u_dispatch/pe_*}}
  "ring out to stations"        {-through {u_cluster*/rg_out_*}}
  "ring between stations"       {-from {u_ring/*} -to {u_ring/*}}
  "ring in from stations"       {-through {u_cluster*/rg_in_*}}
  "issue ports"                 {-to {iss_*}}
  "load grants"                 {-to {ld_c*_grant*}}
  "result tags"                 {-from {res_*}}
  "rename link"                 {-through {u_dispatch/rn_*}}
  "scan links"                  {-through {u_cluster*/scan_* u_dispatch/scan_*}}
}

# Resolve patterns to ports, partition pins or top cells
proc objects {option patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string first / $pattern] < 0} {
      lappend found {*}[get_ports -quiet $pattern]
    } elseif {$option eq "-through"} {
      lappend found {*}[get_pins -quiet $pattern]
    } else {
      lappend found {*}[get_cells -quiet $pattern]
    }
  }
  if {![llength $found]} {
    error "report: $patterns match nothing"
  }
  return $found
}

# Report the worst setup path of each crossing at the slow corner
set table [open $out/crossings_slow.txt w]
set paths $out/crossing_paths_slow.txt
file delete $paths
puts $table [format "%-28s %8s  %-50s %s" crossing slack startpoint endpoint]
foreach {name filter} $crossings {
  set args {}
  foreach {option patterns} $filter {
    lappend args $option [objects $option $patterns]
  }
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    error "report: no path for $name"
  }
  set slack [get_property $path slack]
  set line [format "%-28s %8.1f  %-50s %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $table $line
  puts "report: $line"
  set channel [open $paths a]
  puts $channel "== $name"
  close $channel
  report_checks -path_delay max -scenes slow {*}$args -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $paths
}
close $table
puts "report: crossings written to $out"

# Save a picture of the placed cells. The supply grid is dropped from this
# session's copy of the database, because it hides the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution 0.2 $out/placed_cells.png
puts "report: picture written to $out/placed_cells.png"
