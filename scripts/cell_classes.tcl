# ============================================================================
# cell_classes.tcl  Placed cells by class, hold buffers by endpoint
# ============================================================================

# Run in the router's shell with CELL_DB set to a routed database. Writes
# one line a class and one a hold buffer endpoint class, and with
# CELL_DETAIL set, each hold buffer's endpoint pins to that file.

read_db $::env(CELL_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Pins and ports at the end of the buffer tree that a net starts
proc endpoints {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # a block's abstract may give its pins no direction
    if {[$iterm isOutputSignal] || (![$iterm isInputSignal] && ![[$inst getMaster] isBlock])} {
      continue
    }
    if {[is_buffer $inst]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[endpoints [$output getNet]]
      }
      continue
    }
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend found [list sram "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[$master isBlock]} {
      lappend found [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list scan "[$inst getName]/SI"]
    } else {
      lappend found [list other "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $found
}

# Input port at the head of a buffer chain, if any
proc source_port {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------

set classes [dict create logic 0 clock_tree 0 repair_buffers 0 hold_buffers 0 physical 0]
set holds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAP_|PHY_|DECAP)} $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    dict incr classes physical
  } elseif {[string match hold* $name]} {
    dict incr classes hold_buffers
    lappend holds $inst
  } elseif {[regexp {^(clkbuf|clkload|clknet|delaybuf|cts)} $name]} {
    dict incr classes clock_tree
  } elseif {[regexp {^(rebuffer|split|wire|max_|load_slew|input|output|buffer|gate_sizing)} $name]} {
    dict incr classes repair_buffers
  } else {
    dict incr classes logic
  }
}
set placed [expr {[dict get $classes logic] + [dict get $classes clock_tree] + \
  [dict get $classes repair_buffers] + [dict get $classes hold_buffers]}]
dict for {class count} $classes {
  puts [format "cells %-16s %7d" $class $count]
}
puts [format "cells %-16s %7d" placed $placed]

# ----------------------------------------------------------------------------
# Hold buffers by endpoint
# ----------------------------------------------------------------------------

# A buffer counts once, in the first class that one of its endpoints has
# in the order below. One whose chain starts at an input port and ends on
# a register's data pin counts as a port buffer, and the input pins of a
# hardened block count as ports of their own (block).
set by_end [dict create sram 0 scan 0 port 0 block 0 other 0]
set detail {}
foreach inst $holds {
  set ends [endpoints [[$inst getFirstOutput] getNet]]
  set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set port [expr {$input eq "" ? "" : [source_port $input]}]
  set class other
  foreach kind {sram scan port block} {
    if {$kind in $kinds} {
      set class $kind
      break
    }
  }
  if {$class eq "other" && $port ne ""} {
    set class port
  }
  dict incr by_end $class
  lappend detail "[$inst getName] $class [expr {$port eq "" ? "-" : $port}] [join [lmap end $ends { lindex $end 1 }]]"
}
dict for {class count} $by_end {
  puts [format "hold %-8s %7d" $class $count]
}
if {[info exists ::env(CELL_DETAIL)]} {
  set out [open $::env(CELL_DETAIL) w]
  puts $out [join $detail "\n"]
  close $out
}
