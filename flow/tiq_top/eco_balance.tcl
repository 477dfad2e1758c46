# tiq_top clock balance on the routed wires

# The tree stage balances the groups of sinks on wires estimated from the
# placement. On the routed wires of commit 9eae101 the groups moved by -46 to
# +15 ps against that estimate, and the flat skew of core_clk came to 114.1 ps
# at SS. Here each group is moved toward the partitions' median by threshold
# swaps on its own delay buffers, which keep every wire in place. A swap one
# flavour slower (LVT to RVT) delays a BUFx2 by a few ps at SS, and one faster
# (LVT to SLVT) advances it.
source $::env(PROJECT_ROOT)/flow/tiq_top/balance.tcl

# Delay buffers that serve one group alone, from its pins upward
proc balance_chain {pins} {
  set chain {}
  set loads [get_pins $pins]
  while {1} {
    set net [lsort -unique [lmap load $loads {get_full_name [get_nets -of_objects $load]}]]
    if {[llength $net] != 1} break
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match clock_balance_* [get_full_name $cell]]} break
    set fed [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    if {[llength $fed] != [llength $loads]} break
    lappend chain [get_full_name $cell]
    set loads [balance_clock_input $cell]
  }
  return $chain
}

set groups [balance_groups]
balance_report $groups "routed"

# Aim at the median of the five partitions, which hold most of the registers
set partition_times [lsort -real [lmap inst {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_dispatch} {
  dict get $groups $inst/core_clk
}]]
set target [lindex $partition_times 2]
set tolerance 3.0
set hold_floor [expr {min([sta::worst_slack -min], 5.0)}]
set setup_floor [sta::worst_slack -max]
puts [format "balance: routed target %.1f ps, hold floor %.1f ps, setup floor %.1f ps" $target $hold_floor $setup_floor]

# Swap each group's delay buffers one at a time, from the one nearest its
# sinks, while the group is off the target by more than the tolerance. A swap
# that moves the group past the target by more than it was off, or that takes
# the worst hold slack under the floor or the worst setup slack under its
# value before this step, is put back and ends that group.
set swaps 0
set kept_back 0
dict for {pins time} $groups {
  set chain [balance_chain $pins]
  foreach buffer $chain {
    set off [expr {$time - $target}]
    if {abs($off) <= $tolerance} break
    set cell [get_cells $buffer]
    set master [get_property $cell ref_name]
    set way [expr {$off < 0 ? "later" : "earlier"}]

    # Keep the buffer that drives the sinks at least as strong as it was.
    # On the build of commit 911e857 the RVT BUFx2 left at dispatch's clock
    # pin gave it 65.1 ps of slew at TT, over sign-off's 60 ps.
    if {$way eq "later" && $buffer eq [lindex $chain 0]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} continue
    set order {R L SL}
    set index [expr {[lsearch $order $flavour] + ($way eq "later" ? -1 : 1)}]
    if {$index < 0 || $index > 2} continue
    set other $base[lindex $order $index]
    replace_cell $cell [lindex [get_lib_cells */$other] 0]
    set moved [dict get [balance_groups] $pins]
    if {abs($moved - $target) >= abs($off) || [sta::worst_slack -min] < $hold_floor \
          || [sta::worst_slack -max] < $setup_floor} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      incr kept_back
      break
    }
    set time $moved
    incr swaps
  }
}
set groups [balance_groups]
balance_report $groups "routed, $swaps delay buffers swapped, $kept_back put back"

# Count the port budgets from the balanced tree
# The swaps move the registers' mean clock arrival, by 16.4 ps at SS on the
# build of commit 8a6d4bf, and the budgets would still count from the register
# chosen before them. That one lay 18.6 ps before the new mean, so every path
# from a die pin read that much better here than in sign-off.
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
