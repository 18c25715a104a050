# ============================================================================
# sram_clocks.tcl  SRAM clock pins back onto the built tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM takes the nearest net of its own tree that drives registers, so
# that it is clocked with the registers that feed and read it. A net that
# got no buffers takes the SRAM back directly.
proc clock_leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] || [$pin isInputSignal] == 0} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[$pin getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaf_nets [$output getNet]]
      }
    } else {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set box [[$pin getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best $root
  set best_distance -1
  foreach leaf [lsort -unique [clock_leaf_nets $root]] {
    set location [net_driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts "cts_done: $inst_name clock on [$best getName]"
}
