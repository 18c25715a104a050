# ============================================================================
# test_placement_gate.tcl  Placement gate on damaged slice layouts
# ============================================================================

# Run by the router from the project's root (make test-placement-gate), after
# the slice's flow. The gate must pass on the placed slice and fail on each
# damage below, with the fault it names.

set platform $::env(FLOW_HOME)/platforms/asap7
set results  build/flow/port_slice/results/asap7/port_slice/base
set scratch  [file normalize build/flow/port_slice/gate_test]
file mkdir $scratch
set ::env(RESULTS_DIR) $scratch
set ::env(REPORTS_DIR) $scratch
set ::env(FLOW_DIR)    [file normalize flow]

foreach vt {R L} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty build/views/fakeram7_64x256.lib
read_liberty build/views/fakeram7_64x21.lib
read_db $results/3_3_place_gp.odb
source $platform/setRC.tcl

set failures 0
proc run_gate {case sdc expected} {
  global failures
  set ::env(CHECK_SDC_FILE) $sdc
  set failed [catch {source $::env(FLOW_DIR)/scripts/check_placed.tcl} message]
  set found [expr {[lsearch -glob $::gate_faults "*$expected*"] >= 0}]
  if {$expected eq ""} {
    set good [expr {!$failed}]
  } else {
    set good [expr {$failed && $found}]
  }
  puts [format "%s: %s" [expr {$good ? "PASS" : "FAIL"}] $case]
  if {!$good} {
    incr failures
    puts "  $message"
  }
}

# Constraints add up within a session, so the case without port budgets
# comes first.
run_gate unconstrained tests/cases/gate_unconstrained.sdc "unconstrained endpoints"

# a constraint that matches nothing
run_gate unmatched tests/cases/gate_unmatched_port.sdc "get_ports cresp_middle_valid matches nothing"

# clean layout
run_gate clean constraints/port_slice.sdc ""

# an illegal macro: bank 1's data macro moved onto bank 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[1\\?\]\.u_bank\.u_data$} [$inst getName]]} {
    set moved $inst
  }
}
set place [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation 0 [lindex $place 1]
run_gate overlap constraints/port_slice.sdc "overlaps"
$moved setLocation {*}$place
$moved setPlacementStatus FIRM

# an unconnected supply pin
set inst [lindex [$block getInsts] 0]
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    set supply $iterm
  }
}
set net [$supply getNet]
$supply disconnect
run_gate supply constraints/port_slice.sdc "is not on a POWER net"
$supply connect $net

puts [expr {$failures ? "TEST FAIL" : "TEST PASS"}]
exit [expr {$failures ? 1 : 0}]
