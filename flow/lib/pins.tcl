# Pin placement along partition edges

# Track offset and pitch of each pin layer, as the platform makes them
array set ::pin_track {
  M3 {0.009 0.036}
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
}

# Spread ports evenly over a stretch of one edge, in the order given.
# Successive pins take the layers in turn, each pin on a track of its layer.
proc place_edge_pins {edge from_um to_um ports {layers {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($unit)}]
  set height [expr {[$die yMax] / double($unit)}]
  if {![llength $layers]} {
    set layers [expr {$edge in {north south} ? "M5" : "M4"}]
  }

  # Expand bus names into bits, keeping the order given
  set names {}
  foreach pattern $ports {
    set matched [lsort -dictionary [lmap term [$block getBTerms] {
      set name [$term getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} {
      error "pins: $pattern matches no port"
    }
    lappend names {*}$matched
  }
  set count [llength $names]
  set step [expr {($to_um - $from_um) / double($count)}]

  # Place each pin at the centre of its share, snapped to a track of its layer
  set index 0
  set taken {}
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign $::pin_track($layer) offset pitch
    set along [expr {$from_um + ($index + 0.5) * $step}]
    set track [expr {round(($along - $offset) / $pitch)}]
    if {[dict exists $taken $layer $track]} {
      error "pins: $count pins do not fit between $from_um and $to_um um on the $edge edge"
    }
    dict set taken $layer $track 1
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      north { set location [list $along $height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
    }
    set size [expr {$edge in {north south} ? {0.024 0.240} : {0.240 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge from $from_um to $to_um um on [join $layers /]"
}

# Fail when a port was left without a place
proc check_all_pins_placed {} {
  set missing {}
  foreach term [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach pin [$term getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$term getName]
    }
  }
  if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place, for example [lrange $missing 0 4]"
  }
}
