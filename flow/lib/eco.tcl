# Setup ECO on the routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Extract the routed wires in a session of its own, then read them at each
# corner. Extraction rewrites the database's wires, and a database written
# after it lost 7 M2 wires in the GDS.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the constraints with the tree built, as the tree's repair did
# The wires are read first, as sign-off reads them. The port budgets count from
# the register whose clock arrival is nearest the mean when the SDC is read,
# and without wires that register's routed arrival lies off the mean.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Read the wires again, since a net timed before set_load keeps its old model
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# Balance a level's tree on the routed wires where the level has a script for it
set balance $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/eco_balance.tcl
if {[file exists $balance]} {
  source $balance
}

# Note each cell's master and place, fillers aside
proc logic_insts {block} {
  lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} continue
    set inst
  }
}
set before {}
foreach inst [logic_insts $block] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap threshold flavours on the failing paths
# Cells of one function share their footprint and pins across LVT, RVT and
# SLVT, so a swap leaves every wire in place. The swaps are made here, not by
# repair_timing: its swap stops the session (signal 11 in
# GlobalRouter::addDirtyNet) unless the global router is set up, and once it
# is, every net at a swapped cell loses its wires (531 opens in sign-off's LVS).
# Three paths an endpoint are taken, since one left the second-worst paths of
# dispatch's steering with LVT cells after eight rounds. A cell on a path with
# less than the hold margin keeps its flavour, so that the swaps leave hold alone.
# Clock gates keep theirs too, since a faster gate moves its registers' clock.
set margin 10
set hold_margin 5
set kept_for_hold {}
for {set round 1} {$round <= 12} {incr round} {

  # Gather the cells of the failing paths first. Asking for hold slack while
  # the paths are held stops the session (signal 6 in Properties::getProperty).
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 \
                  -endpoint_path_count 3 -slack_max $margin] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst]} {
        dict set found [get_full_name $inst] 1
      }
    }
  }

  # Choose the swaps
  set cells {}
  foreach name [dict keys $found] {
    if {[dict exists $kept_for_hold $name]} continue
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} continue
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    set hold [tcl::mathfunc::min 0.0 {*}[lmap pin [get_pins -of_objects $inst] {
      set slack [get_property $pin slack_min]
      expr {[string is double -strict $slack] ? $slack - $hold_margin : 0.0}
    }]]
    if {$hold < 0} {
      dict set kept_for_hold $name 1
      continue
    }
    dict set cells $name $faster
  }
  if {![dict size $cells]} break
  dict for {name faster} $cells {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
  }
  puts "eco: round $round, [dict size $cells] cells to SLVT, worst slack [format %.1f [sta::worst_slack -max]] ps"
}
puts "eco: [dict size $kept_for_hold] cells kept for hold"

if {![design_is_routed]} {
  error "eco: nets lost their wires"
}

# The stage stops where hold fails. ECO_HOLD_FLOOR, in ps, is there only to
# see the guard fail on a routed level that meets hold; the flow leaves it at 0.
proc eco_hold_guard {after} {
  set floor 0.0
  if {[info exists ::env(ECO_HOLD_FLOOR)] && $::env(ECO_HOLD_FLOOR) ne ""} {
    set floor $::env(ECO_HOLD_FLOOR)
    if {![string is double -strict $floor] || $floor < 0} {
      error "eco: ECO_HOLD_FLOOR must be a number of ps at or above 0, not '$floor'"
    }
  }
  set hold [sta::worst_slack -min]
  if {$hold < $floor} {
    error "eco: hold slack [format %.1f $hold] ps after $after, under [format %.1f $floor] ps"
  }
  puts "eco: hold slack [format %.1f $hold] ps after $after"
}

# Faster cells shorten hold paths too: dispatch's hold fell from +7.3 to +1.0 ps
eco_hold_guard "the threshold swaps"

# Clock the failing paths' ends apart by swaps on the clock tree's buffers
source $::env(PROJECT_ROOT)/flow/lib/eco_skew.tcl
eco_hold_guard "the clock swaps"

# Count the changes
if {[dict size $before] != [llength [logic_insts $block]]} {
  error "eco: the cell count changed from [dict size $before] to [llength [logic_insts $block]]"
}
set swapped 0
foreach inst [logic_insts $block] {
  lassign [dict get $before [$inst getName]] old location
  set new [[$inst getMaster] getName]
  if {$location ne [$inst getLocation]} {
    error "eco: [$inst getName] moved"
  }
  if {$old eq $new} continue
  if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
    error "eco: [$inst getName] changed from $old to $new"
  }
  incr swapped
}
puts "eco: $swapped cells swapped to another threshold flavour"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

write_db $::env(RESULTS_DIR)/5_route.odb
