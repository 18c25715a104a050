# ============================================================================
# pin_rows.tcl  Port rows on die edges, on tracks
# ============================================================================

# Ports of one group in bus order: scalars first, then each bus from bit 0.
proc ports_in_order {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> bus bit
        lappend group [list $bus [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -index 1 -integer [lsort -index 0 $group]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# Supply straps that pins of a layer must leave free, as a dict from layer
# to {pitch from to}: no pin centre lies from 'from' to 'to' in any period
# of 'pitch' along the edge. A pin on a strap's track would keep the strap
# off the edge, and the rails under it off the grid.
set ::pin_keepout {}

proc track_free {layer along} {
  if {![dict exists $::pin_keepout $layer]} {
    return 1
  }
  lassign [dict get $::pin_keepout $layer] pitch from to
  set phase [expr {fmod($along, $pitch)}]
  return [expr {$phase < $from || $phase > $to}]
}

# Pin depth into the die by layer, as a dict from layer to microns. A layer
# not named takes the least pin that its area rule allows.
set ::pin_depth {}

# Places ports along an edge (bottom, top, left or right) from a start
# coordinate, one every step tracks of the layer across the edge, passing
# over the tracks that a keep-out holds free.
proc place_pin_row {ports edge layer start step} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid  [$block findTrackGrid $tech_layer]
  set size  {}
  if {[dict exists $::pin_depth $layer]} {
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set depth [dict get $::pin_depth $layer]
    set size  [expr {$edge in {bottom top} ? [list $width $depth] : [list $depth $width]}]
  }
  if {$edge in {bottom top}} {
    set offset [expr {double([lindex [$grid getGridPatternX 0] 0]) / $dbu}]
    set pitch  [expr {double([lindex [$grid getGridPatternX 0] 2]) / $dbu}]
  } else {
    set offset [expr {double([lindex [$grid getGridPatternY 0] 0]) / $dbu}]
    set pitch  [expr {double([lindex [$grid getGridPatternY 0] 2]) / $dbu}]
  }
  set track [expr {int(ceil(($start - $offset) / $pitch - 1e-6))}]
  foreach port $ports {
    while {![track_free $layer [expr {$offset + $track * $pitch}]]} {
      incr track
    }
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      bottom { set location [list $along 0] }
      top    { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
      left   { set location [list 0 $along] }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
    }
    if {[llength $size]} {
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
    incr track $step
  }
  return [expr {$offset + $track * $pitch}]
}

# Length of a row of n ports, one every step tracks, with the share of the
# edge that a keep-out holds free added.
proc pin_row_length {count layer step} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set length [expr {$count * $step * double([$tech_layer getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[dict exists $::pin_keepout $layer]} {
    lassign [dict get $::pin_keepout $layer] pitch from to
    set length [expr {$length * $pitch / ($pitch - ($to - $from))}]
  }
  return $length
}

# Keeps a level's own wires off the given layers over each pin of an edge,
# in a window as deep as the pin and margin wider on either side, so that
# the level above can drop a via onto the pin. The windows are routing
# obstructions and hold no metal. They are made after the power grid,
# since pdngen cuts wide straps a wide spacing short of any obstruction.
proc clear_pin_access {edge pin_layer layers margin} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set side  [expr {round($margin * $dbu)}]
  set count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pin_layer} {
          continue
        }
        switch $edge {
          bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
          top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
          default { error "clear_pin_access takes the bottom or top edge, not $edge" }
        }
        if {!$on_edge} {
          continue
        }
        foreach layer $layers {
          odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {[$box xMin] - $side}] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]
        }
        incr count
      }
    }
  }
  puts "Pin access: $count $pin_layer pins on the $edge edge, $layers kept clear"
}

# Fails if any port is left without a place.
proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "ports without a place: [lrange $loose 0 9]"
  }
}
