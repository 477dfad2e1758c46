# tiq_top clock groups

# Mean clock insertion of a partition at SS, in ps, from its routed database
# (flow/lib/insertion.tcl). The timing model gives only the earliest and latest
# insertion, whose midpoint was 15 ps under the cluster's mean.
proc balance_insertion {master} {
  set file $::env(PROJECT_ROOT)/build/views/${master}_insertion.txt
  if {![file exists $file]} {
    error "balance: no mean insertion of $master in $file"
  }
  set channel [open $file]
  set fields [split [string trim [read $channel]]]
  close $channel
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 0]]} {
    error "balance: $file holds '[join $fields]', not a time and a count"
  }
  return [lindex $fields 0]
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
    set pin [get_pins $inst/core_clk]
    # The mean insertion was timed at the late derate, like the arrival
    dict set found $inst/core_clk [expr {[balance_arrival $pin] + [balance_insertion $master]}]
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
