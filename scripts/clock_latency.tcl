# ============================================================================
# clock_latency.tcl  Clock arrival along the top's trunk at one corner
# ============================================================================

# One session reads the routed top at one corner (SS, TT or FF) with its
# extracted wires and functional constraints, and prints the late arrival
# at the trunk's buffers, the slices' clock pins and the taps, the mean over
# the top's own registers, and each slice's register mean: its pin arrival
# and the mean of the earliest and latest insertion delay that the slice's
# view of that corner gives at the pin's slew, derated late by 5% as the
# constraints derate the top's cells. make clock-latency runs it at each
# corner. An input that can't be read, or a trunk, slice or tap that isn't
# found, ends the session with exit status 1.

proc stop {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

foreach name {CL_CORNER CL_DB CL_SPEF CL_SDC CL_LIBS CL_SLICE_VIEW CL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CL_CORNER)
# CL_SPEF=estimate times the database's global routes on the layer values
# of CL_RC instead of an extraction, as the flow's matching does.
set estimate [expr {$::env(CL_SPEF) eq "estimate"}]
set inputs [concat $::env(CL_DB) $::env(CL_SDC) $::env(CL_LIBS) $::env(CL_SLICE_VIEW)]
if {$estimate} {
  if {![info exists ::env(CL_RC)]} {
    stop "CL_RC is not set"
  }
  lappend inputs $::env(CL_RC)
} else {
  lappend inputs $::env(CL_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}

foreach lib $::env(CL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CL_SLICE_VIEW)
read_db $::env(CL_DB)
set ::sdc_mode func
set ::clock_tree_built 1
read_sdc $::env(CL_SDC)
set_propagated_clock [all_clocks]
if {$estimate} {
  source $::env(CL_RC)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(CL_SPEF)
}

# ----------------------------------------------------------------------------
# Slice insertion delay from its view
# ----------------------------------------------------------------------------

proc liberty_table {path pin type} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if {$start < 0 || $at < 0} {
    stop "no $type at pin $pin in $path"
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

set earliest [liberty_table $::env(CL_SLICE_VIEW) fab_clk min_clock_tree_path]
set latest   [liberty_table $::env(CL_SLICE_VIEW) fab_clk max_clock_tree_path]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(CL_OUT)]
set out [open $::env(CL_OUT) w]
proc line {text} {
  puts $::out $text
  puts $text
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value > 1e6} {
    stop "no arrival at [get_full_name $pin]"
  }
  return $value
}

line [format "# clock arrival at %s, late, ps" $corner]
line [format "%-44s %9s %8s" point arrival slew]
set points {}
foreach cell [lsort [get_cells -quiet {clock_trunk_* clock_tap_*}]] {
  lappend points [get_pins [get_full_name $cell]/Y]
}
if {![llength $points]} {
  stop "no trunk or tap buffers"
}
foreach pin $points {
  line [format "%-44s %9.1f %8.1f" [get_full_name $pin] [arrival $pin] [get_property $pin slew_max_rise]]
}

set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set sum [expr {$sum + [arrival $pin]}]
  incr count
}
if {!$count} {
  stop "no top registers"
}
set top_mean [expr {$sum / $count}]
line [format "%-44s %9.1f %8s" "top register mean ($count)" $top_mean -]

set slices [get_cells -quiet -filter "ref_name == port_slice" *]
if {[llength $slices] != 4} {
  stop "[llength $slices] slices, not 4"
}
foreach slice [lsort $slices] {
  set pin [get_pins [get_full_name $slice]/fab_clk]
  set at [arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set insertion [expr {1.05 * ([interpolate $earliest $slew] + [interpolate $latest $slew]) / 2}]
  line [format "%-44s %9.1f %8.1f" [get_full_name $pin] $at $slew]
  line [format "%-44s %9.1f %8s   skew to top mean %+.1f" "  register mean (insertion [format %.1f $insertion])" \
    [expr {$at + $insertion}] - [expr {$at + $insertion - $top_mean}]]
}
close $out
