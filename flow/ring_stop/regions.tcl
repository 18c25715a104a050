# ============================================================================
# regions.tcl  Regions for the ring's edge registers
# ============================================================================

source $::env(FLOW_DIR)/ring_stop/plan.tcl

# R1 of each lane and the edge response registers meet the ring and response
# input budgets only beside their short edge, so they are held in the end
# regions: the clockwise R1 and the west response at the west edge, and the
# mirror image at the east edge. Each region is inclusive, so other cells may
# use its spare room.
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
hold_in_region east_r2 [expr {$column_end - 100.0}] $spine_y [expr {$column_end - 20.0}] $spine_top {
  {u_cw_lane\.(r2_|u_r2_gate)}
}
hold_in_region west_r2 [expr {$column_start + 20.0}] $spine_y [expr {$column_start + 100.0}] $spine_top {
  {u_ccw_lane\.(r2_|u_r2_gate)}
}
