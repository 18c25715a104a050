# ============================================================================
# flat_timing.tcl  Flat timing of the top with its slices
# ============================================================================

# One session times one mode at one corner. make flat-timing passes the
# inputs in FLAT_* environment variables. An input that can't be read ends
# the session with exit status 1, and so does negative slack.

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc stop {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc needed {path what} {
  if {![file readable $path]} {
    stop "$what $path can't be read"
  }
  return $path
}

set top        [input FLAT_TOP]
set block      [input FLAT_BLOCK]
set mode       [input FLAT_MODE]
set corner     [input FLAT_CORNER]
set clocks     [input FLAT_CLOCKS]
set parasitics [input FLAT_PARASITICS]
set out        [input FLAT_OUT]
set label      "$mode $corner"
set started    [clock seconds]
file mkdir $out

proc elapsed {step} {
  puts [format "flat: %s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

set top_netlist   [needed [input FLAT_TOP_NETLIST] "top netlist"]
set block_netlist [needed [input FLAT_BLOCK_NETLIST] "block netlist"]
set top_spef      [needed [input FLAT_TOP_SPEF] "top SPEF"]
set block_spef    [needed [input FLAT_BLOCK_SPEF] "block SPEF"]
set sdc           [needed [input FLAT_SDC] "constraints"]
set lefs [lmap path [input FLAT_LEFS] { needed $path LEF }]
set libs [lmap path [input FLAT_LIBS] { needed $path Liberty }]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# LEF is read only where the timer builds a layout database, which wants
# every master. A plain timer links physical-only cells as empty boxes.
if {[info commands read_lef] ne ""} {
  foreach lef $lefs {
    read_lef $lef
  }
}
foreach lib $libs {
  read_liberty $lib
}

# The block's netlist defines its module, so no abstract of it is read and
# every instance of it is linked to its gates.
if {[catch {
  read_verilog $top_netlist
  read_verilog $block_netlist
  if {[info commands ord::get_db] ne ""} {
    link_design -hier $top
  } else {
    link_design $top
  }
} message]} {
  stop "link of $top: $message"
}

# Every leaf must be timed by Liberty, except the physical-only cells
set physical [input FLAT_PHYSICAL_CELLS]
set unlinked [dict create]
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] ne ""} {
    continue
  }
  set master [get_property $cell ref_name]
  set allowed 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    dict incr unlinked $master
  }
}
if {[dict size $unlinked]} {
  stop "cells without a timing view: [join [lmap {master count} $unlinked { format "%s (%d)" $master $count }] {, }]"
}

# The block's instances, found by their module. A timer may give each
# instance a module of its own, named after the block's.
set instances {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$module eq $block || [string match ${block}_* $module]} {
    lappend instances [get_full_name $cell]
  }
}
if {![llength $instances]} {
  stop "$top has no linked instance of $block"
}
# Pins of every flip-flop to hold by case analysis once the constraints are
# read (SE=1 in shift), so that with scan_en free at the clock gates the
# flip-flops still take their scan inputs and no functional path into D is
# timed
set register_case_pins {}
if {[info exists ::env(FLAT_REGISTER_CASE)]} {
  foreach setting $::env(FLAT_REGISTER_CASE) {
    if {![regexp {^(\w+)=([01])$} $setting -> pin_name value]} {
      stop "FLAT_REGISTER_CASE entry $setting is not PIN=0 or PIN=1"
    }
    set pins {}
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
      set inst [$clock_pin instance]
      if {[get_property $inst is_clock_gate]} {
        continue
      }
      set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      stop "no flip-flop has a pin $pin_name"
    }
    lappend register_case_pins $value $pins
    puts "flat: $pin_name to be held at $value on [llength $pins] flip-flops"
  }
}

elapsed link
puts "flat: $top with [llength $instances] instances of $block: [join $instances {, }]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {
  read_spef $top_spef
  foreach inst $instances {
    read_spef -path $inst $block_spef
  }
} message]} {
  stop "SPEF: $message"
}

elapsed SPEF
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation count in: $annotation"
}
set handle [open $out/annotation.rpt w]
puts $handle $annotation
close $handle

# A driver whose net reaches no other pin has no wire to extract, and a
# tie cell's net carries no timing. The report lists each driver on a line
# of its own, and below a partly annotated one its loads, indented further.
set constant [input FLAT_CONSTANT_CELLS]
set excused 0
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers." $line]} {
    set section partial
    continue
  }
  if {[string match "Found * unannotated drivers." $line]} {
    set section none
    continue
  }
  if {$section eq "" || [string match "  *" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "driver $name of the annotation report is not in the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$section eq "none" && ($net eq "" || $net eq "NULL"
      || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2)} {
    incr excused
    continue
  }
  set tie 0
  if {![get_property $pin is_port]} {
    foreach pattern $constant {
      if {[string match $pattern [get_property [$pin instance] ref_name]]} {
        set tie 1
      }
    }
  }
  if {$tie} {
    incr excused
  } else {
    lappend missing "$name ($section)"
  }
}
puts "flat: $excused drivers without full parasitics reach no load or are tie cells"
if {[llength $missing]} {
  stop "[llength $missing] loaded drivers without full parasitics, such as [lindex $missing 0] (annotation.rpt)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival once the tree is built.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch { read_sdc $sdc } message]} {
  stop "constraints $sdc: $message"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Ports freed of the mode's case analysis. A clock gate whose test enable
# is held at 1 passes no edge in this timer, so shift is timed with scan_en
# free at the shift period.
set free {}
if {[info exists ::env(FLAT_FREE_PORTS)]} {
  set free $::env(FLAT_FREE_PORTS)
}
foreach name $free {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    stop "port $name to free is not in $top"
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} {
    stop "port $name to free is held by no case analysis in $sdc"
  }
  unset_case_analysis $port
  puts "flat: $name left free of case analysis"
}

foreach {value pins} $register_case_pins {
  set_case_analysis $value $pins
}

# Checks left out at a pin of every flip-flop (D in shift). The timer keeps
# a scan flip-flop's checks at D with its scan enable held at 1, though the
# cell then captures its scan input alone.
if {[info exists ::env(FLAT_REGISTER_UNCHECKED)] && $::env(FLAT_REGISTER_UNCHECKED) ne ""} {
  set pin_name $::env(FLAT_REGISTER_UNCHECKED)
  set count 0
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set inst [$clock_pin instance]
    if {[get_property $inst is_clock_gate] || [get_pins -quiet [get_full_name $inst]/$pin_name] eq ""} {
      continue
    }
    set_disable_timing -to $pin_name $inst
    incr count
  }
  if {!$count} {
    stop "no flip-flop has a pin $pin_name to leave unchecked"
  }
  puts "flat: checks at $pin_name left out on $count flip-flops"
}
elapsed constraints
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp $pattern $text -> value]} {
    stop "can't read '$command': $text"
  }
  return $value
}

set number {(-?[0-9.]+(?:e[-+]?[0-9]+)?|INF|-INF)}
set setup_wns [figure {report_worst_slack -max -digits 3} "worst slack max $number"]
set setup_tns [figure {report_tns -max -digits 3} "tns max $number"]
set hold_wns  [figure {report_worst_slack -min -digits 3} "worst slack min $number"]
set hold_tns  [figure {report_tns -min -digits 3} "tns min $number"]

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap} -digits 3
  report_checks -path_delay min -fields {slew cap} -digits 3
}
elapsed slack
set handle [open $out/paths.rpt w]
puts $handle $paths
close $handle

# ----------------------------------------------------------------------------
# Clock arrival at the registers of both levels
# ----------------------------------------------------------------------------

# The arrival of a register is the midpoint of its early and late arrival
# of the rising edge, as for the port budgets. Clock gates and macros are
# no registers here; the macros are listed on their own. With ideal clocks
# every arrival is the clock edge itself, so none is kept.
set failed {}
set arrival [dict create]
set macro_arrival [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_clock_gate]} {
    continue
  }
  set name [get_full_name $inst]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    incr unclocked
    continue
  }
  if {!$::clock_tree_built} {
    if {![get_property $inst is_macro]} {
      dict set arrival $name {}
    }
    continue
  }
  set mid [expr {($early + $late) / 2.0}]
  if {[get_property $inst is_macro]} {
    dict set macro_arrival $name $mid
  } else {
    dict set arrival $name [list $mid $early $late]
  }
}
if {![dict size $arrival]} {
  stop "no register is clocked by $clock_name"
}

# A register with no arrival of the clock is not timed at all. The timer
# passes no edge through a clock gate whose enable or test enable is held
# at 1 by case analysis, as in scan shift.
if {$unclocked} {
  lappend failed "$unclocked registers get no edge of $clock_name"
}

elapsed arrival

proc inside {name instances} {
  foreach inst $instances {
    if {[string first "$inst/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# spread of the midpoints, with the earliest early and latest late arrival
proc spread {names} {
  upvar arrival arrival
  set mids {}
  set earlies {}
  set lates {}
  foreach name $names {
    if {[dict get $arrival $name] eq ""} {
      return [list [llength $names] - - - -]
    }
    lassign [dict get $arrival $name] mid early late
    lappend mids $mid
    lappend earlies $early
    lappend lates $late
  }
  if {![llength $mids]} {
    return {0 - - - -}
  }
  set low [tcl::mathfunc::min {*}$mids]
  set high [tcl::mathfunc::max {*}$mids]
  list [llength $mids] [format %.1f [expr {$high - $low}]] \
    [format %.1f [tcl::mathfunc::min {*}$earlies]] [format %.1f [tcl::mathfunc::max {*}$lates]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]]
}

set top_registers {}
set block_registers {}
foreach name [dict keys $arrival] {
  if {[inside $name $instances]} {
    lappend block_registers $name
  } else {
    lappend top_registers $name
  }
}

# ----------------------------------------------------------------------------
# Port registers of the slice boundary
# ----------------------------------------------------------------------------

# Registers on either side of a path through a block pin: the block's
# capture and launch registers behind its pins, and the top's registers
# that launch into them or capture from them. A pin whose cone on one side
# holds more than FLAT_PORT_FANOUT registers (resets, bank enables) is a
# broadcast, not a port path, and that side of it is left out.
set limit [input FLAT_PORT_FANOUT]
set boundary [dict create]
set broadcasts {}

proc registers_of {pins} {
  upvar arrival arrival
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $arrival $name]} {
      lappend names $name
    }
  }
  return $names
}

foreach inst $instances {
  foreach pin [get_pins $inst/*] {
    if {[sta::is_clock $pin]} {
      continue
    }
    switch [get_property $pin direction] {
      input {
        set sides [list [get_fanout -flat -endpoints_only -from $pin] [get_fanin -flat -startpoints_only -to $pin]]
      }
      output {
        set sides [list [get_fanin -flat -startpoints_only -to $pin] [get_fanout -flat -endpoints_only -from $pin]]
      }
      default {
        continue
      }
    }
    foreach side $sides {
      set names [registers_of $side]
      if {[llength $names] > $limit} {
        lappend broadcasts [get_full_name $pin]
        continue
      }
      foreach name $names {
        dict set boundary $name 1
      }
    }
  }
}
elapsed boundary
set boundary_block {}
set boundary_top {}
foreach name [dict keys $boundary] {
  if {[inside $name $instances]} {
    lappend boundary_block $name
  } else {
    lappend boundary_top $name
  }
}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [list \
  [list all       [spread [dict keys $arrival]]] \
  [list top       [spread $top_registers]] \
  [list $block    [spread $block_registers]] \
  [list boundary  [spread [dict keys $boundary]]] \
  [list "  top side" [spread $boundary_top]] \
  [list "  $block side" [spread $boundary_block]] \
]
set handle [open $out/clock.rpt w]
puts $handle "Clock $clock_name arrival at the registers, $label, $clocks clocks, $parasitics parasitics (ps)"
puts $handle [format "%-18s %8s %8s %10s %10s %8s" group registers spread "min early" "max late" mean]
foreach row $rows {
  lassign $row group figures
  puts $handle [format "%-18s %8s %8s %10s %10s %8s" $group {*}$figures]
}
if {[dict size $macro_arrival]} {
  set values [dict values $macro_arrival]
  puts $handle [format "%-18s %8d %8.1f %10.1f %10.1f" macros [llength $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $handle "registers without a $clock_name arrival: $unclocked"
puts $handle "block pins left out as broadcasts (over $limit registers on a side): [llength [lsort -unique $broadcasts]]"
foreach pin [lsort -unique $broadcasts] {
  puts $handle "  $pin"
}
close $handle

lassign [spread [dict keys $arrival]] count skew latency_min latency_max
lassign [spread [dict keys $boundary]] port_count port_skew
foreach {side value} [list setup $setup_wns hold $hold_wns] {
  if {$value eq "INF" || $value eq "-INF"} {
    lappend failed "no $side path"
  } elseif {$value < 0} {
    lappend failed "$side slack $value ps"
  }
}
set status [expr {[llength $failed] ? "FAIL" : "PASS"}]

set line [format "%-6s %-5s %9s %10s %9s %10s %8s %9s %9s %8s  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $skew $latency_min $latency_max $port_skew $status]
set handle [open $out/summary.txt w]
puts $handle $line
close $handle

puts [exec cat $out/clock.rpt]
puts "flat: $label: setup WNS $setup_wns TNS $setup_tns, hold WNS $hold_wns TNS $hold_tns ps,\
  skew $skew ps over $count registers, latency $latency_min to $latency_max ps,\
  skew at the $block boundary $port_skew ps over $port_count registers ($parasitics parasitics, $clocks clocks)"
if {[llength $failed]} {
  stop "$label: [join $failed {, }]"
}
puts "FLAT PASS: $label"
exit 0
