# ============================================================================
# test_flat_timing.tcl  Flat timing on damaged inputs
# ============================================================================

# tclsh tests/test_flat_timing.tcl SLICE_NETLIST SLICE_SPEF WORK_DIR, from the
# project's root (make test-flat-timing). Each case runs make flat-timing at
# the slow corner, in functional mode unless it says otherwise, with one
# input damaged, and must fail with the fault that it names.

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh test_flat_timing.tcl SLICE_NETLIST SLICE_SPEF WORK_DIR"
  exit 2
}
lassign $argv slice_netlist slice_spef work
set cases tests/cases
set failed 0
file delete -force $work
file mkdir $work

proc check {name says args} {
  global failed work
  set status [catch {exec make --no-print-directory flat-timing FLAT_DIR=$work/$name \
    FLAT_MODES=func FLAT_CORNERS=slow FLAT_JOBS=1 {*}$args 2>@1} output]
  if {!$status} {
    puts "FAIL $name: flat timing passed"
    incr failed
  } elseif {[string first $says $output] < 0} {
    puts "FAIL $name: output lacks \"$says\""
    puts [join [lrange [split $output \n] end-15 end] \n]
    incr failed
  } else {
    puts "ok   $name: $says"
  }
}

proc damaged {source script target} {
  if {[catch {exec sed -f $script $source > $target} message]} {
    puts "FAIL: can't write $target: $message"
    exit 1
  }
  return $target
}

foreach path [list $slice_netlist $slice_spef] {
  if {![file readable $path]} {
    puts "FAIL: can't read $path"
    puts "TEST FAIL"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# the slice's SPEF is missing
check missing_spef "missing input $work/none_SS.spef" FLAT_SLICE_SPEF=$work/none_%.spef

# a tenth of the slice's nets lose their parasitics
damaged $slice_spef $cases/flat_spef_net_removed.sed $work/port_slice_SS.spef
check spef_net_removed "loaded drivers without full parasitics" FLAT_SLICE_SPEF=$work/port_slice_%.spef

# every buffer and inverter of the slice at its weakest size
damaged $slice_netlist $cases/flat_weak_buffers.sed $work/port_slice.v
check weak_buffers "setup slack -" FLAT_SLICE_NETLIST=$work/port_slice.v

# shift with scan_en held at 1, where the clock gates pass no edge
check shift_held "registers get no edge of fab_clk" FLAT_MODES=shift FLAT_FREE_shift=

# a port to free that the design lacks, or that no case analysis holds
check free_unknown "port scan_enable to free is not in ring_stop" FLAT_MODES=shift FLAT_FREE_shift=scan_enable
check free_unheld "port mbist_start to free is held by no case analysis" FLAT_FREE_func=mbist_start

# flip-flop pins to hold that are malformed or that no flip-flop has
check register_case_value "entry SE=2 is not PIN=0 or PIN=1" FLAT_MODES=shift FLAT_REGISTER_CASE_shift=SE=2
check register_case_pin "no flip-flop has a pin SEN" FLAT_MODES=shift FLAT_REGISTER_CASE_shift=SEN=1

# a flip-flop pin to leave unchecked that no flip-flop has
check register_unchecked "no flip-flop has a pin DX to leave unchecked" FLAT_MODES=shift FLAT_REGISTER_UNCHECKED_shift=DX

puts [expr {$failed ? "TEST FAIL" : "TEST PASS"}]
exit [expr {$failed ? 1 : 0}]
