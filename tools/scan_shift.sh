#!/bin/bash
# Scan shift through every chain of the partition and the top, on their final netlists in Poppy
# Usage: tools/scan_shift.sh [SEED]   (BUILD is the build folder, SCAN_OUT the work folder;
# SCAN_STC_PART_NETLIST and SCAN_STC_TOP_NETLIST name netlists in place of the final ones, and
# TOP_BUILD the folder of the top's final layout and of its sign-off run, stc_top by default)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
top=${TOP_BUILD:-stc_top}
out=${SCAN_OUT:-$build/scan_shift}
seed=${1:-1}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$out"

# Final netlist of each level: the last whole sign-off run's where it is newer than the flow's
declare -A netlist
for level in stc_part stc_top; do
  folder=$level
  [[ $level == stc_top ]] && folder=$top
  flow=$build/$folder/6_final.v
  signoff=$build/signoff/$folder/layout/final.v
  variable=SCAN_${level^^}_NETLIST
  if [[ -n ${!variable:-} ]]; then
    netlist[$level]=${!variable}
  elif [[ -s $signoff && ( ! -e $flow || $signoff -nt $flow ) ]]; then
    netlist[$level]=$signoff
  elif [[ -s $flow ]]; then
    netlist[$level]=$flow
  else
    echo "FAIL scan shift: no final netlist of $level ($flow or $signoff)"
    exit 1
  fi
  echo "$level: ${netlist[$level]}"
done

# Chains traced through each netlist and held to the flow's chain lists
python3 tests/scan/trace_chains.py --top stc_part --netlist "${netlist[stc_part]}" \
  --list "$build/stc_part/scan_chains.txt" --out "$out/stc_part_chains.txt" || {
  echo "FAIL scan shift: stc_part chains"
  exit 1
}
python3 tests/scan/trace_chains.py --top stc_top --netlist "${netlist[stc_part]}" --netlist "${netlist[stc_top]}" \
  --list "$build/$top/scan_chains.txt" --list "$build/stc_part/scan_chains.txt:stc_part" \
  --out "$out/stc_top_chains.txt" || {
  echo "FAIL scan shift: stc_top chains"
  exit 1
}

# Kit models of the cells, and the SRAM model that the benches use
models=(
  -v "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  -v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
)

failed=0
for level in stc_part stc_top; do
  defines=()
  files=("${netlist[stc_part]}")
  if [[ $level == stc_part ]]; then
    defines=(-DPARTITION)
  else
    files+=("${netlist[stc_top]}")
  fi
  plusargs=($(awk '{ printf "+length%d=%d +inverted%d=%d\n", $1, $2, $1, $3 }' "$out/${level}_chains.txt"))
  log=$out/$level.log
  status=0
  timeout 1800 poppy sim -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --timescale 1ns/1ps --threads 4 \
    "${models[@]}" "${files[@]}" tests/scan/scan_shift_tb.sv --top scan_shift_tb \
    "${plusargs[@]}" +seed="$seed" > "$log" 2>&1 || status=$?
  summary=$(grep -E '^scan_shift: [0-9]+ chains' "$log" || true)
  if [[ $status -ne 0 || -z $summary || $summary != *", 0 wrong" ]]; then
    echo "FAIL scan shift $level (exit $status): ${summary:-no summary}, see $log"
    grep -E '^scan_shift: chain .* [1-9][0-9]* wrong|ERROR|FATAL|error' "$log" | head -12 || true
    failed=1
  else
    echo "PASS scan shift $level: ${summary#scan_shift: }"
    grep -E '^scan_shift: chain ' "$log" | sed 's/^scan_shift: /  /'
  fi
done
exit $failed
