#!/bin/bash
# Four-state reset check of stc_top in Poppy
# Usage: tools/fourstate.sh [SEED ...]   (default seeds 1 2 3; FOURSTATE_DIR sets the work folder,
# FOURSTATE_RTL a folder of RTL in place of rtl/, FOURSTATE_NETLISTS the routed netlists of
# the partition and the top in place of any RTL, and FOURSTATE_TESTS a tests/ folder in place of
# tests/, for a patched version of the bench)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_DIR:-build/fourstate}
seeds=("${@:-1 2 3}")
seeds=(${seeds[*]})
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
mkdir -p "$out"

# The package comes first, then every RTL file of both levels, or the two netlists.
rtl=${FOURSTATE_RTL:-rtl}
defines=()
{
  echo "$rtl/common/stc_pkg.sv"
  if [[ -n ${FOURSTATE_NETLISTS:-} ]]; then
    for netlist in $FOURSTATE_NETLISTS; do
      [[ -s $netlist ]] || { echo "FAIL fourstate: no netlist $netlist" >&2; exit 1; }
      echo "$netlist"
    done
  else
    ls "$rtl"/common/*.sv "$rtl"/part/*.sv "$rtl"/top/*.sv | grep -v '/stc_pkg\.sv$'
  fi
  echo ${FOURSTATE_TESTS:-tests}/fourstate/fourstate_tb.sv
} > "$out/files.f"
[[ -n ${FOURSTATE_NETLISTS:-} ]] && defines=(-DNETLIST)

# Kit models: the clock gate from the cell library and the SRAM's own model
models=(
  -v "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  -v "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
)

failed=0
for seed in "${seeds[@]}"; do
  log="$out/seed$seed.log"
  status=0
  timeout 1200 poppy sim -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --timescale 1ns/1ps --threads 4 \
    "${models[@]}" -f "$out/files.f" --top tb --seed "$seed" > "$log" 2>&1 || status=$?
  summary=$(grep -E '^fourstate: ' "$log" || true)
  if [[ $status -ne 0 || -z $summary || $summary != *", 0 unknown" ]]; then
    echo "FAIL fourstate seed $seed (exit $status): ${summary:-no summary}, see $log"
    grep -E '^X at |Error|error' "$log" | head -20 || true
    failed=1
  else
    echo "PASS fourstate seed $seed: ${summary#fourstate: }"
  fi
done
exit $failed
