# Mean clock insertion of a partition

# The top balances each partition's clock pin by the mean arrival at the
# partition's registers and macros. The timing model gives only the earliest
# and latest ones, and on the routed cluster their midpoint was 15 ps under
# the mean (268.4 against 283.4 ps at SS), which put the clusters' registers
# that much after the top's.
set design $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
# The views' constraints, which leave out the ports' driving cell
read_sdc $out/${design}_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Average the late arrival at every clock pin of core_clk
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    error "insertion: no core_clk arrival at [get_full_name $pin]"
  }
  set total [expr {$total + $time}]
  incr count
}
if {$count == 0} {
  error "insertion: $design has no core_clk clock pins"
}
set mean [expr {$total / $count}]
set channel [open $out/${design}_insertion.txt w]
puts $channel [format "%.1f %d" $mean $count]
close $channel
puts [format "insertion: %s mean core_clk insertion %.1f ps at SS over %d clock pins" $design $mean $count]
