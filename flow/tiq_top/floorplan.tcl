# tiq_top partitions and pins

source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

# The flow sources this file inside a procedure, so the procedures below
# share these variables as globals.
global die_width die_height taken

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($unit)}]
set die_height [expr {[[$block getDieArea] yMax] / double($unit)}]

# Place the partitions in one row from west to east, after the top column.
# Origins are multiples of 0.432 um in x and 2.16 um in y, so that the
# partitions' M3, M4 and M5 pins stand on the top's tracks.
set column 15.0
set channel 4.0
set south 12.96
set x [expr {$column + $channel}]
foreach name {u_cluster0 u_cluster1 u_dispatch u_cluster2 u_cluster3} {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
  place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set width [expr {[$master getWidth] / double($unit)}]
  set height [expr {[$master getHeight] / double($unit)}]
  puts [format "floorplan: %-10s %-12s at %8.3f %6.3f um, %.3f x %.3f um" \
    $name [$master getName] $x $south $width $height]
  set x [expr {$x + $width + $channel}]
}

# Check that the row and the north strip fit the die
if {$x > $die_width + 1e-6} {
  error "floorplan: the row needs [format %.3f $x] um, the die is $die_width um wide"
}
set north [expr {$die_height - $south - $height}]
if {$north < 24.0} {
  error "floorplan: the north strip is [format %.2f $north] um high, it needs 24 um"
}
puts [format "floorplan: die %.3f x %.3f um, south strip %.2f um, north strip %.2f um" \
  $die_width $die_height $south $north]

# Place a port on the die edge straight across from a partition pin, on the
# nearest free track of the layer
set taken {}

proc place_across {port iterm edge layer} {
  global taken die_width die_height
  lassign $::pin_track($layer) offset pitch
  set box [$iterm getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {north south}} {
    set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  } else {
    set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  }
  set track [expr {round(($along - $offset) / $pitch)}]
  set shift 0
  while {[dict exists $taken $edge,$layer [expr {$track + $shift}]]} {
    set shift [expr {$shift > 0 ? -$shift : 1 - $shift}]
  }
  incr track $shift
  dict set taken $edge,$layer $track 1
  set along [expr {$offset + $track * $pitch}]
  switch $edge {
    north { set location [list $along $die_height] }
    south { set location [list $along 0] }
    west  { set location [list 0 $along] }
  }
  set size [expr {$edge in {north south} ? {0.024 0.240} : {0.240 0.024}}]
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# Place ports across from the partition pins that their nets reach
proc place_across_nets {patterns edge layer} {
  set count 0
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set pin ""
    foreach iterm [[$term getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
    }
    if {$pin eq ""} {
      error "pins: $name reaches no partition pin"
    }
    place_across $name $pin $edge $layer
    incr count
  }
  if {!$count} {
    error "pins: $patterns match no port"
  }
  puts "pins: $count on the $edge edge across from their partition pins ([join $patterns])"
}

# North: the rename link straight above dispatch's pins
place_across_nets {rn_valid* rn_uop* rn_credit*} north M5

# North: flush, clock and reset above dispatch's own pins of those names, at
# the centre, where the flush stage drives every partition
set dispatch [$block findInst u_dispatch]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match fl_* $name] && $name ni {core_clk rst_n}} continue
  place_across $name [$dispatch findITerm $name] north M5
}
puts "pins: flush, core_clk and rst_n above dispatch"

# South: each cluster's issue ports, result tags and load grant right below it
for {set k 0} {$k < 4} {incr k} {
  place_across_nets [list iss_c${k}_* res_c${k}_* ld_c${k}_grant*] south M5
}

# South: each load cancel below its cluster's qualified cancel, for top_cancel
for {set k 0} {$k < 4} {incr k} {
  set cluster [$block findInst u_cluster$k]
  foreach term [$block getBTerms] {
    if {![string match ld_c${k}_cancel* [$term getName]]} continue
    place_across [$term getName] [$cluster findITerm lc_cancel] south M5
  }
}
puts "pins: load cancels below each cluster's lc_cancel"

# West: scan chains level with their entry into C0, the register port in the
# south corner, the chain ends in the north corner
place_across_nets {scan_en {scan_in\[[0-7]\]}} west M4
place_edge_pins west 2.0 34.0 {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
place_edge_pins west 156.0 [expr {$die_height - 2.0}] {{scan_in\[8\]} scan_out*}

check_all_pins_placed
