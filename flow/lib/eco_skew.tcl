# Useful skew by threshold swaps on the clock tree
#
# Sourced by flow/lib/eco.tcl once the routed wires are read at each corner.
# A clock buffer of the tree swapped between RVT, LVT and SLVT keeps its
# footprint and pins, so its wires stay. A slower buffer clocks its registers
# later, which gives the paths into them more time and the paths out of them
# less; a faster one does the opposite. A swap is kept only if the total
# negative setup slack falls, the worst setup slack doesn't fall, and the
# worst hold slack stays at or above the lower of its value before this phase
# and the hold margin.
#
# Dispatch's second route missed setup by 36.9 ps on paths whose capturing
# registers were clocked 35 ps before their launching ones (the input buffer's
# entries and the output slots on early leaves, steering's room flags on a
# late one), within one tree built to balance.

# The flavour one step slower or faster, or nothing at the end of the range
proc skew_flavour {master way} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($way eq "later" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $base[lindex $order $index]
}

proc skew_state {} {
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Clock buffer that drives a register's clock pin, and the buffer before it
proc skew_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} { return "" }
  return [get_full_name $cell]
}

proc skew_chain {reg} {
  set chain {}
  set pins [get_pins -quiet -of_objects [get_cells -quiet $reg] -filter "is_clock == 1"]
  if {[llength $pins] != 1} { return {} }
  set leaf [skew_driver $pins]
  if {$leaf eq ""} { return {} }
  lappend chain $leaf
  set parent [skew_driver [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]]
  if {$parent ne ""} { lappend chain $parent }
  return $chain
}

# Ends of the failing paths: the capturing register's clock buffers may clock
# it later, the launching register's earlier. Paths are gathered before any
# swap, since a timing query while paths are held stopped OpenROAD before.
proc skew_moves {} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set end [get_cells -quiet -of_objects [get_property $path endpoint]]
    set start {}
    catch {set start [get_cells -quiet -of_objects [get_property $path startpoint]]}
    lappend ends [list [expr {[llength $end] ? [get_full_name $end] : ""}] \
      [expr {[llength $start] ? [get_full_name $start] : ""}]]
  }
  set moves {}
  foreach pair $ends {
    lassign $pair end start
    if {$end ne ""} {
      foreach buffer [skew_chain $end] { dict set moves "$buffer later" 1 }
    }
    if {$start ne ""} {
      foreach buffer [skew_chain $start] { dict set moves "$buffer earlier" 1 }
    }
  }
  return [dict keys $moves]
}

# The swaps aim past zero: the cluster's ECO stopped on its own extraction with
# +1.0 ps, which sign-off's read as -0.8 ps on the same path. For this phase
# the setup uncertainty of each clock is raised by the margin, read from the
# level's constraints, and put back after it.
# At most ten rounds and 5,000 trials in all, each trial being one timing
# update, so that the stage's length stays bounded and repeats. A round that
# raises the worst slack by less than 0.5 ps ends the phase: on dispatch a
# trial takes about 6 s, and after its second round the rounds kept 4 swaps
# or fewer and moved the worst slack by 0.1 ps or nothing, at about 12
# minutes a round.
set skew_rounds 10
set skew_trials 5000
set skew_margin 4
set skew_uncertainty {}
set sdc_file [open $::env(PROJECT_SDC)]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+([A-Za-z_0-9]+)\]} \
         $line -> value clock]} {
    dict set skew_uncertainty $clock $value
  }
}
close $sdc_file
if {![dict size $skew_uncertainty]} {
  error "eco: skew, no setup uncertainty found in $::env(PROJECT_SDC)"
}
dict for {clock value} $skew_uncertainty {
  set_clock_uncertainty -setup [expr {$value + $skew_margin}] [get_clocks $clock]
}

lassign [skew_state] wns tns whs
set hold_floor [expr {min($whs, $hold_margin)}]
puts "eco: skew with $skew_margin ps more uncertainty, worst slack [format %.1f $wns] ps, tns [format %.1f $tns] ps, hold [format %.1f $whs] ps"
set skew_kept {}
set trials 0
for {set round 1} {$round <= $skew_rounds && $wns < 0 && $trials < $skew_trials} {incr round} {
  set moves [skew_moves]
  set kept 0
  set round_start $wns
  foreach move $moves {
    if {$trials >= $skew_trials} break
    lassign $move buffer way
    set cell [get_cells $buffer]
    set master [get_property $cell ref_name]
    set other [skew_flavour $master $way]
    if {$other eq ""} continue
    incr trials
    replace_cell $cell [lindex [get_lib_cells */$other] 0]
    lassign [skew_state] new_wns new_tns new_whs
    if {$new_tns > $tns && $new_wns >= $wns && $new_whs >= $hold_floor} {
      set wns $new_wns
      set tns $new_tns
      set whs $new_whs
      dict set skew_kept $buffer $other
      incr kept
    } else {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }
  puts "eco: skew round $round ([clock format [clock seconds] -format %T]), [llength $moves] clock buffer moves tried, $kept kept; worst slack [format %.1f $wns] ps, tns [format %.1f $tns] ps, hold [format %.1f $whs] ps"
  if {!$kept || $wns - $round_start < 0.5} break
}
dict for {clock value} $skew_uncertainty {
  set_clock_uncertainty -setup $value [get_clocks $clock]
}
puts "eco: skew, [dict size $skew_kept] clock buffers swapped in $trials trials; worst slack [format %.1f [sta::worst_slack -max]] ps with the constraints' uncertainty"
