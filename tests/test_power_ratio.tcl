# ============================================================================
# test_power_ratio.tcl  Power ratio and activity checks on bad inputs
# ============================================================================

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh test_power_ratio.tcl WORK_DIR"
  exit 2
}
set work  [lindex $argv 0]
set cases tests/cases
set failed 0

# $expect is pass or fail; the output must hold $says
proc check {name expect says command} {
  global failed
  set status [catch {exec {*}$command 2>@1} output]
  if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
    puts "FAIL $name: could not run: $output"
    incr failed
    return
  }
  set passed [expr {!$status}]
  if {($expect eq "pass") != $passed} {
    puts "FAIL $name: expected the check to $expect"
    puts $output
    incr failed
  } elseif {[string first $says $output] < 0} {
    puts "FAIL $name: output lacks \"$says\""
    puts $output
    incr failed
  } else {
    puts "ok   $name"
  }
}

# A run folder from the good figures, with one file swapped or removed
proc run_folder {name {run ""} {variant ""}} {
  global work cases
  set folder [file join $work $name]
  file delete -force $folder
  file mkdir $folder
  foreach base {workload idle one_port} {
    file copy [file join $cases power_figures $base.figures] $folder
  }
  if {$run ne "" && $variant eq ""} {
    file delete [file join $folder $run.figures]
  } elseif {$run ne ""} {
    file copy -force [file join $cases power_figures $variant.figures] [file join $folder $run.figures]
  }
  return $folder
}

# ----------------------------------------------------------------------------
# Ratio table
# ----------------------------------------------------------------------------

check good pass "power_ratio: PASS" \
  [list tclsh scripts/power_ratio.tcl [run_folder good]]
check missing_idle fail "idle: no figures" \
  [list tclsh scripts/power_ratio.tcl [run_folder missing_idle idle]]
check missing_workload fail "no ratio" \
  [list tclsh scripts/power_ratio.tcl [run_folder missing_workload workload]]
check idle_over fail "idle standard-cell power is 16.0% of full load" \
  [list tclsh scripts/power_ratio.tcl [run_folder idle_over idle idle_over]]
check one_port_total_over fail "one-port total power is 42.9% of full load" \
  [list tclsh scripts/power_ratio.tcl [run_folder one_port_total_over one_port one_port_total_over]]
check workload_unannotated fail "less than 95%" \
  [list tclsh scripts/power_ratio.tcl [run_folder workload_unannotated workload workload_unannotated]]
check idle_unparsed fail "stdcell_mw is not a number" \
  [list tclsh scripts/power_ratio.tcl [run_folder idle_unparsed idle idle_unparsed]]
check mixed_parasitics fail "different designs, parasitics or corners" \
  [list tclsh scripts/power_ratio.tcl [run_folder mixed_parasitics one_port one_port_no_parasitics]]
check mixed_corners fail "different designs, parasitics or corners" \
  [list tclsh scripts/power_ratio.tcl [run_folder mixed_corners idle idle_other_corner]]
check levels_apart fail "stdcell power of the levels adds up to 32.500 mW, not 40.000 mW" \
  [list tclsh scripts/power_ratio.tcl [run_folder levels_apart workload workload_levels_apart]]
check shown_over pass "not judged: idle standard-cell power is 16.0% of full load" \
  [list tclsh scripts/power_ratio.tcl [run_folder shown_over idle idle_over] shown]
check shown_missing fail "idle: no figures" \
  [list tclsh scripts/power_ratio.tcl [run_folder shown_missing idle] shown]

# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------

check saif_toggles pass "1600 toggles" \
  [list python3 scripts/check_activity.py [file join $cases power_toggles.saif] [file join $work toggles.txt]]
check saif_no_toggles fail "no toggles" \
  [list python3 scripts/check_activity.py [file join $cases power_no_toggles.saif] [file join $work no_toggles.txt]]
check saif_missing fail "FAIL" \
  [list python3 scripts/check_activity.py [file join $cases power_missing.saif] [file join $work missing.txt]]

if {$failed} {
  puts "test_power_ratio: $failed failed"
  exit 1
}
puts "test_power_ratio: PASS"
