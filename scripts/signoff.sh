#!/usr/bin/env bash
# Builds both levels to GDS for both revisions, runs the whole sign-off of each level and
# revision and the project's own checks, and prints the time of every step and of the whole run.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
start_all=$SECONDS
mkdir -p build
times=build/signoff_times.txt
: > "$times"

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
    echo "$name pass $((SECONDS - start))" >> "$times"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
    echo "$name fail $((SECONDS - start))" >> "$times"
  fi
}

# Each make runs on its own, because the top's settings read the lane's views when make starts.
MAKE_QUIET="make --no-print-directory"

# LANE
# The lane of record is the timing ECO on its routed base, and the top reads its views and GDS.
step lane-finish $MAKE_QUIET lane-finish LANE_CORES=8
step lane-abstract $MAKE_QUIET lane-abstract LANE_CORES=8
step lane-eco $MAKE_QUIET lane-eco LANE_CORES=8
step lane-eco-abstract $MAKE_QUIET lane-eco-abstract LANE_CORES=8
step lane-signoff signoff run signoff/lane.toml -j 8
step macro-power $MAKE_QUIET macro-power

# TOP
# The top is placed, clocked and routed on the base lane's views, and its ECO rounds read the ECO
# lane's.
step top-finish $MAKE_QUIET top-finish TOP_CORES=8
step top-eco $MAKE_QUIET top-eco TOP_CORES=8
step top-signoff signoff run signoff/silverfish.toml -j 8

# OWN CHECKS
step lane-floorplan-check $MAKE_QUIET lane-check-floorplan
step top-floorplan-check $MAKE_QUIET top-check-floorplan
step four-state $MAKE_QUIET four-state
step scan-shift $MAKE_QUIET scan-shift SCAN_SHIFT_STAGE=6_final \
  SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco \
  SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco
step flat-timing $MAKE_QUIET flat-timing

# ECO REVISION
# The 897 ps rounds start from each level's 930 ps result, the lane first.
step lane-eco897 $MAKE_QUIET lane-eco897 LANE_CORES=8
step lane-eco897-abstract $MAKE_QUIET lane-eco897-abstract LANE_CORES=8
step lane-eco-signoff signoff run signoff/lane-eco.toml -j 8
step eco-count-lane $MAKE_QUIET eco-count-lane
step top-eco897 $MAKE_QUIET top-eco897 TOP_CORES=8
step top-eco-signoff signoff run signoff/silverfish-eco.toml -j 8
step eco-count-top $MAKE_QUIET eco-count-top
step floorplan-check-eco897 openroad -python -exit scripts/check_floorplan.py silverfish \
  build/silverfish/results/asap7/silverfish/eco897/6_final.odb flow/silverfish/config.mk
step scan-shift-eco897 $MAKE_QUIET scan-shift SCAN_SHIFT_STAGE=6_final \
  SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco897 \
  SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco897
step flat-timing-eco897 $MAKE_QUIET flat-timing FLAT_TIMING_PERIOD=897 \
  FLAT_TIMING_LANE_RUN=build/lane/results/asap7/lane/eco897 \
  FLAT_TIMING_TOP_RUN=build/silverfish/results/asap7/silverfish/eco897

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed, $((SECONDS - start_all)) s in all"
echo "total $((SECONDS - start_all))" >> "$times"
[ "$failed" -eq 0 ]
