# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Time functional mode as sign-off does, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
set out $::env(REPORTS_DIR)/place
file mkdir $out

# Module of a pin's instance, from its hierarchical name
proc module_of {pin} {
  set parts [split $pin /]
  if {[llength $parts] < 2} {
    return (port)
  }
  if {[llength $parts] < 3} {
    return (top)
  }
  return [join [lrange $parts 0 end-2] /]
}

# Summarize the worst setup endpoints: slack, depth, ends and their modules
proc path_table {corner count file args} {
  set channel [open $file w]
  puts $channel [format "%-8s %-5s %-60s %-60s %s" slack depth startpoint endpoint modules]
  foreach path [find_timing_paths -path_delay max -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack -scenes $corner {*}$args] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      set inst [join [lrange [split $pin /] 0 end-1] /]
      if {$inst ne "" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts $channel [format "%-8.1f %-5d %-60s %-60s %s -> %s" \
      [get_property $path slack] $depth $start $end \
      [module_of $start] [module_of $end]]
  }
  close $channel
}

# Report slack over both corners, then the worst paths of each
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach name $::env(CORNERS) {
  set worst [lindex [find_timing_paths -path_delay max -scenes $name -group_path_count 1] 0]
  puts "report: $name worst setup slack [format %.1f [get_property $worst slack]] ps"
  path_table $name 40 $out/setup_$name.txt
  path_table $name 40 $out/setup_registers_$name.txt \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $out/paths_$name.txt
}

# Report cells and area
report_design_area
report_cell_usage

# Save the layout picture. The supply straps are dropped from this session's
# copy of the database, because the batch renderer draws them over the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution [expr {$height / 800.0}] $out/placed.png
puts "report: written to $out"
