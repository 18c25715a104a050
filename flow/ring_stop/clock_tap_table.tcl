# ============================================================================
# clock_tap_table.tcl  Clock arrival at the trunk's taps
# ============================================================================

# Taps by name: the pin ahead of which delay is added, and whether it is a
# slice's clock pin or the input of a tree below a tap buffer.
set ::clock_taps [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_(\w+)$} $name -> tap]} {
    dict set ::clock_taps $tap [list tree $name/A]
  } elseif {[[$inst getMaster] getName] eq "port_slice"} {
    regexp {(\d+)\D*$} $name -> slice
    dict set ::clock_taps slice$slice [list slice $name/fab_clk]
  }
}
if {![dict size $::clock_taps]} {
  error "clock taps: no taps in the design"
}

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------

# The slice's slow timing view gives the insertion delay from its clock pin
# to its earliest and latest register, against the slew at the pin. The
# slice counts as clocked at the middle of the two, at the slew that its
# tap gives it.
proc liberty_table {path pin type} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    error "clock taps: no $type at pin $pin in $path"
  }
  regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set slice_view $::env(SLICE_VIEWS)/port_slice_slow.lib
set ::clock_slice_earliest [liberty_table $slice_view fab_clk min_clock_tree_path]
set ::clock_slice_latest   [liberty_table $slice_view fab_clk max_clock_tree_path]

# ----------------------------------------------------------------------------
# Arrival below each tap
# ----------------------------------------------------------------------------

# clock pins below a net, through buffers, inverters and clock gates
proc tap_sinks {net} {
  set pins {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[tap_sinks [$output getNet]]
      }
    } else {
      lappend pins "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  return $pins
}

# Late arrival at the slow corner: the mean over a tap's registers (its
# SRAM for an SRAM's tap), or for a slice its pin's arrival and the
# insertion delay, derated as the top's own cells are. Also the count of
# registers and their spread.
proc tap_arrival {name} {
  lassign [dict get $::clock_taps $name] kind pin_name
  set pin [get_pins $pin_name]
  if {$kind eq "slice"} {
    set slew [get_property $pin slew_max_rise]
    set insertion [expr {([interpolate $::clock_slice_earliest $slew] + [interpolate $::clock_slice_latest $slew]) / 2}]
    return [list [expr {[get_property $pin arrival_max_rise] + 1.05 * $insertion}] 1 0.0]
  }
  set buffer [[ord::get_db_block] findInst [lindex [split $pin_name /] 0]]
  set registers {}
  set macros {}
  foreach sink [tap_sinks [[$buffer getFirstOutput] getNet]] {
    set pin [get_pins $sink]
    if {[get_property [$pin instance] is_macro]} {
      lappend macros [get_property $pin arrival_max_rise]
    } else {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $registers]} {
    set registers $macros
  }
  set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [llength $registers] $spread]
}

proc tap_table {title} {
  puts "clock taps: $title"
  puts [format "clock taps: %-16s %9s %5s %10s %10s %8s" tap registers pads "tap (ps)" "late (ps)" spread]
  foreach name [lsort [dict keys $::clock_taps]] {
    lassign [tap_arrival $name] arrival count spread
    lassign [dict get $::clock_taps $name] kind pin_name
    set tap [get_property [get_pins $pin_name] arrival_max_rise]
    set pads [llength [get_cells -quiet clock_pad_${name}_*]]
    puts [format "clock taps: %-16s %9d %5d %10.1f %10.1f %8.1f" $name $count $pads $tap $arrival $spread]
  }
}

# ----------------------------------------------------------------------------
# Matching buffers
# ----------------------------------------------------------------------------

# A matching buffer goes in at the tap's pin, and the one that drives the
# pin comes out. Both are done on the database, with the tap buffer's bar
# on changes lifted for the while.
proc tap_pad_add {name} {
  lassign [dict get $::clock_taps $name] kind pin_name
  set block [ord::get_db_block]
  set pin [$block findITerm $pin_name]
  set box [$pin getBBox]
  set index 0
  while {[$block findInst clock_pad_${name}_$index] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] clock_pad_${name}_$index]
  set net [odb::dbNet_create $block clock_pad_${name}_${index}_net]
  $net setSigType CLOCK
  set source [$pin getNet]
  set tap [$pin getInst]
  set held [$tap isDoNotTouch]
  $tap setDoNotTouch 0
  $pin disconnect
  [$pad findITerm A] connect $source
  [$pad findITerm Y] connect $net
  $pin connect $net
  $tap setDoNotTouch $held
  $pad setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $pad setPlacementStatus PLACED
  $pad setDoNotTouch 1
}

# 0 if no matching buffer drives the pin
proc tap_pad_remove {name} {
  lassign [dict get $::clock_taps $name] kind pin_name
  set block [ord::get_db_block]
  set net [[$block findITerm $pin_name] getNet]
  set pad ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set pad [$pin getInst]
    }
  }
  if {$pad eq "" || ![string match clock_pad_* [$pad getName]]} {
    return 0
  }
  set source [[$pad findITerm A] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set tap [$pin getInst]
      set held [$tap isDoNotTouch]
      $tap setDoNotTouch 0
      $pin disconnect
      $pin connect $source
      $tap setDoNotTouch $held
    }
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return 1
}
