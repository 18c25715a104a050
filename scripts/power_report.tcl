# ============================================================================
# power_report.tcl  Power of the linked levels for each workload
# ============================================================================

foreach name {POWER_LIBS POWER_NETLISTS POWER_TOP POWER_SDC POWER_SCOPE POWER_RUNS POWER_OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "power_report: FAIL: $name is not set"
    exit 1
  }
}

proc fail {message} {
  puts "power_report: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $env(POWER_LIBS) {
  need_file $lib
  read_liberty $lib
}
foreach netlist $env(POWER_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $env(POWER_TOP)
read_sdc $env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# POWER_SPEF holds the top's file (- for none), then each block module with
# its file. The block's file is read once for every instance of it.
set parasitics "none"
if {[info exists env(POWER_SPEF)] && $env(POWER_SPEF) ne ""} {
  set spef_list $env(POWER_SPEF)
  if {[lindex $spef_list 0] ne "-"} {
    need_file [lindex $spef_list 0]
    read_spef [lindex $spef_list 0]
    set parasitics [file tail [lindex $spef_list 0]]
  } else {
    set parasitics "top:none"
  }
  foreach {block spef} [lrange $spef_list 1 end] {
    need_file $spef
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {[llength $instances] == 0} {
      fail "no instance of $block in $env(POWER_TOP)"
    }
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
    }
    append parasitics " + [file tail $spef] x [llength $instances]"
  }
}
puts "power_report: parasitics $parasitics"
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Leaf instances by level
# ----------------------------------------------------------------------------

# Each leaf is counted in the top or in one of the block's instances, as a
# standard cell or a macro (the SRAMs), so that every run can be split by
# level. A block's instances are found by their module.
set block ""
if {[info exists env(POWER_BLOCK)]} {
  set block $env(POWER_BLOCK)
}
set block_instances {}
foreach cell [get_cells -quiet -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  if {$block ne "" && ($module eq $block || [string match ${block}_* $module])} {
    lappend block_instances [get_full_name $cell]
  }
}
if {$block ne "" && ![llength $block_instances]} {
  fail "no instance of $block in $env(POWER_TOP)"
}
set parts [concat top $block_instances]

# Macros by master, since a cell linked from Liberty alone is no macro to
# the timer's instance properties
set macro_cells {fakeram*}
if {[info exists env(POWER_MACRO_CELLS)] && $env(POWER_MACRO_CELLS) ne ""} {
  set macro_cells $env(POWER_MACRO_CELLS)
}
set leaves [dict create]
foreach part $parts {
  dict set leaves "$part stdcell" {}
  dict set leaves "$part macro" {}
}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  set name [get_full_name $cell]
  set part top
  foreach inst $block_instances {
    if {[string first "$inst/" $name] == 0} {
      set part $inst
      break
    }
  }
  set kind stdcell
  foreach pattern $macro_cells {
    if {[string match $pattern [get_property $cell ref_name]]} {
      set kind macro
    }
  }
  dict lappend leaves "$part $kind" $cell
}
set counts {}
foreach part $parts {
  lappend counts "$part [llength [dict get $leaves "$part stdcell"]] cells, [llength [dict get $leaves "$part macro"]] macros"
}
puts "power_report: [join $counts {; }]"
set scene [lindex [sta::scenes] 0]

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

# Standard-cell power is every group but the macros and pads, so the clock
# tree and its gates count as standard cells.
set group_names {Sequential Combinational Clock Macro Pad Total}
set corner [expr {[info exists env(POWER_CORNER)] ? $env(POWER_CORNER) : "TT"}]
foreach {run saif} $env(POWER_RUNS) {
  need_file $saif
  set groups [dict create]
  read_saif -scope $env(POWER_SCOPE) $saif

  set activity_file [file join $env(POWER_OUT) $run.activity.rpt]
  set power_file    [file join $env(POWER_OUT) $run.power.rpt]
  report_activity_annotation > $activity_file
  report_power -digits 6 > $power_file

  set handle [open $activity_file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^saif\s+(\d+)} $text -> annotated]} {
    fail "$run: no SAIF annotation count in $activity_file"
  }
  set unannotated 0
  regexp -line {^unannotated\s+(\d+)} $text -> unannotated

  set handle [open $power_file]
  set text [read $handle]
  close $handle
  foreach group $group_names {
    if {![regexp -line "^${group}\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "$run: no $group row in $power_file"
    }
    dict set groups $group [expr {$total * 1e3}]
  }
  set macro_mw   [dict get $groups Macro]
  set total_mw   [dict get $groups Total]
  set stdcell_mw [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]

  # by level
  set level [dict create]
  foreach part $parts {
    foreach kind {stdcell macro} {
      set sum 0.0
      foreach cell [dict get $leaves "$part $kind"] {
        set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
      }
      dict set level $part $kind [expr {$sum * 1e3}]
    }
  }

  set figures [open [file join $env(POWER_OUT) $run.figures] w]
  puts $figures [format "%-18s %s" corner $corner]
  puts $figures [format "%-18s %.6f" stdcell_mw $stdcell_mw]
  puts $figures [format "%-18s %.6f" macro_mw $macro_mw]
  puts $figures [format "%-18s %.6f" pad_mw [dict get $groups Pad]]
  puts $figures [format "%-18s %.6f" total_mw $total_mw]
  puts $figures [format "%-18s %.6f" top_stdcell_mw [dict get $level top stdcell]]
  puts $figures [format "%-18s %.6f" top_macro_mw [dict get $level top macro]]
  set block_std 0.0
  set block_macro 0.0
  set index 0
  foreach inst $block_instances {
    set std [dict get $level $inst stdcell]
    set macro [dict get $level $inst macro]
    puts $figures [format "%-18s %.6f" block${index}_stdcell_mw $std]
    puts $figures [format "%-18s %.6f" block${index}_macro_mw $macro]
    set block_std [expr {$block_std + $std}]
    set block_macro [expr {$block_macro + $macro}]
    incr index
  }
  puts $figures [format "%-18s %.6f" block_stdcell_mw $block_std]
  puts $figures [format "%-18s %.6f" block_macro_mw $block_macro]
  puts $figures [format "%-18s %d" annotated_pins $annotated]
  puts $figures [format "%-18s %d" unannotated_pins $unannotated]
  puts $figures [format "%-18s %s" design "$env(POWER_TOP)+${block}x[llength $block_instances]"]
  puts $figures [format "%-18s %s" saif $saif]
  puts $figures [format "%-18s %s" parasitics [string map {" " ""} $parasitics]]
  close $figures
  puts [format "power_report: %-10s %s standard cells %.3f mW (top %.3f, %s %.3f), macros %.3f mW (top %.3f, %s %.3f), total %.3f mW, %d pins annotated, %d not" \
    $run $corner $stdcell_mw [dict get $level top stdcell] $block $block_std \
    $macro_mw [dict get $level top macro] $block $block_macro $total_mw $annotated $unannotated]
}
