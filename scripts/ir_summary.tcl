# ============================================================================
# ir_summary.tcl  Summed drop of both levels per rail
# ============================================================================

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh ir_summary.tcl IR_DIR LIMIT_PCT TOP_SHARE_PCT SLICE_SHARE_PCT SCALE"
  exit 2
}
lassign $argv dir limit top_share slice_share scale
set failures {}

# "LEVEL NET PERCENT MV" lines of drop.txt, "INSTANCE NET PERCENT MV" of blocks.txt
proc read_drops {path} {
  global failures
  set drops [dict create]
  if {[catch {open $path} handle]} {
    lappend failures "no figures: $path"
    return $drops
  }
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      lappend failures "unparsed line in $path: $line"
      continue
    }
    lassign $line name net percent mv
    dict set drops $name $net [list $percent $mv]
  }
  close $handle
  return $drops
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set top [read_drops [file join $dir ring_stop drop.txt]]
set at_slice [read_drops [file join $dir ring_stop blocks.txt]]

# Each slice's folder port_slice_N holds its own drop with the activity of
# the slice instance numbered N in the top
set slices [dict create]
foreach folder [lsort [glob -nocomplain -directory $dir -type d port_slice_*]] {
  regexp {port_slice_(\d+)$} $folder -> index
  set drops [read_drops [file join $folder drop.txt]]
  dict for {level rails} $drops {
    dict set slices $index $rails
  }
}
if {![dict size $slices]} {
  lappend failures "no slice figures in $dir"
}
if {![dict size $at_slice]} {
  lappend failures "no drop at the slice pins in the top"
}
foreach name [dict keys $at_slice] {
  if {![regexp {\d+} $name index] || ![dict exists $slices $index]} {
    lappend failures "no figures of slice $name, placed in the top"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "Worst static drop at %.2f times full load, %% of the supply (mV)" $scale]
puts [format "%-5s %16s %16s %16s  %s" rail top slice sum "limit $limit%"]
set positions {}
foreach net {VDD VSS} {
  if {![dict exists $top ring_stop $net]} {
    lappend failures "$net: no figure of the top"
    continue
  }
  lassign [dict get $top ring_stop $net] top_pct top_mv

  # worst slice alone, and the worst position: the top's drop at a slice's
  # pins with that slice's own drop on top of it
  set slice_pct -1
  set position_pct -1
  dict for {index rails} $slices {
    if {![dict exists $rails $net]} {
      lappend failures "$net: no figure of slice $index"
      continue
    }
    lassign [dict get $rails $net] pct mv
    if {$pct > $slice_pct} {
      set slice_pct $pct
      set slice_mv $mv
      set slice_index $index
    }
    set instance ""
    dict for {name figures} $at_slice {
      if {[regexp {\d+} $name number] && $number == $index && [dict exists $figures $net]} {
        set instance $name
      }
    }
    if {$instance eq ""} {
      lappend failures "$net: no drop at the pins of slice $index in the top"
      continue
    }
    lassign [dict get $at_slice $instance $net] pins_pct pins_mv
    if {$pins_pct + $pct > $position_pct} {
      set position_pct [expr {$pins_pct + $pct}]
      set position [format "%s %s: %.3f%% at its pins in the top and %.3f%% of its own, %.3f%% (%.1f mV), the slice's share %.0f%%" \
        $net $instance $pins_pct $pct $position_pct [expr {$pins_mv + $mv}] [expr {100.0 * $pct / max($position_pct, 1e-9)}]]
    }
  }
  if {$slice_pct < 0} {
    continue
  }

  set sum [expr {$top_pct + $slice_pct}]
  set result [expr {$sum > $limit ? "FAIL" : "PASS"}]
  puts [format "%-5s %7.3f (%5.1f) %7.3f (%5.1f) %7.3f (%5.1f)  %s" $net $top_pct $top_mv \
    $slice_pct $slice_mv $sum [expr {$top_mv + $slice_mv}] $result]
  if {$sum > $limit} {
    lappend failures [format "%s: summed drop %.3f%% over %s%%" $net $sum $limit]
  }
  if {$top_pct > $top_share} {
    lappend failures [format "%s: top drop %.3f%% over its share of %s%%" $net $top_pct $top_share]
  }
  if {$slice_pct > $slice_share} {
    lappend failures [format "%s: drop of slice %s %.3f%% over its share of %s%%" $net $slice_index $slice_pct $slice_share]
  }
  if {$position_pct >= 0} {
    lappend positions $position
  }
}

puts "Shares: top $top_share%, slice $slice_share%; worst slice position per rail:"
foreach line $positions {
  puts "  $line"
}
foreach failure $failures {
  puts "ir_summary: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ir_summary: PASS"
