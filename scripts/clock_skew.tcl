# Flat clock skew of core_clk

set flat_tag skew
set failures 0

proc flat_fail {message} {
  global failures
  incr failures
  puts "skew: FAIL $message"
}

# Time the clock trees in functional mode. Port delays do not matter here.
# A placement estimate has no trees, and its unbuffered clock nets take hours
# to time, so its clocks stay ideal and only the pins are counted.
set ::env(FLAT_MODE) func
set flat_clocks [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ? "ideal" : "propagated"}]
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$flat_root/build/checks/skew"}]
file mkdir $out

# A lower limit may be given to try the check. It never loosens the target.
set limit 100.0
if {[info exists ::env(SKEW_LIMIT_PS)]} {
  set limit [expr {min($limit, $::env(SKEW_LIMIT_PS))}]
}
set aim 30.0

# Numeric property of a pin, or empty where no clock reaches it
proc pin_time {pin property} {
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}

# Collect the core_clk arrival at every register and macro clock pin, midway
# between early and late so that the derates do not count as skew
puts "skew: core_clk arrivals at $corner"
set arrivals {}
set unclocked 0
set pins [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
}
set seen {}
set listing [open $out/arrivals_$corner.txt w]
foreach pin $pins {
  if {[dict exists $seen [get_full_name $pin]]} continue
  dict set seen [get_full_name $pin] 1
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] core_clk] < 0} continue
  set late [pin_time $pin arrival_max_rise]
  set early [pin_time $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set scope [lindex [split $name /] 0]
  if {$scope ni $partitions} {
    set scope top
  }
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_32x46" ? "macro" : "register"}]
  set time [expr {($late + $early) / 2.0}]
  dict lappend arrivals [list $scope $kind] [list $time $name]
  puts $listing [format "%8.1f %s" $time $name]
}
close $listing
puts "skew: arrivals found at [expr {[clock seconds] - $flat_start}] s"
if {$unclocked} {
  flat_fail "$unclocked core_clk register clock pins have no arrival"
}

# Report each partition and kind, then the spread over all
set all {}
puts [format "skew: %-11s %-9s %6s %8s %8s %8s %8s" scope pins count earliest mean latest spread]
foreach scope {top u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_dispatch} {
  foreach kind {register macro} {
    set key [list $scope $kind]
    if {![dict exists $arrivals $key]} {
      if {$kind eq "register" || [string match u_cluster* $scope]} {
        flat_fail "no core_clk $kind clock pin found in $scope"
      }
      continue
    }
    set times [lsort -real -index 0 [dict get $arrivals $key]]
    set earliest [lindex $times 0 0]
    set latest [lindex $times end 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
    puts [format "skew: %-11s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $scope $kind [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]
    lappend all {*}$times
  }
}
set macros 0
foreach scope {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
  if {[dict exists $arrivals [list $scope macro]]} {
    incr macros [llength [dict get $arrivals [list $scope macro]]]
  }
}
if {$macros != 16} {
  flat_fail "$macros payload macro clock pins found, 16 expected (rclk and wclk of eight macros)"
}

# Judge the spread over every pin
if {[llength $all]} {
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest first
  lassign [lindex $all end] latest last
  set skew [expr {$latest - $earliest}]
  set line [format "core_clk skew %.1f ps at %s over %d clock pins, limit %.0f ps, aim %.0f ps" $skew $corner [llength $all] $limit $aim]
  puts "skew: earliest $first at [format %.1f $earliest] ps"
  puts "skew: latest $last at [format %.1f $latest] ps"
  if {$estimate} {
    flat_fail "$line, not measured: a placement estimate has no clock tree"
  } elseif {$skew > $limit} {
    flat_fail $line
  } else {
    puts "skew: PASS $line"
    if {$skew > $aim} {
      puts "skew: note the skew is above the aim of [format %.0f $aim] ps"
    }
  }
}

# Count the hold buffers of the top itself, which the repair names hold*
set hold 0
foreach cell [get_cells *] {
  if {[string match hold* [get_name $cell]] && [get_property $cell is_hierarchical] == 0} {
    incr hold
  }
}
puts "skew: $hold hold buffers at the top"

if {$failures} {
  puts "skew: $corner FAIL, $failures findings"
  exit 1
}
puts "skew: $corner PASS"
