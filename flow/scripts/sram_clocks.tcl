# ============================================================================
# sram_clocks.tcl  Clock pin buffer and SRAM clocks onto the built tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock pin buffer
# ----------------------------------------------------------------------------

# The clock pin feeds the root gate and the free tree beside it, which part
# at the pin and so get no common path credit. The free tree's first buffer
# slows far more than the gate with the pin's slew, and the timing view,
# which states its minimum period at the largest slew of its tables, read
# 1,023.8 ps for 989.2. Where a level names a buffer, one buffer at the pin
# drives both, so that the pin's slew acts on a common path.
if {[info exists ::env(CLOCK_PIN_BUFFER)]} {
  set clock_port [$block findBTerm $::env(CLOCK_PORT)]
  set port_net [$clock_port getNet]
  set pin_net [odb::dbNet_create $block clknet_pin_$::env(CLOCK_PORT)]
  $pin_net setSigType CLOCK
  foreach pin [$port_net getITerms] {
    $pin disconnect
    $pin connect $pin_net
  }
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PIN_BUFFER)] \
    clkbuf_pin_$::env(CLOCK_PORT)]
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm Y] connect $pin_net
  set box [[lindex [$clock_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width [[$pin_buffer getMaster] getWidth]
  set height [[$pin_buffer getMaster] getHeight]
  $pin_buffer setLocation \
    [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
  $pin_buffer setPlacementStatus PLACED
  global_connect
  detailed_placement
  puts "cts_done: [$pin_buffer getName] drives [expr {[llength [$pin_net getITerms]] - 1}] pins from $::env(CLOCK_PORT)"
}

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
# 50 ps input hold took thousands of hold buffers. With SRAM_CLOCK_DEPTH the
# buffer is fed from that many buffers below the root of the leaf's branch
# instead, to clock the SRAM ahead of its registers.
proc net_above {net} {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$pin getInst] getMaster] getName]]} {
      return NULL
    }
    foreach term [[$pin getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        return [$term getNet]
      }
    }
  }
  return NULL
}

if {[info exists ::env(SRAM_CLOCK_BUFFER)]} {
  set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  dict for {inst_name leaf} $::sram_leaf {
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm clk]
    set source [net_above $leaf]
    if {$source eq "NULL"} {
      set source $leaf
    }
    if {[info exists ::env(SRAM_CLOCK_DEPTH)]} {
      set branch [list $leaf]
      while {[set above [net_above [lindex $branch 0]]] ne "NULL"} {
        set branch [linsert $branch 0 $above]
      }
      set source [lindex $branch [expr {min($::env(SRAM_CLOCK_DEPTH), [llength $branch] - 1)}]]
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
