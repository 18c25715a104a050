#!/usr/bin/env bash
# ============================================================================
# run_ci.sh  Landing checks in order, with a count
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - started)) s, last lines:"
    tail -25 "build/ci/$name.log"
  fi
}

# A long step that shares no build folder with the others runs beside them,
# and is counted when it ends.
background() {
  local name=$1
  shift
  echo "=== $name started beside the others: $*"
  ( started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
      echo "passed $((SECONDS - started))" > "build/ci/$name.status"
    else
      echo "failed $((SECONDS - started))" > "build/ci/$name.status"
    fi ) &
  background_jobs+=("$name:$!")
}

join_background() {
  local entry name status seconds
  for entry in "${background_jobs[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    read -r status seconds < "build/ci/$name.status" || status=missing
    if [ "$status" = passed ]; then
      passed=$((passed + 1))
      echo "=== $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "=== $name FAILED ($status), last lines:"
      tail -25 "build/ci/$name.log"
    fi
  done
}

background_jobs=()
rm -f build/ci/*.status

# SRAM views and their tests
step views          make views
step test_views     make test-views
step test_models    make test-sram-models

# mutants take most of the time and write only their own folder
background mutants  make mutants

# RTL, bench, coverage and mutants
step function       make function
step coverage       make coverage
step bench_faults   make bench-faults
step port_rate      make port-rate

# slice through global placement, equivalence, early checks
step place_slice    make place-port_slice
step equiv_slice    make equiv-port_slice
step gate_test      make test-placement-gate
step early_slice    make early-port_slice
step floorplan      make check-floorplan

# top synthesis and its early checks
step synth_top      make synth-ring_stop
step early_top      make early-ring_stop

join_background

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
