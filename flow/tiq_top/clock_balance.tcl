# tiq_top clock balance

# The tree builder balances the partitions' clock pins against the top's
# registers only coarsely: with the partitions' own insertion counted, their
# registers came 70 to 170 ps before the top's, and the top's leaf groups
# spread over 115 ps along the strips. Each round below delays by one buffer
# every group of sinks that is early against the latest group: the registers
# behind one leaf driver, or the registers inside one partition.

# Read a partition's clock insertion at core_clk from its slow model, in ps.
# The model gives it as min_ and max_clock_tree_path arcs on the clock pin.
proc balance_insertion {lib} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit]} {
    error "balance: no time_unit in $lib"
  }
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  set found {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} continue
    if {$kind ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set found $kind [expr {$value * $scale}]
      set kind ""
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "balance: no clock tree path in $lib"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# Late arrival of core_clk at a pin, or an error where none arrives
proc balance_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    error "balance: no core_clk arrival at [get_full_name $pin]"
  }
  return $time
}

# Clock input of a tree cell: CLK of a clock gate, else its only input
proc balance_clock_input {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $pin]} {
    return $pin
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    error "balance: [get_full_name $cell] has [llength $inputs] inputs"
  }
  return $inputs
}

# Groups of sinks, each with the pins where a delay buffer goes and the late
# arrival of its registers: the registers behind each leaf driver of the
# top, and each partition's clock pin with its own insertion added. A driver
# that also feeds other clock cells (a long-wire buffer of the tree, say) is
# not delayed as a whole, since that would move every group below it: its
# registers alone get the buffer. In the tree stage of commit 9568d40 the
# groups below such drivers were pushed up to 63 ps past the latest one, and
# the flush stage's registers there began the hold repair 143 ps short.
proc balance_groups {} {
  set groups {}
  set members {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {tiq_cluster tiq_dispatch}} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "balance: the clock of [get_full_name $pin] has [llength $driver] drivers"
    }
    dict lappend groups [get_full_name $driver] [balance_arrival $pin]
    dict lappend members [get_full_name $driver] [get_full_name $pin]
  }
  set found {}
  dict for {driver times} $groups {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
    set sinks [dict get $members $driver]
    if {[llength $loads] == [llength $sinks]} {
      set where [get_full_name [balance_clock_input [get_cells -of_objects [get_pins $driver]]]]
    } else {
      set where $sinks
    }
    dict set found $where [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach inst {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_dispatch} {
    set master [get_property [get_cells $inst] ref_name]
    set inside [balance_insertion $::env(PROJECT_ROOT)/build/views/${master}_slow.lib]
    set pin [get_pins $inst/core_clk]
    # The model's insertion is taken at the late derate, like the arrival
    dict set found $inst/core_clk [expr {[balance_arrival $pin] + 1.05 * $inside}]
  }
  return $found
}

# Report the groups' spread
proc balance_report {groups label} {
  set times [lsort -real [dict values $groups]]
  set partitions [lmap inst {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_dispatch} {
    format %.1f [dict get $groups $inst/core_clk]
  }]
  puts [format "balance: %s, %d groups from %.1f to %.1f ps, partitions %s" \
    $label [llength $times] [lindex $times 0] [lindex $times end] [join $partitions {, }]]
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set groups [balance_groups]
balance_report $groups "after the tree"

# Delay each early group by a buffer a round, toward the latest group as
# the tree left it. A BUFx2 there adds about 18 ps at SS, so a group stops
# within half of that on either side. A target that followed the latest
# group crept up 8 ps a round, from the groups that a buffer took past it.
set cell BUFx2_ASAP7_75t_L
set target [tcl::mathfunc::max {*}[dict values $groups]]
set added 0
for {set round 1} {$round <= 16} {incr round} {
  set moved 0
  dict for {pins time} $groups {
    if {$target - $time < 9.0} continue
    set loads [get_pins $pins]
    set net [lsort -unique [lmap load $loads {get_full_name [get_nets -of_objects $load]}]]
    if {[llength $net] != 1} {
      error "balance: the group at [lindex $pins 0] spans [llength $net] nets"
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -buffer_name clock_balance_$added
    incr added
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
  set groups [balance_groups]
  balance_report $groups "round $round, $moved buffers, target [format %.1f $target] ps"
}
puts "balance: $added delay buffers in the tree"
