# ============================================================================
# regions.tcl  Regions for the ring's edge registers
# ============================================================================

source $::env(FLOW_DIR)/ring_stop/plan.tcl

# R1 of each lane and the edge response registers meet the ring and response
# input budgets only beside their short edge, so they are held in the end
# regions: the clockwise R1 and the west response at the west edge, and the
# mirror image at the east edge. The regions hold their members through
# global placement only: legalize.tcl drops them once the members are
# placed, since the legalizer and the tree builder keep every other cell
# out of a region, inclusive or not.
#
# R3 cannot sit at the edge. Its slot is decided at R2 in the centre column
# in the same cycle, from the slices' rx_hold, and with R3 in the end region
# that path missed by 96 ps. Left free, R3 settled next to R2 and the path
# to the ring output missed by 67 ps. From R2 to the port is about 375 um of
# spine: the insertion path has about 165 ps for wire and the output path
# about 300 ps, so R3 is held in the stretch of spine from a quarter to 0.6
# of the way from the centre column to the edge.

proc hold_in_region {name x_min y_min x_max y_max patterns} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach pattern $patterns {
    set found 0
    foreach inst [$block getInsts] {
      if {[regexp "^$pattern" [$inst getName]]} {
        $group addInst $inst
        incr found
      }
    }
    if {!$found} {
      error "region $name: no instance matches $pattern"
    }
  }
  puts "Region $name: [llength [$group getInsts]] instances"
}

# Registers of the patterns with the single-fanout gates that feed their D
# pins, up to depth levels back, held in a region of their own, so that
# the region holds a register's input logic as well as the register. A
# register that already belongs to a region (R3) gives only its gates.
proc hold_cones_in_region {name x_min y_min x_max y_max patterns depth} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set gates 0
  foreach inst [$block getInsts] {
    set hit 0
    foreach pattern $patterns {
      if {[regexp "^$pattern" [$inst getName]]} { set hit 1; break }
    }
    if {!$hit} continue
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    incr registers
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    set frontier [list [$d getNet]]
    for {set level 0} {$level < $depth} {incr level} {
      set next {}
      foreach net $frontier {
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          if {[[$driver getMaster] isSequential] || [$driver getGroup] ne "NULL"} continue
          $group addInst $driver
          incr gates
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  if {!$registers} {
    error "region $name: no instance matches $patterns"
  }
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Region %s: %d registers and %d gates, %.1f um2 of cells in %.1f um2" \
    $name $registers $gates $area [expr {($x_max - $x_min) * ($y_max - $y_min)}]]
}

hold_in_region west_end 0 0 $end_width $strip_height {
  {u_cw_lane\.(r1_|u_r1_gate)}
  {u_cresp\.(west_|u_west_gate)}
}
hold_in_region east_end [expr {$strip_length - $end_width}] 0 $strip_length $strip_height {
  {u_ccw_lane\.(r1_|u_r1_gate)}
  {u_cresp\.(east_|u_east_gate)}
}

set spine_top [expr {$spine_y + $spine_height}]
set reach     [expr {$strip_length - $column_end}]
hold_in_region east_r3 [expr {$column_end + 0.25 * $reach}] $spine_y [expr {$column_end + 0.6 * $reach}] $spine_top {
  {u_cw_lane\.(r3_|u_r3_gate)}
}
hold_in_region west_r3 [expr {$column_start - 0.6 * $reach}] $spine_y [expr {$column_start - 0.25 * $reach}] $spine_top {
  {u_ccw_lane\.(r3_|u_r3_gate)}
}

# R2 of each lane feeds the inner-end pins of the two slices past the centre
# column, whose root gate enables take the beat's header after 370 ps inside
# the slice. Unheld, the clockwise R2 was placed at the column's west edge,
# 230 um from its pins, and missed by 155 ps at global routing. Held in the
# 60 um beside the channel, the buses overflowed global routing at the
# slices' corners, so the regions stop 20 um short of the column's edge.
# They end where the head regions below begin, since the placement check
# gives a place in two regions to the one written last; R2 settles at the
# regions' inner ends in any case.
hold_in_region east_r2 [expr {$column_end - 100.0}] $spine_y [expr {$column_end - 64.27}] $spine_top {
  {u_cw_lane\.(r2_|u_r2_gate)}
}
hold_in_region west_r2 [expr {$column_start + 64.27}] $spine_y [expr {$column_start + 100.0}] $spine_top {
  {u_ccw_lane\.(r2_|u_r2_gate)}
}

# Each queue's head entries and the insertion muxes ahead of R3 are held in
# the column, beside the spine at the side of the slices that the lane
# feeds. Left free, the clockwise head (1,196 cells) and the muxes settled
# at the east channel's mouth, half of them under and beside slice 1's
# inner-end corner, where global routing found its tightest area (167%)
# and detailed routing left its markers, on 127 nets of these cells (Top
# Corner Routing run record). Held here, their buses cross the corner as
# straight wires to R3 and take no pins there: global routing's overflow
# fell from 10,980 to 5,999 and that at the corner from 2,581 to 219, and
# the routed layout kept no marker (runs H1 and H7 of that record).
set head_low  [expr {$spine_y - 8.0}]
set head_high [expr {$spine_top + 8.0}]
hold_cones_in_region east_head [expr {$column_end - 64.0}] $head_low [expr {$column_end - 4.0}] $head_high {
  {u_cw_queue\.g_head}
  {u_cw_lane\.r3_payload}
} 3
hold_cones_in_region west_head [expr {$column_start + 4.0}] $head_low [expr {$column_start + 64.0}] $head_high {
  {u_ccw_queue\.g_head}
  {u_ccw_lane\.r3_payload}
} 3
