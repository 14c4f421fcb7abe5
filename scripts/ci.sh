#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing line of passes and failures.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The lane's placement runs beside the function checks, on its own cores.
mkdir -p build
make --no-print-directory lane-place LANE_CORES=8 > build/ci-lane-place.log 2>&1 &
lane_place=$!

# MODEL AND BENCH DATA
step model-test make --no-print-directory model-test
step cases-check make --no-print-directory cases-check

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
step signoff-function make --no-print-directory ci-function

# LANE THROUGH PLACEMENT
lane_place_done() {
  wait "$lane_place"
  local status=$?
  tail -40 build/ci-lane-place.log
  return $status
}
step lane-place lane_place_done
step lane-floorplan-check make --no-print-directory lane-check-floorplan
step floorplan-check-fails-on-bad-input make --no-print-directory check-floorplan-selftest

# EARLY SIGN-OFF OF BOTH LEVELS
step lane-early make --no-print-directory lane-early
step lane-abstract make --no-print-directory lane-abstract
step top-synth make --no-print-directory top-synth
step top-early make --no-print-directory top-early

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
