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

set ::sram_leaf [dict create]
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set box [$inst getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[info exists ::env(SRAM_CLOCK_BUFFER)]} {
    set box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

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
  if {![info exists ::env(SRAM_CLOCK_BUFFER)]} {
    [$inst findITerm clk] connect $best
    puts "cts_done: $inst_name clock on [$best getName]"
  }
  dict set ::sram_leaf $inst_name $best
}

# ----------------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------------

# Where a level names a buffer, each SRAM clock pin gets its own, fed from
# the net above its leaf and placed at the pin, so that the SRAM is clocked
# with the registers around it. Hung on the leaf itself, the top's SRAMs
# were clocked about 115 ps after them behind a long leaf wire, and their
# 50 ps input hold took thousands of hold buffers.
if {[info exists ::env(SRAM_CLOCK_BUFFER)]} {
  set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  dict for {inst_name leaf} $::sram_leaf {
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    set source $leaf
    foreach pin [$leaf getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      foreach term [[$pin getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set source [$term getNet]
        }
      }
    }
    set name [string map {\\ {} [ _ ] _ . _} $inst_name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    set box [$clock_pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "cts_done: $inst_name clock through [$buffer getName] from [$source getName]"
  }
  global_connect
  detailed_placement
}
