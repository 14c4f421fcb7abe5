#!/usr/bin/env bash
# Builds both levels to GDS for the 930 and 897 ps revisions and the 860 ps grade, runs the whole
# sign-off of each level and revision and the project's own checks, and prints the time of every
# step and of the whole run.
set -u
cd "$(dirname "$0")/.."

# Extra flags for every sign-off run, for example --release.
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}

mkdir -p build
steps=build/signoff_steps
rm -rf "$steps"
mkdir -p "$steps"
times=build/signoff_times.txt
: > "$times"
start_all=$SECONDS

# A step waits for the steps it needs, and fails unrun if one of them failed. A need written
# after:NAME only waits for NAME to end, whatever its result: the 897 ps revision's own checks
# follow the base's so as not to run beside them, and must run even where the base's fail. Its
# output goes to build/signoff_steps/NAME.log.
step() {
  local name=$1 needs=$2
  shift 2
  local need
  for need in $needs; do
    local order_only=0
    if [[ $need == after:* ]]; then
      order_only=1
      need=${need#after:}
    fi
    while [ ! -f "$steps/$need.status" ]; do sleep 15; done
    if [ $order_only = 0 ] && [ "$(cat "$steps/$need.status")" != pass ]; then
      echo "$name fail 0 not run, $need failed" >> "$times"
      echo fail > "$steps/$name.status"
      echo "=== $name: FAIL (not run, $need failed)"
      return 1
    fi
  done
  echo "=== $name: start"
  local start=$SECONDS result=fail
  if "$@" > "$steps/$name.log" 2>&1; then
    result=pass
  fi
  echo "$name $result $((SECONDS - start))" >> "$times"
  echo "$result" > "$steps/$name.status.tmp"
  mv "$steps/$name.status.tmp" "$steps/$name.status"
  echo "=== $name: $result ($((SECONDS - start)) s)"
}

# Each make runs on its own, because the top's settings read the lane's views when make starts.
# Thread counts are those of the runs of record, since a run repeats exactly only at its own.
MAKE_QUIET="make --no-print-directory"

# BASE LANE
step four-state "" $MAKE_QUIET four-state &
step lane-finish "" $MAKE_QUIET lane-finish LANE_CORES=8
step lane-abstract "lane-finish" $MAKE_QUIET lane-abstract LANE_CORES=8

# LANE BRANCH
# The lane of record is the timing ECO on its routed base, and the top reads its views and GDS.
# The 897 ps rounds start from the 930 ps result.
(
  step lane-eco "lane-abstract" $MAKE_QUIET lane-eco LANE_CORES=8
  step lane-eco-abstract "lane-eco" $MAKE_QUIET lane-eco-abstract LANE_CORES=8
  step lane-floorplan-check "lane-finish" $MAKE_QUIET lane-check-floorplan
  step lane-signoff "lane-eco-abstract" signoff run signoff/lane.toml -j 6 $SIGNOFF_FLAGS
  step macro-power "lane-signoff" $MAKE_QUIET macro-power
  step lane-eco897 "lane-eco-abstract" $MAKE_QUIET lane-eco897 LANE_CORES=6
  step lane-eco897-abstract "lane-eco897" $MAKE_QUIET lane-eco897-abstract LANE_CORES=6
  step eco-count-lane "lane-eco897" $MAKE_QUIET eco-count-lane
  step lane-eco-signoff "lane-eco897-abstract lane-signoff" \
    signoff run signoff/lane-eco.toml -j 6 $SIGNOFF_FLAGS
  step macro-power-eco897 "lane-eco-signoff" $MAKE_QUIET macro-power \
    MACRO_POWER_INSTANCES=build/signoff/lane-eco/power/instances.tsv
) &

# 860 PS LANE
# The grade's rounds start from the 930 ps result too, after the 897 ps rounds, at their thread
# count.
(
  step lane-eco860 "lane-eco-abstract after:lane-eco897" $MAKE_QUIET lane-eco860 LANE_CORES=6
  step lane-eco860-abstract "lane-eco860" $MAKE_QUIET lane-eco860-abstract LANE_CORES=6
  step eco-count-lane860 "lane-eco860" $MAKE_QUIET eco-count-lane \
    ECO_COUNT_LANE_RESULT=build/lane/results/asap7/lane/eco860
  step lane-eco860-signoff "lane-eco860-abstract after:lane-eco-signoff" \
    signoff run signoff/lane-eco860.toml -j 6 $SIGNOFF_FLAGS
  step macro-power-eco860 "lane-eco860-signoff" $MAKE_QUIET macro-power \
    MACRO_POWER_INSTANCES=build/signoff/lane-eco860/power/instances.tsv
) &

# TOP BRANCH
# The top is placed, clocked and routed on the base lane's views, and its ECO rounds read the ECO
# lane's. Sign-off of each top revision waits for its lane's, which the levels check reads.
(
  step top-finish "lane-abstract" $MAKE_QUIET top-finish TOP_CORES=8
  step top-eco "top-finish lane-eco-abstract" $MAKE_QUIET top-eco TOP_CORES=8
  step top-floorplan-check "top-finish" $MAKE_QUIET top-check-floorplan
  (
    step top-signoff "top-eco lane-signoff" signoff run signoff/silverfish.toml -j 7 $SIGNOFF_FLAGS
    step scan-shift "top-eco" $MAKE_QUIET scan-shift SCAN_SHIFT_STAGE=6_final \
      SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco \
      SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco
    step flat-timing "top-eco" $MAKE_QUIET flat-timing
  ) &
  step top-eco897 "top-eco lane-eco897-abstract" $MAKE_QUIET top-eco897 TOP_CORES=6
  (
    step top-eco-signoff "top-eco897 lane-eco-signoff" \
      signoff run signoff/silverfish-eco.toml -j 7 $SIGNOFF_FLAGS
  ) &
  step eco-count-top "top-eco897" $MAKE_QUIET eco-count-top
  step floorplan-check-eco897 "top-eco897" openroad -python -exit scripts/check_floorplan.py \
    silverfish build/silverfish/results/asap7/silverfish/eco897/6_final.odb flow/silverfish/config.mk
  step scan-shift-eco897 "top-eco897 after:scan-shift" $MAKE_QUIET scan-shift SCAN_SHIFT_STAGE=6_final \
    SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco897 \
    SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco897
  step flat-timing-eco897 "top-eco897 after:flat-timing" $MAKE_QUIET flat-timing FLAT_TIMING_PERIOD=897 \
    FLAT_TIMING_LANE_RUN=build/lane/results/asap7/lane/eco897 \
    FLAT_TIMING_TOP_RUN=build/silverfish/results/asap7/silverfish/eco897
  wait
) &

# 860 PS TOP
# Beside the 897 ps steps, from the top's 930 ps result with the 860 ps lane.
(
  step top-eco860 "top-eco lane-eco860-abstract" $MAKE_QUIET top-eco860 TOP_CORES=6
  (
    step top-eco860-signoff "top-eco860 lane-eco860-signoff after:top-eco-signoff" \
      signoff run signoff/silverfish-eco860.toml -j 7 $SIGNOFF_FLAGS
  ) &
  step eco-count-top860 "top-eco860" $MAKE_QUIET eco-count-top \
    ECO_COUNT_TOP_RESULT=build/silverfish/results/asap7/silverfish/eco860
  step floorplan-check-eco860 "top-eco860" openroad -python -exit scripts/check_floorplan.py \
    silverfish build/silverfish/results/asap7/silverfish/eco860/6_final.odb flow/silverfish/config.mk
  step scan-shift-eco860 "top-eco860 after:scan-shift-eco897" $MAKE_QUIET scan-shift SCAN_SHIFT_STAGE=6_final \
    SCAN_SHIFT_LANE_RUN=build/lane/results/asap7/lane/eco860 \
    SCAN_SHIFT_TOP_RUN=build/silverfish/results/asap7/silverfish/eco860
  step flat-timing-eco860 "top-eco860 after:flat-timing-eco897" $MAKE_QUIET flat-timing FLAT_TIMING_PERIOD=860 \
    FLAT_TIMING_LANE_RUN=build/lane/results/asap7/lane/eco860 \
    FLAT_TIMING_TOP_RUN=build/silverfish/results/asap7/silverfish/eco860
  wait
) &
wait

# SUMMARY
passed=$(awk '$2 == "pass"' "$times" | wc -l)
failed=$(awk '$2 == "fail"' "$times" | wc -l)
if [ "$failed" -ne 0 ]; then
  echo "failed: $(awk '$2 == "fail" {print $1}' "$times" | tr '\n' ' ')"
fi
echo "signoff: $passed passed, $failed failed, $((SECONDS - start_all)) s in all"
echo "total - $((SECONDS - start_all))" >> "$times"
[ "$failed" -eq 0 ]
