# ============================================================================
# test_scan_shift.tcl  Scan shift run on a netlist with one chain broken
# ============================================================================

# Usage: tclsh tests/test_scan_shift.tcl LEVEL NETLIST ORDER SLICE_NETLIST SLICE_ORDER
#
# One flop of a chain takes its SI from the input of the flop before it.
# The run must end in SCAN SHIFT FAIL and name that chain, and no other.
# Then one SRAM takes its ce_in from a scan flop's output, and the run must
# fail and name that SRAM.

lassign $argv level netlist order slice_netlist slice_order
set work build/gatesim/test-scan-$level
file delete -force $work
file mkdir $work

# a chain with flops of this level: slice chain 3, or the top's last chain,
# which holds top flops only
set file [open $order]
set lines [split [string trim [read $file]] "\n"]
close $file
set chain [expr {$level eq "port_slice" ? 3 : [llength $lines] - 1}]
set own [lsearch -all -inline -not [lrange [lindex $lines $chain] 3 end] */chain*]
set position [expr {max(2, [llength $own] / 2)}]
puts [exec tclsh tests/scan_break_chain.tcl $netlist $order $chain $position $work/broken.v]

# the sub-make takes only the settings given here
unset -nocomplain env(MAKEFLAGS) env(MFLAGS) env(MAKELEVEL)
set settings [list GATESIM_DIR=$work NETLIST_$level=$work/broken.v SCAN_ORDER_$level=$order]
if {$level ne "port_slice"} {
  lappend settings NETLIST_port_slice=$slice_netlist SCAN_ORDER_port_slice=$slice_order
}
set failed [catch {exec make --no-print-directory scan-shift-$level {*}$settings 2>@1} output]
puts $output

set failing_chains [regexp -all -inline -line {^scan shift: chain +\d+ .*: FAIL} $output]
set status 0
if {$failed && [regexp -line {^SCAN SHIFT FAIL} $output] && [llength $failing_chains] == 1
    && [regexp "chain +$chain length" [lindex $failing_chains 0]]} {
  puts "TEST PASS: the scan shift run fails on $level with chain $chain broken at flop $position"
} else {
  puts "TEST FAIL: the scan shift run did not fail on chain $chain alone"
  set status 1
}

# an SRAM enabled from a toggling flop
set report [exec tclsh tests/scan_enable_sram.tcl $netlist $work/enabled.v]
puts $report
regexp {^scan sram: (\S+) takes} $report -> sram
set settings [lreplace $settings 1 1 NETLIST_$level=$work/enabled.v]
set failed [catch {exec make --no-print-directory scan-shift-$level {*}$settings 2>@1} output]
puts $output
if {$failed && [regexp -line {^SCAN SHIFT FAIL} $output]
    && [string first "$sram ce_in" $output] >= 0} {
  puts "TEST PASS: the scan shift run fails on $level with $sram enabled in shift"
} else {
  puts "TEST FAIL: the scan shift run did not report $sram enabled in shift"
  set status 1
}
exit $status
