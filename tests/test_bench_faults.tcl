# ============================================================================
# test_bench_faults.tcl  The bench fails on a ring stop with faults
# ============================================================================

# Each case runs one bench run on the ring stop wrapped in
# tests/cases/bench_fault_top.sv with one fault switched on, or with stimulus
# that breaks the interface's reset rules, and the run must end in BENCH FAIL
# with the error named. The same build without a fault must pass. The build
# has the clock gate monitor, so the idle run checks every gate.
package require json

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set work build/bench/faults
set threads 3
set kit_cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

set cases {
  {{}                  idle      BENCH\ PASS}
  {+fault_ring_bit     idle      BENCH\ FAIL}
  {+fault_ingress_bit  ecc       BENCH\ FAIL}
  {+fault_tag_line     responses BENCH\ FAIL}
  {+fault_egress_stuck one_port  BENCH\ FAIL}
  {+fault_cresp_late   idle      BENCH\ FAIL}
  {+fault_gate_open    idle      {BENCH FAIL*clock gates passed edges while the stop was idle}}
  {+fault_row_gate_open workload {BENCH FAIL*g_row?6?.u_row_gate*opened*lines queued*}}
  {+mbist_mode_hold=6  mbist     {BENCH FAIL*cycles after mbist_mode changed}}
}

# ----------------------------------------------------------------------------
# Build: the real top renamed, under the wrapper
# ----------------------------------------------------------------------------
file delete -force $work
file mkdir $work/rtl
set design [json::json2dict [read [open design.json]]]
set rtl_files {}
foreach path [dict get $design files] {
  set copy $work/rtl/[file tail $path]
  if {[file tail $path] eq "ring_stop.v"} {
    exec sed -f tests/cases/bench_top_renamed.sed $path > $copy
  } else {
    file copy $path $copy
  }
  lappend rtl_files $copy
}
set bench_files [dict get $design bench files]
set sources [list models/fakeram7_64x256.v models/fakeram7_64x21.v {*}[lrange $bench_files 0 end-1] \
  {*}$rtl_files tests/cases/bench_fault_top.sv [lindex $bench_files end] tb/clock_gate_monitor.sv]

if {[catch {exec verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -Irtl --top-module ring_stop_tb -Mdir $work/obj -v $kit_cells {*}$sources > $work/build.log 2>@1} message]} {
  puts "build failed, see $work/build.log"
  exit 1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
set passed 0
set failed 0
foreach case $cases {
  lassign $case fault test expected
  set log $work/[string trimleft [expr {$fault eq "" ? "no_fault" : $fault}] +].log
  catch {exec $work/obj/Vring_stop_tb +test=$test +seed=1 {*}$fault +period_ns=1 > $log 2>@1}
  set verdict ""
  foreach line [split [read [open $log]] \n] {
    if {[string match "BENCH *" $line]} { set verdict $line }
  }
  if {[string match "$expected*" $verdict]} {
    incr passed
    puts "ok    [format %-20s [expr {$fault eq "" ? "no fault" : $fault}]] $test: $verdict"
  } else {
    incr failed
    puts "WRONG [format %-20s [expr {$fault eq "" ? "no fault" : $fault}]] $test: '$verdict', expected $expected"
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
