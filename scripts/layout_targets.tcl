# Layout targets of each level

# The calling script sets check_tag, the prefix of its report lines.
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "$::check_tag: FAIL $message"
}

proc pass {message} {
  puts "$::check_tag: PASS $message"
}

# Utilization in percent, pin edges by port pattern, pin layers where an edge
# differs from M5 north and south and M4 west and east, macro orientation and
# corner by the issue port they feed, and the top's outline and channels.
# The outline may lie 0.15 off 3:1 (5%), because its width follows the
# partitions' synthesized areas and its height the strips' wire counts, and
# both move with every resynthesis.
set targets {
  tiq_cluster {
    utilization 48
    pins {
      north {dq_* da_* qc_* fl_* core_clk rst_n}
      south {iss_* res_* ld_* lc_* rg_* pe_* cl_id*}
      west {scan_en scan_in*}
      east {scan_out*}
    }
    macros {iss_p0 {MY west} iss_p1 {R0 east}}
  }
  tiq_dispatch {
    utilization 52
    pins {
      north {dq_* da_* qc_* rn_* fl_* cs_* pe_* core_clk rst_n}
      west {scan_en scan_in*}
      east {scan_out*}
    }
    layers {north {M5 M3}}
    macros {}
  }
  tiq_top {
    pins {
      north {rn_* fl_* core_clk rst_n}
      south {iss_* res_* ld_*}
      west {cfg_* scan_*}
    }
    aspect {3.0 0.15}
    channel 12.0
    partitions {tiq_cluster 4 tiq_dispatch 1}
  }
}

# Check utilization of the core by cells, taps and macros. Fill and decap
# cells (LEF class CORE SPACER) are left out.
proc check_utilization {block target} {
  set unit [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $unit / $unit}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $unit / $unit}]
  }
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set wanted [dict get $target utilization]
  set figures [format "%.1f%% (%.0f of %.0f um2)" $utilization $cell_area $core_area]
  if {abs($utilization - $wanted) > 3.0} {
    fail "utilization $figures, target $wanted% within 3 points"
  } else {
    pass "utilization $figures for a target of $wanted%"
  }
}

# Check that every signal port sits on its edge and on a layer of that edge
proc check_pin_edges {block target} {
  set die [$block getDieArea]
  set misplaced 0
  set counted 0
  dict for {edge patterns} [dict get $target pins] {
    set layers [expr {$edge in {north south} ? "M5" : "M4"}]
    if {[dict exists $target layers $edge]} {
      set layers [dict get $target layers $edge]
    }
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[$term getSigType] in {POWER GROUND}} continue
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} continue
      incr counted
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          set side [switch $edge {
            north { expr {[$box yMax] == [$die yMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
            west  { expr {[$box xMin] == [$die xMin]} }
            east  { expr {[$box xMax] == [$die xMax]} }
          }]
          if {!$side || [[$box getTechLayer] getName] ni $layers} {
            incr misplaced
            if {$misplaced <= 5} {
              fail "$name is not on the $edge edge on [join $layers { or }]"
            }
          }
        }
      }
    }
  }
  set signals 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$counted != $signals} {
    fail "[expr {$signals - $counted}] ports have no side in the targets"
  } elseif {$misplaced == 0} {
    pass "all $counted ports on their edges"
  } elseif {$misplaced > 5} {
    fail "$misplaced pin shapes off their edge or layer in all"
  }
}
