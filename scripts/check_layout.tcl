# Layout target check of a final level

set check_tag layout
source [file join [file dirname [file normalize [info script]]] layout_targets.tcl]
if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  fail "no readable database in LAYOUT_ODB"
  exit 1
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set level [$block getName]
set unit [$block getDbUnitsPerMicron]
puts "layout: $level from $::env(LAYOUT_ODB)"
if {![dict exists $targets $level]} {
  fail "no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set die [$block getDieArea]

# Check utilization and pin edges
if {[dict exists $target utilization]} {
  check_utilization $block $target
}
check_pin_edges $block $target

# Check that each cluster's die pins lie below that cluster
proc check_pins_below {block} {
  set wrong 0
  set counted 0
  for {set k 0} {$k < 4} {incr k} {
    set cluster [$block findInst u_cluster$k]
    if {$cluster eq "NULL"} {
      fail "u_cluster$k not found"
      continue
    }
    set outline [$cluster getBBox]
    foreach term [$block getBTerms] {
      if {![regexp "^(iss|res|ld)_c${k}_" [$term getName]]} continue
      incr counted
      foreach pin [$term getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] < [$outline xMin] || [$box xMax] > [$outline xMax]} {
          incr wrong
          if {$wrong <= 5} {
            fail "[$term getName] is not below u_cluster$k"
          }
        }
      }
    }
  }
  if {$counted == 0} {
    fail "no issue, result or load pins of a cluster found"
  } elseif {$wrong == 0} {
    pass "all $counted issue, result and load pins below their clusters"
  }
}

if {$level eq "tiq_top"} {
  check_pins_below $block
}

# Check the outline's aspect ratio
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] ratio tolerance
  set width [expr {[$die dx] / double($unit)}]
  set height [expr {[$die dy] / double($unit)}]
  set aspect [expr {$width / $height}]
  set figures [format "%.3f x %.3f um, %.2f:1" $width $height $aspect]
  if {abs($aspect - $ratio) > $tolerance} {
    fail "outline $figures, target $ratio:1 within $tolerance"
  } else {
    pass "outline $figures for a target of $ratio:1 within $tolerance"
  }
}

# Find the partitions by their masters
proc find_partitions {block wanted} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [dict exists $wanted $master]} {
      dict lappend found $master $inst
    }
  }
  dict for {master count} $wanted {
    set placed [expr {[dict exists $found $master] ? [llength [dict get $found $master]] : 0}]
    if {$placed != $count} {
      fail "$placed instances of $master, $count expected"
    }
  }
  set ordered [lsort -integer -index 0 [lmap inst [concat {*}[dict values $found]] {
    list [[$inst getBBox] xMin] $inst
  }]]
  return [lmap entry $ordered {lindex $entry 1}]
}

# Count the top's standard cells inside a box
proc cells_inside {block xmin ymin xmax ymax} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
      incr count
    }
  }
  return $count
}

# Check each channel between facing partitions
if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  set partitions [find_partitions $block [dict get $target partitions]]
  set channels 0
  set widest 0.0
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach direction {east north} {
      set nearest ""
      set gap 0
      foreach other $partitions {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {$direction eq "east"} {
          set facing [expr {[$near yMin] < [$box yMax] && [$box yMin] < [$near yMax] && [$near xMin] >= [$box xMax]}]
          set distance [expr {[$near xMin] - [$box xMax]}]
        } else {
          set facing [expr {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] >= [$box yMax]}]
          set distance [expr {[$near yMin] - [$box yMax]}]
        }
        if {$facing && ($nearest eq "" || $distance < $gap)} {
          set nearest $other
          set gap $distance
        }
      }
      if {$nearest eq ""} continue
      incr channels
      set near [$nearest getBBox]
      if {$direction eq "east"} {
        set inside [cells_inside $block [$box xMax] [expr {max([$box yMin], [$near yMin])}] \
          [$near xMin] [expr {min([$box yMax], [$near yMax])}]]
      } else {
        set inside [cells_inside $block [expr {max([$box xMin], [$near xMin])}] [$box yMax] \
          [expr {min([$box xMax], [$near xMax])}] [$near yMin]]
      }
      set width [expr {$gap / double($unit)}]
      set widest [expr {max($widest, $width)}]
      set figures [format "channel %s to %s %.3f um wide, %d cells in it" \
        [$inst getName] [$nearest getName] $width $inside]
      if {$width > $limit} {
        fail "$figures, limit $limit um"
      } else {
        puts "layout: $figures"
      }
    }
  }
  if {$channels == 0} {
    fail "no channel found between [llength $partitions] partitions"
  } elseif {$widest <= $limit} {
    pass [format "%d channels, widest %.3f um, limit %.1f um" $channels $widest $limit]
  }
}

# Check the SLVT share of standard cells. Fill, decap and taps are left out
# because they have no threshold to choose.
set cells 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
}
if {$cells == 0} {
  fail "no standard cells found"
} else {
  set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
  set share [expr {100.0 * $slvt / $cells}]
  set counts [join [lmap {flavour count} $flavours {list $flavour $count}] {, }]
  if {$share > 28.0} {
    fail [format "SLVT %.1f%% of %d cells (%s), limit 28%%" $share $cells $counts]
  } else {
    pass [format "SLVT %.1f%% of %d cells (%s), limit 28%%" $share $cells $counts]
  }
}

if {$failures} {
  puts "layout: $level FAIL, $failures findings"
  exit 1
}
puts "layout: $level PASS"
