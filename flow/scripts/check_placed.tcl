# ============================================================================
# check_placed.tcl  Placement gate: constraints, macros, supplies
# ============================================================================

# Fails the step on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply pin.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::gate_faults {}

proc gate_fault {text} {
  lappend ::gate_faults $text
  puts "GATE: $text"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The committed SDC is read again with each query counted; one that finds
# nothing, unless asked to be quiet, is a fault.
set ::gate_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $::gate_queries {
  rename ::$query ::gate_$query
  proc ::$query {args} [format {
    set found [::gate_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      gate_fault "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
read_sdc $::env(CHECK_SDC_FILE)
foreach query $::gate_queries {
  rename ::$query {}
  rename ::gate_$query ::$query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# check_setup's own findings start with "Warning: There". Messages of the
# timer that land in the same file, such as STA-3792 on the slice's timing
# model, are advice and no fault.
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set text [read $file]
close $file
if {[regexp {Warning: There} $text]} {
  gate_fault "check_setup reports:\n$text"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    gate_fault "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    gate_fault "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fault "macro $name lies outside the core"
  }
  foreach other $macros {
    set box2 [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      gate_fault "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$box xMin] < [$rbox xMax] && [$rbox xMin] < [$box xMax] && [$box yMin] < [$rbox yMax] && [$rbox yMin] < [$box yMax]} {
      gate_fault "row [$row getName] runs under macro $name"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {[incr loose] <= 10} {
          gate_fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
# Cells are not yet on rows, so the grid's own shapes are checked here and
# each cell's supply pins above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    gate_fault "supply $net: $message"
  }
}

if {[llength $::gate_faults]} {
  write_def $::env(RESULTS_DIR)/3_3_place_gp-failed.def
  error "placement gate: [llength $::gate_faults] faults, listed above"
}
puts "Placement gate: constraints, macros and supplies clean"
