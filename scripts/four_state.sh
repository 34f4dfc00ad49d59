#!/bin/bash
# Four-state reset simulation of mannar_rvd in Icarus
#
# usage: scripts/four_state.sh [RTL_DIR]
# RTL_DIR replaces rtl/ for every file that it holds, which lets you run the
# check on a modified copy of the design.

set -u
cd "$(dirname "$0")/.." || exit 1

rtl_dir=${1:-rtl}
build=${FOUR_STATE_BUILD:-build/four_state}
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
echo "four_state: RTL from $rtl_dir, ${#files[@]} files, macro models from sim/macros"
echo "four_state: cell models tb/cells/ICGx1_ASAP7_75t_L.sv, tb/cells/ICGx8DC_ASAP7_75t_L.sv, tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv"

# Build
echo "four_state: building with iverilog -g2012"
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
    tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/ICGx8DC_ASAP7_75t_L.sv tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv \
    sim/macros/*.sv "${files[@]}" tb/four_state_tb.sv > "$build/build.log" 2>&1; then
  grep -v "constant selects in always_" "$build/build.log" | head -20
  echo "FOUR-STATE FAIL: the design does not build in Icarus (see $build/build.log)"
  exit 1
fi

# Run
echo "four_state: running"
vvp -n "$build/four_state.vvp" | tee "$build/run.log"
if [[ ${PIPESTATUS[0]} -ne 0 ]]; then
  echo "FOUR-STATE FAIL: the simulation stopped with an error"
  exit 1
fi

# Judge by the verdict line of the run
verdict=$(grep "^FOUR-STATE " "$build/run.log" | tail -n 1)
if [[ $verdict == "FOUR-STATE PASS"* ]]; then
  exit 0
fi
if [[ -z $verdict ]]; then
  echo "FOUR-STATE FAIL: the run ended without a verdict"
fi
exit 1
