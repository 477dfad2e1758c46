# Flat timing of both levels

set flat_tag flat
set failures 0

proc flat_fail {message} {
  global failures
  incr failures
  puts "flat: FAIL $message"
}

# Keep the clocks ideal for a placement estimate, which has no clock tree
set flat_clocks [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ? "ideal" : "built"}]
source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$flat_root/build/checks/flat"}]
file mkdir $out
set started [clock seconds]

# Worst slack of one side from a report, or a failure
proc worst_slack {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  set text [sta::redirect_string_end]
  if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    flat_fail "worst $side slack not understood: [string trim $text]"
    return ""
  }
  return $slack
}

# Report worst setup and hold slack
puts "flat: timing $mode at $corner"
set report $out/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach {side check} {max setup min hold} {
  set slack [worst_slack $side]
  if {$slack eq ""} continue
  set line [format "%s %s at %s, worst slack %.1f ps" $check $mode $corner $slack]
  if {$estimate} {
    append line " (placement estimate)"
  }
  if {$slack < 0} {
    flat_fail $line
  } else {
    puts "flat: PASS $line"
  }
}
puts "flat: note the payload macros have a typical view only, derated 10%, so paths through them are estimates"
puts "flat: paths in $report, [expr {[clock seconds] - $started}] s"

# Port budgets of a partition, as its own constraints give them: each rule is
# a direction, max or min, a delay and the port patterns it sets. A later rule
# replaces an earlier one on the same port, as in SDC.
proc read_budgets {file} {
  set budgets [dict create rules {} clocks {}]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*create_clock\s.*\[get_ports\s+(\S+)\]} $line -> port]} {
      dict lappend budgets clocks $port
    }
    if {[regexp {^\s*create_clock\s.*-period\s+(\S+)\s.*core_clk} $line -> period]} {
      dict set budgets period $period
    } elseif {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks core_clk\]} $line -> side value]} {
      dict set budgets $side $value
    } elseif {[regexp {^\s*set_(input|output)_delay\s} $line -> direction]} {
      if {![regexp {\s-(max|min)\s+(\S+)\s+\[(get_ports|all_inputs|all_outputs)\s*([^\]]*)\]\s*$} $line -> side delay command patterns]} {
        flat_fail "$file: budget not understood: $line"
        continue
      }
      if {$command ne "get_ports"} {
        set patterns *
      }
      dict lappend budgets rules [list $direction $side $delay [string trim $patterns "{} "]]
    }
  }
  close $channel
  foreach key {period setup hold} {
    if {![dict exists $budgets $key]} {
      flat_fail "$file: no core_clk $key found"
    }
  }
  return $budgets
}

# Budget of one port on one side, or empty. Clock ports have none.
proc port_budget {budgets port direction side} {
  set found ""
  if {$port in [dict get $budgets clocks]} {
    return ""
  }
  foreach rule [dict get $budgets rules] {
    lassign $rule rule_direction rule_side delay patterns
    if {$rule_direction ne $direction || $rule_side ne $side} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $delay
      }
    }
  }
  return $found
}

# Leaf pins that a partition port reaches inside its partition: the loads of
# an input, the driver of an output
proc inner_pins {pin instance direction} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
    if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# Numeric property of a pin, or empty where no path reaches it
proc pin_time {pin property} {
  set value [get_property $pin $property]
  return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}

# Mean clock arrival at each partition's registers, midway between early and
# late, as the partition's own port budgets count it. Macros are left out, as
# they are at that level.
proc mean_arrivals {partitions} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance ni $partitions} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_32x46"} continue
    set late [pin_time $pin arrival_max_rise]
    set early [pin_time $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    dict lappend sums $instance [expr {($late + $early) / 2.0}]
  }
  set means {}
  foreach instance $partitions {
    if {![dict exists $sums $instance]} {
      flat_fail "no clocked register found in $instance"
      dict set means $instance 0.0
      continue
    }
    set times [dict get $sums $instance]
    dict set means $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Add to a field of a port group
proc count {key field {step 1}} {
  global groups
  set value [expr {[dict exists $groups $key $field] ? [dict get $groups $key $field] : 0}]
  dict set groups $key $field [expr {$value + $step}]
}

# Group each partition's ports by name prefix and direction. For each port,
# the arrival at its port buffer is measured from the partition's mean clock
# arrival: at the buffer's input for an input port, at its output for an
# output port. An input budget bounds that arrival; an output budget leaves
# the period less the budget and the setup uncertainty, as the partition's own
# output check does. Early arrivals are held to the minimum budgets alike.
puts "flat: port budgets"
set groups {}
set cached {}
set means {}
foreach instance $partitions {
  dict set means $instance 0.0
}
if {$flat_clocks ne "ideal"} {
  set means [mean_arrivals $partitions]
}
foreach instance $partitions {
  set level [get_property [get_cells $instance] ref_name]
  if {![dict exists $cached $level]} {
    dict set cached $level [read_budgets $flat_root/constraints/$level.$mode.sdc]
  }
  set budgets [dict get $cached $level]
  if {![dict exists $budgets period] || ![dict exists $budgets setup] || ![dict exists $budgets hold]} continue
  set period [dict get $budgets period]
  set mean [dict get $means $instance]
  puts [format "flat: %s mean clock arrival %.1f ps" $instance $mean]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set late_budget [port_budget $budgets $port $direction max]
    set early_budget [port_budget $budgets $port $direction min]
    if {$late_budget eq "" || $early_budget eq ""} continue
    if {![regexp {^[a-z]+_(?:c\d_)?} $port prefix]} {
      set prefix $port
    }
    set key [list $instance $prefix $direction]
    count $key pins 0
    set inner [inner_pins $pin $instance $direction]
    if {![llength $inner]} {
      count $key open
      continue
    }
    set late ""
    set early ""
    set setup ""
    set hold ""
    foreach leaf $inner {
      foreach property {arrival_max_rise arrival_max_fall} {
        set time [pin_time $leaf $property]
        if {$time ne "" && ($late eq "" || $time > $late)} { set late $time }
      }
      foreach property {arrival_min_rise arrival_min_fall} {
        set time [pin_time $leaf $property]
        if {$time ne "" && ($early eq "" || $time < $early)} { set early $time }
      }
      set time [pin_time $leaf slack_max]
      if {$time ne "" && ($setup eq "" || $time < $setup)} { set setup $time }
      set time [pin_time $leaf slack_min]
      if {$time ne "" && ($hold eq "" || $time < $hold)} { set hold $time }
    }
    if {$late eq ""} {
      count $key constant
      continue
    }
    count $key pins
    if {$direction eq "input"} {
      set late_slack [expr {$late_budget - ($late - $mean)}]
      set early_slack [expr {($early - $mean) - $early_budget}]
    } else {
      set late_slack [expr {$period - $late_budget - [dict get $budgets setup] - ($late - $mean)}]
      set early_slack [expr {($early - $mean) + $early_budget - [dict get $budgets hold]}]
    }
    foreach {field value} [list late_slack $late_slack early_slack $early_slack setup $setup hold $hold] {
      if {$value eq ""} continue
      if {![dict exists $groups $key $field] || $value < [dict get $groups $key $field]} {
        dict set groups $key $field $value
        dict set groups $key ${field}_port $port
      }
    }
    dict set groups $key budget [lsort -unique -real [concat [expr {[dict exists $groups $key budget] ? [dict get $groups $key budget] : {}}] $late_budget]]
  }
}

# Print the groups, worst budget slack first
proc cell {groups key field} {
  return [expr {[dict exists $groups $key $field] ? [format %.1f [dict get $groups $key $field]] : "-"}]
}
set table $out/budgets_${mode}_$corner.txt
set channel [open $table w]
set header [format "%-11s %-7s %-6s %5s %9s %9s %9s %9s %9s  %s" partition ports dir pins budget late early setup hold "worst port"]
puts $channel $header
puts "flat: $header"
set below 0
set rows {}
dict for {key values} $groups {
  set worst [expr {[dict exists $values late_slack] ? [dict get $values late_slack] : 1e9}]
  lappend rows [list $worst $key]
}
foreach row [lsort -real -index 0 $rows] {
  set key [lindex $row 1]
  lassign $key instance prefix direction
  set values [dict get $groups $key]
  if {![dict exists $values late_slack]} {
    set line [format "%-11s %-7s %-6s %5d   no timed port" $instance $prefix $direction [dict get $values pins]]
  } else {
    set line [format "%-11s %-7s %-6s %5d %9s %9s %9s %9s %9s  %s" $instance $prefix $direction \
      [dict get $values pins] [join [dict get $values budget] /] \
      [cell $groups $key late_slack] [cell $groups $key early_slack] \
      [cell $groups $key setup] [cell $groups $key hold] [dict get $values late_slack_port]]
    if {[dict get $values late_slack] < 0 || [dict get $values early_slack] < 0} {
      incr below
    }
  }
  foreach field {open constant} {
    if {[dict exists $values $field]} {
      append line "; [dict get $values $field] $field"
    }
  }
  puts $channel $line
  puts "flat: $line"
}
close $channel
if {![dict size $groups]} {
  flat_fail "no partition port with a budget found"
}
puts "flat: $below of [dict size $groups] port groups outside their budgets (reported, not judged), table in $table"
puts "flat: late and early are slacks against the budget in ps, setup and hold the worst flat path slack through the ports"

if {$failures} {
  puts "flat: $mode $corner FAIL, $failures findings, [expr {[clock seconds] - $started}] s"
  exit 1
}
puts "flat: $mode $corner PASS, [expr {[clock seconds] - $started}] s"
