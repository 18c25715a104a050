# ============================================================================
# test_ir_maps.tcl  Drop maps on damaged inputs
# ============================================================================

# tclsh tests/test_ir_maps.tcl SOURCES WORK_DIR, from the project's root
# (make test-ir-maps). Each case runs make ir-maps with one input damaged,
# and must fail with the fault that it names.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh test_ir_maps.tcl SOURCES WORK_DIR"
  exit 2
}
lassign $argv sources work
set cases tests/cases
set failed 0
file delete -force $work
file mkdir $work

proc check {name says args} {
  global failed work
  set status [catch {exec make --no-print-directory ir-maps IR_DIR=$work/$name IR_IMAGES=$work/$name/images \
    {*}$args 2>@1} output]
  if {!$status} {
    puts "FAIL $name: the drop check passed"
    incr failed
  } elseif {![regexp -line -- $says $output]} {
    puts "FAIL $name: output lacks \"$says\""
    puts [join [lrange [split $output \n] end-15 end] \n]
    incr failed
  } else {
    puts "ok   $name: [lindex [regexp -line -inline -- $says $output] 0]"
  }
}

# ----------------------------------------------------------------------------
# Summary of both levels
# ----------------------------------------------------------------------------

# A folder of figures: the top's drop per rail, the drop at each slice's
# pins in the top, and each slice's own drop (% of the supply)
proc figures {name top at_pins own} {
  global work
  set folder [file join $work summary $name]
  file delete -force $folder
  file mkdir [file join $folder ring_stop]
  set handle [open [file join $folder ring_stop drop.txt] w]
  foreach net {VDD VSS} {
    puts $handle [format "ring_stop %s %.3f %.2f" $net $top [expr {$top * 7}]]
  }
  close $handle
  set handle [open [file join $folder ring_stop blocks.txt] w]
  foreach index {0 1 2 3} {
    foreach net {VDD VSS} {
      puts $handle [format "g_slice\\\[%d\\\]\\.u_slice %s %.3f %.2f" $index $net $at_pins [expr {$at_pins * 7}]]
    }
  }
  close $handle
  foreach index {0 1 2 3} slice $own {
    if {$slice eq ""} {
      continue
    }
    file mkdir [file join $folder port_slice_$index]
    set handle [open [file join $folder port_slice_$index drop.txt] w]
    foreach net {VDD VSS} {
      puts $handle [format "port_slice_%d %s %.3f %.2f" $index $net $slice [expr {$slice * 7}]]
    }
    close $handle
  }
  return $folder
}

proc summary {name expect says folder} {
  global failed
  set status [catch {exec tclsh scripts/ir_summary.tcl $folder 3.0 2.25 0.75 1.25 2>@1} output]
  if {($expect eq "pass") == $status || ![regexp -line -- $says $output]} {
    puts "FAIL summary_$name: expected the check to $expect with \"$says\""
    puts $output
    incr failed
  } else {
    puts "ok   summary_$name: [lindex [regexp -line -inline -- $says $output] 0]"
  }
}

summary good pass {g_slice.*share 3[0-9]%} [figures good 2.0 1.5 {0.7 0.6 0.6 0.6}]
summary sum_over fail {VDD: summed drop 3.100% over 3.0%} [figures sum_over 2.2 2.0 {0.9 0.6 0.6 0.6}]
summary top_over fail {VSS: top drop 2.300% over its share of 2.25%} [figures top_over 2.3 2.0 {0.5 0.5 0.5 0.5}]
summary slice_over fail {drop of slice 2 0.800% over its share} [figures slice_over 1.5 1.0 {0.5 0.5 0.8 0.5}]
summary slice_missing fail {no figures of slice g_slice\[3\]\.u_slice} [figures slice_missing 1.5 1.0 {0.5 0.5 0.5}]
file delete [file join $work summary slice_missing port_slice_2 drop.txt]
summary slice_file_missing fail {no figures: .*port_slice_2/drop.txt} [file join $work summary slice_missing]

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# the top's layout is missing
check missing_def "missing input $work/none.def" IR_TOP_DEF=$work/none.def

# activity of another design, which names no pin of the slice
check activity_other {no pin annotated from \S+/activity\.saif at ring_stop_tb/dut/g_slice} \
  IR_ACTIVITY=$cases/ir_other_design.saif

# each rail of the top fed by one bump at the west end
if {[catch {exec sed -f $cases/ir_one_bump.sed $sources > $work/one_bump.toml} message]} {
  puts "FAIL one_bump: $message"
  incr failed
} else {
  check one_bump {^VDD .* FAIL$} IR_SOURCES=$work/one_bump.toml
}

puts [expr {$failed ? "TEST FAIL" : "TEST PASS"}]
exit [expr {$failed ? 1 : 0}]
