# ============================================================================
# ir_map.tcl  Static drop of each rail of one level
# ============================================================================

# One session analyses both rails of one level. make ir-maps passes the
# inputs in IR_* environment variables. IR_POWER is the table of
# instance_power.tcl, and IR_MACRO_MW gives MASTER=mW pairs that replace it
# for each instance of a macro or block. IR_SOURCES is "pins", which holds
# the level's supply pins at the supply, or a sign-off configuration whose
# [power] table lists the feed points.

proc stop {message} {
  puts "IR FAIL: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set level   [input IR_LEVEL]
set scale   [input IR_SCALE]
set volts   [input IR_VOLTS]
set sources [input IR_SOURCES]
set out     [input IR_OUT]
set images  [input IR_IMAGES]
set macros  [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : ""}]
file mkdir $out $images
foreach path [concat [input IR_LEFS] [input IR_DEF] [input IR_RC] [input IR_POWER]] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
if {$sources ne "pins" && ![file readable $sources]} {
  stop "sign-off configuration $sources can't be read"
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and via resistance from the wire values of IR_RC (kOhm per um of
# minimum width, kOhm per cut), set on the layers themselves. No Liberty is
# read, IR_RC is not sourced and each instance's power goes straight to the
# solver: with a timing view read and the power set through the timer, the
# slice dropped 30% whatever its load.
proc rc_values {path} {
  set values [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> included]} {
      set values [dict merge $values [rc_values [subst $included]]]
    } elseif {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      dict set values $layer $kohms
    }
  }
  close $handle
  return $values
}
set microns [$tech getDbUnitsPerMicron]
dict for {name kohms} [rc_values $::env(IR_RC)] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "IR_RC names layer $name, which the technology lacks"
  }
  if {[$layer getType] eq "CUT"} {
    $layer setResistance [expr {$kohms * 1e3}]
  } else {
    $layer setResistance [expr {$kohms * 1e3 * [$layer getWidth] / double($microns)}]
  }
}

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

set macro_mw [dict create]
foreach pair $macros {
  lassign [split $pair =] master mw
  if {![string is double -strict $mw]} {
    stop "IR_MACRO_MW entry $pair is not MASTER=mW"
  }
  dict set macro_mw $master $mw
}

# Names in the table are the timer's; the layout escapes brackets.
set handle [open $::env(IR_POWER)]
set table [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
    stop "unparsed line in $::env(IR_POWER): $line"
  }
  dict set table [regsub -all {([][])} [lindex $fields 0] {\\\1}] [lindex $fields 4]
}
close $handle
if {![dict size $table]} {
  stop "no instance in $::env(IR_POWER)"
}

set total 0.0
set cells 0.0
set replaced [dict create]
set unknown 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    dict incr replaced $master
  } elseif {[dict exists $table $name]} {
    set watts [dict get $table $name]
    set cells [expr {$cells + $watts}]
  } elseif {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
    stop "macro $name ($master) has no power: name it in IR_MACRO_MW"
  } else {
    incr unknown
    continue
  }
  set total [expr {$total + $watts}]
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts * $scale}]
}
if {$unknown} {
  stop "$unknown instances of the layout are not in $::env(IR_POWER)"
}
dict for {master count} $macro_mw {
  if {![dict exists $replaced $master]} {
    stop "IR_MACRO_MW names $master, which the layout doesn't hold"
  }
}

set loaded [expr {$total * $scale * 1e3}]
puts [format "ir: %s draws %.3f mW, %.3f of it in cells; analysed at %.2f times, %.3f mW" \
  $level [expr {$total * 1e3}] [expr {$cells * 1e3}] $scale $loaded]

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

# Heat map of the rail's drop at M1 in 2 um squares
proc heat_map {net path} {
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer M1
  gui::set_heatmap IRDrop GridX 2
  gui::set_heatmap IRDrop GridY 2
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop rebuild
  save_image -width 1200 -display_option {{Heat Maps/IR Drop} true} $path
  if {![file exists $path]} {
    stop "$net: no picture written"
  }
}

# Instances of a hardened block, whose pins are loads of this level
set block_names {}
if {[info exists ::env(IR_BLOCK)] && $::env(IR_BLOCK) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(IR_BLOCK)} {
      lappend block_names [$inst getName]
    }
  }
  if {![llength $block_names]} {
    stop "no instance of $::env(IR_BLOCK) in $::env(IR_DEF)"
  }
}

set results {}
set block_results {}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  set voltages $out/$net.voltage.csv
  file delete $voltages

  if {$sources eq "pins"} {
    set feed "its pins at the supply"
    set status [catch { analyze_power_grid -net $net -voltage_file $voltages } message]
  } else {
    set vsrc $out/$net.vsrc
    set handle [open $sources]
    set text [read $handle]
    close $handle
    set start [string first "sources.$net" $text]
    if {$start < 0} {
      stop "no sources.$net in $sources"
    }
    set end [string first "\n\]" $text $start]
    set points [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} [string range $text $start $end]]
    set handle [open $vsrc w]
    set count 0
    foreach {match layer x y} $points {
      puts $handle "$x, $y, $::env(IR_SOURCE_SIZE), [expr {$net eq "VDD" ? $volts : 0.0}]"
      incr count
    }
    close $handle
    if {!$count} {
      stop "no feed point of $net in $sources"
    }
    set feed "$count feed points"
    set status [catch { analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages } message]
  }
  if {$status} {
    stop "$net: $message"
  }

  # worst drop from the voltage of every instance pin on the rail
  if {![file readable $voltages]} {
    stop "$net: no voltage file"
  }
  set handle [open $voltages]
  gets $handle header
  set worst -1.0
  set count 0
  set block_worst [dict create]
  foreach name $block_names {
    dict set block_worst $name -1.0
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      stop "$net: unparsed line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] at [lindex $fields 3], [lindex $fields 4] um"
    }
    set name [string trim [lindex $fields 0]]
    if {[dict exists $block_worst $name] && $drop > [dict get $block_worst $name]} {
      dict set block_worst $name $drop
    }
    incr count
  }
  close $handle
  if {!$count} {
    stop "$net: no pin in $voltages"
  }
  set percent [expr {100.0 * $worst / $volts}]
  puts [format "ir: %s %s worst drop %.2f mV, %.3f%% of %.2f V, at %s (%d pins, fed by %s)" \
    $level $net [expr {$worst * 1e3}] $percent $volts $where $count $feed]
  lappend results [format "%s %s %.3f %.2f" $level $net $percent [expr {$worst * 1e3}]]

  # worst drop at the pins of each block instance, where its own drop adds
  dict for {name drop} $block_worst {
    if {$drop < 0} {
      stop "$net: no voltage at the pins of $name"
    }
    puts [format "ir: %s %s at %s %.2f mV, %.3f%%" $level $net $name [expr {$drop * 1e3}] [expr {100.0 * $drop / $volts}]]
    lappend block_results [format "%s %s %.3f %.2f" $name $net [expr {100.0 * $drop / $volts}] [expr {$drop * 1e3}]]
  }

  heat_map $net $images/${level}_$net.png
}

set handle [open $out/drop.txt w]
puts $handle [format "# %s at %.2f times %.3f mW" $level $scale [expr {$total * 1e3}]]
puts $handle [join $results \n]
close $handle
if {[llength $block_names]} {
  set handle [open $out/blocks.txt w]
  puts $handle "# drop at the pins of each $::env(IR_BLOCK) instance, % of the supply and mV"
  puts $handle [join $block_results \n]
  close $handle
}
set handle [open $out/power_mw.txt w]
puts $handle [format %.6f [expr {$total * 1e3}]]
close $handle
exit 0
