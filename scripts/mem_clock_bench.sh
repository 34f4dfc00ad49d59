#!/bin/bash
# Memory clock gating bench of mannar_rvd in Verilator
#
# usage: scripts/mem_clock_bench.sh [RTL_DIR]
# RTL_DIR replaces rtl/ for every file that it holds, which lets you run the
# bench on a modified copy of the design.

set -u
cd "$(dirname "$0")/.." || exit 1

rtl_dir=${1:-rtl}
build=${MEM_CLOCK_BUILD:-build/mem_clock}
run_limit=${MEM_CLOCK_RUN_LIMIT:-120}
if [[ ! -d $rtl_dir ]]; then
  echo "MEM CLOCK BENCH FAIL: no RTL folder $rtl_dir"
  exit 1
fi
mkdir -p "$build"

# Take the file list from design.json, each file from RTL_DIR where present
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [[ -f $rtl_dir/$(basename "$file") ]]; then
    files+=("$rtl_dir/$(basename "$file")")
  else
    files+=("$file")
  fi
done
echo "mem_clock_bench: RTL from $rtl_dir, ${#files[@]} files, macro models from sim/macros"
echo "mem_clock_bench: locked testbench tb/mannar_rvd_tb.sv with tb/mem_clock_checks.sv bound into it"

# Build without optimization, since the compile takes longer than every run together
echo "mem_clock_bench: building with Verilator in $build"
rm -rf "$build/obj" "$build"/run.*.log
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps --top-module mannar_rvd_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --Mdir "$build/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/ICGx8DC_ASAP7_75t_L.sv tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv \
    sim/macros/*.sv "${files[@]}" tb/mannar_rvd_tb.sv tb/mem_clock_checks.sv > "$build/build.log" 2>&1; then
  grep -E "^%Error" "$build/build.log" | head -20
  echo "MEM CLOCK BENCH FAIL: the bench does not build (see $build/build.log)"
  exit 1
fi
echo "mem_clock_bench: built in $((SECONDS - start)) s"

# Run the sign-off bench's runs at the first clock's period
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "MEM CLOCK BENCH FAIL: design.json lists no bench runs"
  exit 1
fi

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$build/run.$name.log"
  start=$SECONDS
  timeout "$run_limit" "$build/obj/bench" $args +period_ns="$period" > "$log" 2>&1
  status=$?
  bench=$(grep "^BENCH " "$log" | tail -n 1)
  verdict=$(grep "^MEM CLOCK " "$log" | tail -n 1)
  seconds=$((SECONDS - start))

  # Pass a run only on both verdicts and a clean exit
  if [[ $status -eq 0 && $bench == "BENCH PASS" && $verdict == "MEM CLOCK PASS"* ]]; then
    passed=$((passed + 1))
    echo "mem_clock_bench: $name: PASS in $seconds s: ${verdict#MEM CLOCK PASS: }"
    continue
  fi
  failed=$((failed + 1))
  echo "mem_clock_bench: $name: FAIL in $seconds s"
  if [[ $status -eq 124 ]]; then
    echo "mem_clock_bench: $name: stopped after $run_limit s"
  elif [[ $status -ne 0 ]]; then
    echo "mem_clock_bench: $name: the simulation exited with status $status"
  fi
  grep "^mem_clock: fail at" "$log" | head -n 5 | sed "s/^/mem_clock_bench: $name: /"
  grep "^mem_clock: failed pin" "$log" | head -n 8 | sed "s/^/mem_clock_bench: $name: /"
  pins=$(grep -c "^mem_clock: failed pin" "$log")
  if [[ $pins -gt 8 ]]; then
    echo "mem_clock_bench: $name: and $((pins - 8)) more failed pins"
  fi
  echo "mem_clock_bench: $name: ${bench:-no BENCH verdict}"
  echo "mem_clock_bench: $name: ${verdict:-no MEM CLOCK verdict}"
done

# Keep the workload's duty table for the power record
workload="$build/run.test=workload.log"
if [[ -f $workload ]]; then
  sed -n '/^mem_clock: pin /,/^mem_clock: [0-9]* core_clk cycles/p' "$workload" > "$build/workload_duty.txt"
  echo "mem_clock_bench: memory clock duty in the workload run ($build/workload_duty.txt)"
  cat "$build/workload_duty.txt"
fi

if [[ $failed -eq 0 ]]; then
  echo "MEM CLOCK BENCH PASS: $passed of ${#runs[@]} runs"
  exit 0
fi
echo "MEM CLOCK BENCH FAIL: $failed of ${#runs[@]} runs failed"
exit 1
