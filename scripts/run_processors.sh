#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

processors=${1:-}
case $processors in
  3 | 4 | 5 | 6) ;;
  *)
    echo "usage: scripts/run_processors.sh P (P = 3 to 6)" >&2
    exit 2
    ;;
esac
work=build/processors_p$processors
cases=build/cases_p$processors

# BENCH DATA
python3 model/generate_cases.py --processors "$processors" --output "$cases"

# RTL COPY
# The top instances its lanes without parameters, so the default in lane.sv is the built value.
pattern='^  parameter int PROCESSORS = 4$'
matches=$(grep -c "$pattern" rtl/lane.sv || true)
if [ "$matches" -ne 1 ]; then
  echo "run_processors: $matches lines of rtl/lane.sv match '$pattern', expected exactly 1" >&2
  exit 1
fi
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
sed -i "s/$pattern/  parameter int PROCESSORS = $processors/" "$work/rtl/lane.sv"
grep -n "^  parameter int PROCESSORS" "$work/rtl/lane.sv"

# MODELS
# The kit's fakeram models with the write corrected and the two kit cells, as the sign-off bench
# compiles them.
models=build/signoff/bench/bench/models.sv
if [ ! -f "$models" ]; then
  echo "run_processors: $models is missing, run make bench first" >&2
  exit 1
fi

# BUILD
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  -j 4 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -MAKEFLAGS OBJCACHE= \
  --Mdir "$root/$work/obj" --prefix Vbench --top-module silverfish_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$root/tb" -I"$root/$work/rtl" -I"$root" \
  "$root/$models" "$root/$work"/rtl/*.sv "$root"/tb/*.sv \
  > "$work/build.log" 2>&1 || {
  tail -n 30 "$work/build.log" >&2
  echo "run_processors: build failed, see $work/build.log" >&2
  exit 1
}
build_seconds=$((SECONDS - start))

# WORKLOAD
start=$SECONDS
status=0
prlimit --fsize=50000000 --core=0 --stack=1000000000 "$work/obj/bench" +verilator+seed+1 \
  +test=workload +period_ns=0.93 +cases="$cases" +processors="$processors" \
  > "$work/workload.log" 2>&1 || status=$?
run_seconds=$((SECONDS - start))

# RESULT
# Verilator's own closing lines begin with "- " and are not the bench's.
grep "^FIGURE" "$work/workload.log" || true
grep "BENCH FAIL" "$work/workload.log" | head -n 10 || true
last=$(grep -v "^- \|^$" "$work/workload.log" | tail -n 1 || true)
echo "run_processors: P = $processors, build $build_seconds s, run $run_seconds s, exit $status, last line: $last"
[ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]
