# ============================================================================
# power_ratio.tcl  Idle and one-port power against full load
# ============================================================================

set idle_limit     0.15
set one_port_limit 0.40
set annotated_min  0.95

# With "shown" after the folder, the ratios are printed and not judged, as
# at a corner other than the typical one.
if {[llength $argv] ni {1 2} || ([llength $argv] == 2 && [lindex $argv 1] ne "shown")} {
  puts stderr "usage: tclsh power_ratio.tcl RUN_DIR ?shown?"
  exit 2
}
set run_dir [lindex $argv 0]
set judged [expr {[llength $argv] == 1}]
set level_tolerance 0.005

# ----------------------------------------------------------------------------
# Figures of each run
# ----------------------------------------------------------------------------

set failures {}
set figures [dict create]
foreach run {workload idle one_port} {
  set path [file join $run_dir $run.figures]
  if {![file readable $path]} {
    lappend failures "$run: no figures ($path)"
    continue
  }
  set handle [open $path]
  set values [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+)\s+(\S+)$} $line -> key value]} {
      dict set values $key $value
    } elseif {[string trim $line] ne ""} {
      lappend failures "$run: unparsed line in $path: $line"
    }
  }
  close $handle

  set complete 1
  foreach key {corner stdcell_mw macro_mw total_mw top_stdcell_mw top_macro_mw block_stdcell_mw block_macro_mw
               annotated_pins unannotated_pins design parasitics} {
    if {![dict exists $values $key]} {
      lappend failures "$run: no $key in $path"
      set complete 0
    }
  }
  foreach key {stdcell_mw macro_mw total_mw top_stdcell_mw top_macro_mw block_stdcell_mw block_macro_mw
               annotated_pins unannotated_pins} {
    if {[dict exists $values $key] && ![string is double -strict [dict get $values $key]]} {
      lappend failures "$run: $key is not a number in $path"
      set complete 0
    }
  }
  if {!$complete} {
    continue
  }
  set annotated [dict get $values annotated_pins]
  set pins [expr {$annotated + [dict get $values unannotated_pins]}]
  if {$pins == 0 || $annotated < $annotated_min * $pins} {
    lappend failures "$run: simulated activity on $annotated of $pins pins, less than [expr {round($annotated_min * 100)}]%"
  }
  if {[dict get $values stdcell_mw] <= 0 || [dict get $values total_mw] <= 0} {
    lappend failures "$run: no power"
    continue
  }

  # the levels must add up to the whole, or a leaf was lost or counted twice
  foreach kind {stdcell macro} {
    set whole [dict get $values ${kind}_mw]
    set parts [expr {[dict get $values top_${kind}_mw] + [dict get $values block_${kind}_mw]}]
    if {abs($parts - $whole) > $level_tolerance * max($whole, 1e-3)} {
      lappend failures [format "%s: %s power of the levels adds up to %.3f mW, not %.3f mW" $run $kind $parts $whole]
    }
  }
  dict set figures $run $values
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc cell {run key} {
  upvar figures figures
  if {![dict exists $figures $run]} {
    return "missing"
  }
  return [format "%.3f" [dict get $figures $run $key]]
}

proc ratio {run key} {
  upvar figures figures
  if {![dict exists $figures $run] || ![dict exists $figures workload]} {
    return ""
  }
  return [expr {[dict get $figures $run $key] / [dict get $figures workload $key]}]
}

proc show {value} {
  if {$value eq ""} {
    return "missing"
  }
  return [format "%.1f%%" [expr {100.0 * $value}]]
}

# Every run must come from the same design, parasitics and corner
set designs {}
dict for {run values} $figures {
  lappend designs "[dict get $values design], [dict get $values parasitics], [dict get $values corner]"
}
set designs [lsort -unique $designs]
if {[llength $designs] > 1} {
  lappend failures "the runs come from different designs, parasitics or corners: [join $designs {; }]"
}
set corner [expr {[dict size $figures] ? [dict get [lindex [dict values $figures] 0] corner] : "unknown"}]

puts "Power in mW at $corner from simulated activity, [join $designs {; }]"
puts [format "%-10s %11s %11s %11s %11s %11s %11s %11s %11s %11s" Workload "Top cells" "Top SRAMs" \
  "Slice cells" "Slice SRAMs" "Cells" "SRAMs" "Total" "Cells/full" "Total/full"]
foreach run {workload idle one_port} {
  puts [format "%-10s %11s %11s %11s %11s %11s %11s %11s %11s %11s" $run \
    [cell $run top_stdcell_mw] [cell $run top_macro_mw] [cell $run block_stdcell_mw] [cell $run block_macro_mw] \
    [cell $run stdcell_mw] [cell $run macro_mw] [cell $run total_mw] [show [ratio $run stdcell_mw]] [show [ratio $run total_mw]]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set checks [list \
  idle     stdcell_mw $idle_limit     "idle standard-cell power" \
  one_port stdcell_mw $one_port_limit "one-port standard-cell power" \
  one_port total_mw   $one_port_limit "one-port total power" \
]
set prefix [expr {$judged ? "power_ratio" : "power_ratio: $corner, not judged"}]
foreach {run key limit what} $checks {
  set value [ratio $run $key]
  if {$value eq ""} {
    lappend failures "$what: no ratio"
    continue
  }
  set text [format "%s is %.1f%% of full load, limit %.0f%%" $what [expr {100.0 * $value}] [expr {100.0 * $limit}]]
  if {$value > $limit && $judged} {
    lappend failures $text
  } else {
    puts "$prefix: $text"
  }
}

foreach failure $failures {
  puts "power_ratio: FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "power_ratio: [expr {$judged ? "PASS" : "$corner figures complete"}]"
