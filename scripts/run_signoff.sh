#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh  Both levels to GDS, sign-off and own measurements
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/signoff/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - started)) s, last lines:"
    tail -25 "build/signoff/$name.log"
  fi
}

# slice: layout, views, sign-off
step views              make views
step layout_slice       make layout-port_slice
step abstract_slice     make abstract-port_slice
step signoff_slice      make signoff-port_slice

# top: layout and sign-off
step layout_top         make layout-ring_stop
step signoff_top        make signoff-ring_stop

# own measurements on the final netlists
step scan_shift_slice   make scan-shift-port_slice
step scan_shift_top     make scan-shift-ring_stop
step four_state         make four-state
step bist_netlist       make bist-netlist
step flat_timing        make flat-timing
step workloads          make workloads
step power_ratio        make power-ratio
step vt_gating          make vt-gating
step ir_maps            make ir-maps

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
