# ============================================================================
# outline.tcl  Frozen slice outline, 270.216 x 55.080 um
# ============================================================================

# The height is 204 rows (55.08 um), which leaves 8.28 um of rows and tracks
# beside the 46.8 um SRAMs. The width of 5,004 sites came from 52% start
# utilization of the first full pass's cells and macros, and is now frozen
# (14,883.5 um2 against the specification's 14,884 um2). Both sides are
# 0.024 um over a multiple of the 0.048 um M4 and M5 pitch, so the MX and
# MY copies keep their pins on the top's tracks.

set rows  204
set sites 5004

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set height [expr {$rows * $row_height}]
set width  [expr {$sites * $site_width}]

puts [format "Slice outline: %.3f x %.3f um, %d sites, cells and macros %.1f um2, %.1f%% of the outline" \
  $width $height $sites $area [expr {100.0 * $area / $width / $height}]]
set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
