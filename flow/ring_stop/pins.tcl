# ============================================================================
# pins.tcl  Strip ports by edge and layer
# ============================================================================

source $::env(FLOW_DIR)/scripts/pin_rows.tcl
source $::env(FLOW_DIR)/ring_stop/plan.tcl

# Short edges take M4 and long edges M5, as in the slices.

# ----------------------------------------------------------------------------
# Short edges: ring and combined response
# ----------------------------------------------------------------------------

set spine_middle [expr {$spine_y + $spine_height / 2}]

# clockwise in and counter-clockwise out at the west edge
set ports [ports_in_order {ring_cw_in_beat* cresp_west_valid cresp_west_code* cresp_west_tag* ring_ccw_out_beat*}]
set start [expr {$spine_middle - [pin_row_length [llength $ports] M4 2] / 2}]
place_pin_row $ports left M4 $start 2

# counter-clockwise in and clockwise out at the east edge
set ports [ports_in_order {ring_ccw_in_beat* cresp_east_valid cresp_east_code* cresp_east_tag* ring_cw_out_beat*}]
set start [expr {$spine_middle - [pin_row_length [llength $ports] M4 2] / 2}]
place_pin_row $ports right M4 $start 2

# ----------------------------------------------------------------------------
# Long edges: core ports at each core's slice
# ----------------------------------------------------------------------------

# Each core port lies straight across the port band from its slice pin, so
# the band's buffer sits on a short straight wire.
dict for {slice place} $slice_places {
  lassign $place slice_x slice_y orient
  set edge_y [expr {$slice in {0 1} ? $strip_height : 0}]
  foreach port [ports_in_order core${slice}_*] {
    set pin_name [regsub "^core${slice}_" $port core_]
    set box [[$slice_master findMTerm $pin_name] getBBox]
    set local_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$orient in {MY R180}} {
      set local_x [expr {$slice_width - $local_x}]
    }
    place_pin -pin_name $port -layer M5 -location [list [expr {$slice_x + $local_x}] $edge_y] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North edge over the centre column: clock, straps, resets and test
# ----------------------------------------------------------------------------

set column_middle [expr {$column_start + $column_width / 2}]
place_pin_row fab_clk top M5 $column_middle 1

set ports [ports_in_order {rst_n ring_rst_n stop_id* mbist_mode mbist_start mbist_done mbist_fail scan_en}]
place_pin_row $ports top M5 [expr {$column_middle + 2.0}] 2

set ports [ports_in_order {scan_in* scan_out*}]
set length [pin_row_length [llength $ports] M5 2]
place_pin_row $ports top M5 [expr {$column_middle - 2.0 - $length}] 2

check_pins_placed
