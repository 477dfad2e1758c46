# Flat design of both levels in OpenSTA

# Read the settings
set flat_root [file dirname [file dirname [file normalize [info script]]]]
set flat_start [clock seconds]
foreach name {FLAT_DIR FLAT_CORNER FLAT_MODE} {
  if {![info exists ::env($name)]} {
    flat_fail "$name is not set"
    exit 1
  }
}
set flat_dir $::env(FLAT_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
if {$corner ni {slow fast} || $mode ni {func shift}} {
  flat_fail "corner $corner or mode $mode unknown"
  exit 1
}

# Check inputs: a netlist and a SPEF of each level
set levels {tiq_top tiq_cluster tiq_dispatch}
set missing {}
foreach level $levels {
  foreach extension {v spef} {
    if {![file readable $flat_dir/$level.$extension]} {
      lappend missing $flat_dir/$level.$extension
    }
  }
}
set sdc $flat_root/constraints/tiq_top.$mode.sdc
if {![file readable $sdc]} {
  lappend missing $sdc
}
if {[llength $missing]} {
  flat_fail "missing [join $missing {, }]"
  exit 1
}

# Read one corner's cells, named as the platform's library lists name them,
# and the payload macro
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavour {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $kit/asap7sc7p5t_${group}_${flavour}VT_${kit_corner}_nldm_$release
  }
}
lappend libraries $kit/fakeregfile_32x46.lib
foreach library $libraries {
  if {![file readable $library]} {
    flat_fail "$library is missing"
    exit 1
  }
}
puts "$flat_tag: reading [llength $libraries] $corner libraries"
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# Link the top with the partitions' own netlists
foreach level $levels {
  puts "$flat_tag: reading $flat_dir/$level.v"
  read_verilog $flat_dir/$level.v
}
link_design tiq_top

# Find the partition instances
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {tiq_cluster tiq_dispatch}} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {$partitions ne {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_dispatch}} {
  flat_fail "partition instances are \"$partitions\", not the four clusters and dispatch"
  exit 1
}

# Read the top's parasitics, then each partition's under its instance
puts "$flat_tag: reading $flat_dir/tiq_top.spef"
read_spef $flat_dir/tiq_top.spef
foreach instance $partitions {
  set level [get_property [get_cells $instance] ref_name]
  puts "$flat_tag: reading $flat_dir/$level.spef for $instance"
  read_spef -path $instance $flat_dir/$level.spef
}

# Whether a driver reaches a load or a port. Dummy clock loads and unused
# outputs reach nothing, so they carry no parasitics.
proc flat_drives_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && (([$other is_leaf] && [$other is_load]) || [$other is_top_level_port])} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

# Check that every driver of a load carries parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  flat_fail "parasitic annotation report not understood: [lindex $annotation 0]"
  exit 1
}
set unannotated {}
set idle 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[flat_drives_load $name]} {
    lappend unannotated $name
  } else {
    incr idle
  }
}
if {[llength $unannotated]} {
  flat_fail "[llength $unannotated] drivers without parasitics, for example [join [lrange $unannotated 0 4] {, }]"
  exit 1
}
puts "$flat_tag: every driver of a load has parasitics, $idle drivers of nothing left out"

# Read the top's constraints in the mode, as sign-off does. With flat_clocks
# "built" the port delays count from the mean clock arrival, as in sign-off.
# That measure is slow, so "propagated" times the trees without it, and
# "ideal" leaves the clocks ideal.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built [expr {$flat_clocks eq "built"}]
puts "$flat_tag: reading $sdc, $flat_clocks clocks"
read_sdc $sdc
if {$flat_clocks ne "ideal"} {
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
}
puts "$flat_tag: constraints read at [expr {[clock seconds] - $flat_start}] s"
