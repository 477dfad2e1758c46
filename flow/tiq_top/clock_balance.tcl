# tiq_top clock balance

# The tree builder balances the partitions' clock pins against the top's
# registers only coarsely: with the partitions' own insertion counted, their
# registers came 70 to 170 ps before the top's, and the top's leaf groups
# spread over 115 ps along the strips. Each round below delays by one buffer
# every group of sinks that is early against the latest group: the registers
# behind one leaf driver, or the registers inside one partition.

source $::env(PROJECT_ROOT)/flow/tiq_top/balance.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set groups [balance_groups]
balance_report $groups "after the tree"

# Delay each early group by a buffer a round, toward the latest group as
# the tree left it. A BUFx2 there adds about 18 ps at SS, so a group stops
# within half of that on either side. A target that followed the latest
# group crept up 8 ps a round, from the groups that a buffer took past it.
# The first buffer of a group drives its registers or a partition's clock
# pin, so it is a BUFx4f: a BUFx2 there gave the ring's registers a clock slew
# of 73 ps at TT (sign-off's limit is 60 ps), on 15 fF, and dispatch's pin 65 ps.
# Later rounds delay that buffer's input with BUFx2s.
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
    set cell BUFx4f_ASAP7_75t_L
    if {[llength $loads] == 1} {
      set master [get_lib_cells -of_objects [get_cells -of_objects $loads]]
      if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set cell BUFx2_ASAP7_75t_L
      }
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
