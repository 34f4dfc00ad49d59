#!/bin/bash
# The locked testbench's malformed run on the case fault_resume, in Verilator
#
# usage: scripts/fault_resume.sh
# Sign-off runs the same run in its second bench (coverage and mutants). This
# script runs it alone, so that sign-off's faults check can plant
# tests/faults/run_ended.patch in a copy of the project and see it fail.

set -u
cd "$(dirname "$0")/.." || exit 1

build=${FAULT_RESUME_BUILD:-build/fault_resume}
run_limit=${FAULT_RESUME_RUN_LIMIT:-120}
args="+test=malformed +case=fault_resume"
mkdir -p "$build"

for file in tests/cases/fault_resume.{in,out,wt,cfg}.hex; do
  if [[ ! -f $file ]]; then
    echo "FAULT RESUME FAIL: no $file (make cases writes it)"
    exit 1
  fi
done
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ ${#files[@]} -eq 0 ]]; then
  echo "FAULT RESUME FAIL: design.json lists no RTL file"
  exit 1
fi
echo "fault_resume: ${#files[@]} RTL files from design.json, macro models from sim/macros"

# Build without optimization, since the compile takes longer than the run
echo "fault_resume: building the locked testbench with Verilator in $build"
rm -rf "$build/obj" "$build/run.log"
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps --top-module mannar_rvd_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$build/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tb/cells/*.sv sim/macros/*.sv "${files[@]}" tb/mannar_rvd_tb.sv > "$build/build.log" 2>&1; then
  grep -E "^%Error" "$build/build.log" | head -20
  echo "FAULT RESUME FAIL: the bench does not build (see $build/build.log)"
  exit 1
fi
echo "fault_resume: built in $((SECONDS - start)) s"

# Run at the first clock's period, as sign-off does
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
start=$SECONDS
timeout "$run_limit" "$build/obj/bench" $args +period_ns="$period" > "$build/run.log" 2>&1
status=$?
echo "fault_resume: $args +period_ns=$period ran $((SECONDS - start)) s, exit status $status"
grep -E "has [0-9]+ wrong beats|cycles per block" "$build/run.log" | head -n 8 | sed 's/^/fault_resume: /'
last=$(grep -E "^BENCH (PASS|FAIL)" "$build/run.log" | tail -n 1)
if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "^BENCH FAIL" "$build/run.log"; then
  echo "FAULT RESUME PASS: the malformed run on fault_resume ended with BENCH PASS"
  exit 0
fi
if [[ $status -eq 124 ]]; then
  echo "fault_resume: stopped after $run_limit s"
fi
grep -m 1 "^BENCH FAIL" "$build/run.log" | sed 's/^/fault_resume: first miss: /'
echo "FAULT RESUME FAIL: ${last:-no BENCH verdict} (see $build/run.log)"
exit 1
