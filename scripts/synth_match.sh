#!/bin/bash
# Synthesized netlist against release 1.1's
set -euo pipefail

netlist=${1:-build/flow/1_synth.v}
expected=$(awk '!/^#/ {print $1}' runs/release-5_synth.sha256)
echo "synth_match: $netlist against release 1.1's synthesized netlist (run release-5)"
if [[ ! -f $netlist ]]; then
  echo "SYNTH MATCH FAIL: no $netlist"
  exit 1
fi
found=$(sha256sum "$netlist" | cut -d' ' -f1)
echo "synth_match: expected $expected"
echo "synth_match: found    $found"
if [[ $found != "$expected" ]]; then
  echo "SYNTH MATCH FAIL: the synthesized netlist differs from release 1.1's"
  exit 1
fi
echo "SYNTH MATCH PASS: the synthesized netlist is release 1.1's, byte for byte"
