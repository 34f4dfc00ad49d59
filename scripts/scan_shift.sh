#!/bin/bash
# Scan shift simulation of every chain
#
# usage: scripts/scan_shift.sh [NETLIST.v | DATABASE.odb] [CHAIN_REPORT]
# A database is written out as a netlist first. SCAN_SHIFT_SIMULATOR=verilator
# runs Verilator in place of Icarus.

set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

input=${1:-build/flow/6_final.v}
report=${2:-build/flow/reports/scan_chains.txt}
build=${SCAN_SHIFT_BUILD:-build/own_checks/scan_shift}
simulator=${SCAN_SHIFT_SIMULATOR:-icarus}
threads=4
platform=/opt/orfs/flow/platforms/asap7
lib_dir=$platform/lib/NLDM
chains=8

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[[ $simulator == icarus || $simulator == verilator ]] || fail "no simulator '$simulator'"
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build/netlist.v" "$build/cells.v" "$build/wrappers.v" "$build/run.log"
echo "scan_shift: input $input, chains from $report, build in $build"
[[ -f $input ]] || fail "$input does not exist"
[[ -f $report ]] || fail "$report does not exist"

# Write the netlist of a database
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$build/netlist.v
  echo "scan_shift: writing the netlist of $input"
  printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$build/write_netlist.tcl"
  if ! openroad -no_init -no_splash -threads "$threads" -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1; then
    tail -5 "$build/write_netlist.log"
    fail "openroad could not write the netlist of $input"
  fi
fi

# Read the chains: index, clock, scan input, scan output, length, inversions
plusargs=()
total=0
for ((chain = 0; chain < chains; chain++)); do
  row=$(awk -v chain="$chain" '$1 == chain && NF == 6' "$report")
  [[ $(grep -c . <<< "$row") -eq 1 ]] || fail "$report has no single row for chain $chain"
  read -r _ clock port_in port_out length inversions <<< "$row"
  [[ $port_in == "scan_in[$chain]" && $port_out == "scan_out[$chain]" ]] ||
    fail "chain $chain runs from $port_in to $port_out"
  [[ $clock == core_clk || $clock == apb_clk ]] || fail "chain $chain is clocked by $clock"
  [[ $length =~ ^[0-9]+$ && $inversions =~ ^[0-9]+$ ]] || fail "chain $chain has length '$length', inversions '$inversions'"
  echo "scan_shift: chain $chain on $clock, $length flops, $inversions inversions"
  plusargs+=("+length$chain=$length" "+inversions$chain=$inversions" "+apb$chain=$([[ $clock == apb_clk ]] && echo 1 || echo 0)")
  total=$((total + length))
done

# Check that every scan flop of the netlist is in a chain
cells=$(grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+ |[A-Za-z_][^ ]* ) *\(' "$netlist" |
  awk '$1 != "module" {print $1}' | sort | uniq -c)
[[ -n $cells ]] || fail "no cell instances found in $netlist"
scan_flops=$(awk '$2 ~ /^SDF/ {sum += $1} END {print sum + 0}' <<< "$cells")
echo "scan_shift: $scan_flops scan flops in $netlist, $total in the chains"
[[ $scan_flops -eq $total ]] || fail "the chains hold $total flops, the netlist $scan_flops"

# Model the kit's cells from Liberty, each threshold flavour that the netlist uses
read_libs=""
for flavour in L:LVT R:RVT SL:SLVT; do
  if awk '{print $2}' <<< "$cells" | grep -q "_ASAP7_75t_${flavour%%:*}\$"; then
    for group in AO INVBUF OA SEQ SIMPLE; do
      for lib in "$lib_dir"/asap7sc7p5t_${group}_${flavour##*:}_SS_nldm_*.lib*; do
        read_libs+="read_liberty -ignore_miss_func $lib; "
      done
    done
  fi
done
echo "scan_shift: cell models from the kit's SS Liberty"
if ! yosys -q -l "$build/cells.log" -p "$read_libs delete ICG* DFFASRHQN*; write_verilog -noattr $build/cells.v" > /dev/null 2>&1; then
  fail "yosys could not model the cells (see $build/cells.log)"
fi

# Find a model for every cell type. Clock gates and set-reset flops of any
# size or flavour take the hand-written model, which Liberty cannot give.
models=("$build/cells.v")
: > "$build/wrappers.v"
physical=$(awk '/^MACRO/ {name = $2} /CLASS CORE (SPACER|WELLTAP)/ {print name}' "$platform"/lef/asap7sc7p5t_28_*_1x_*.lef)
missing=()
while read -r _ cell; do
  if grep -q "^module $cell(" "$build/cells.v"; then
    continue
  elif [[ -f tb/cells/$cell.sv ]]; then
    models+=("tb/cells/$cell.sv")
  elif [[ $cell == ICG*_ASAP7_75t_* ]]; then
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' \
      "$cell" >> "$build/wrappers.v"
  elif [[ $cell == DFFASRHQN*_ASAP7_75t_* ]]; then
    printf 'module %s (input CLK, input D, input RESETN, input SETN, output QN);\n  DFFASRHQNx1_ASAP7_75t_L cell (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));\nendmodule\n' \
      "$cell" >> "$build/wrappers.v"
  elif grep -qx "$cell" <<< "$physical"; then
    printf 'module %s;\nendmodule\n' "$cell" >> "$build/wrappers.v"
  elif [[ -f sim/macros/$cell.sv ]]; then
    models+=("sim/macros/$cell.sv")
  else
    missing+=("$cell")
  fi
done <<< "$cells"
[[ ${#missing[@]} -eq 0 ]] || fail "no model for ${missing[*]}"
for model in tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv; do
  [[ " ${models[*]} " == *" $model "* ]] || models+=("$model")
done
echo "scan_shift: $(wc -l <<< "$cells") cell types, models from ${models[*]} $build/wrappers.v"

# Build
echo "scan_shift: building with $simulator"
start=$SECONDS
if [[ $simulator == icarus ]]; then
  if ! iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
      "${models[@]}" "$build/wrappers.v" "$netlist" tb/scan_shift_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    fail "the netlist does not build in Icarus (see $build/build.log)"
  fi
  command=(vvp -n "$build/scan_shift.vvp" "${plusargs[@]}")
else
  # Compile the C++ without optimization, which saves minutes on a run of a
  # second
  if ! verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$build/obj" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      "${models[@]}" "$build/wrappers.v" "$netlist" tb/scan_shift_tb.sv > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    fail "the netlist does not build in Verilator (see $build/build.log)"
  fi
  command=("$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}")
fi
echo "scan_shift: built in $((SECONDS - start)) s"

# Run the shift, in Verilator from a random state
start=$SECONDS
"${command[@]}" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
echo "scan_shift: ran in $((SECONDS - start)) s"
[[ $status -eq 0 ]] || fail "the simulation stopped with status $status"

# Judge by the verdict line of the run
verdict=$(grep "^SCAN SHIFT " "$build/run.log" | tail -n 1)
[[ -n $verdict ]] || fail "the run ended without a verdict"
[[ $verdict == "SCAN SHIFT PASS"* ]] || exit 1
exit 0
