#!/bin/bash
# Review row E7 in Poppy: the bench's trunc_count run on rtl/, which must pass and reach a
# truncated frame at the edge of a clearing write, and on a copy of rtl/ with the planted
# fault of tests/faults/e7_clear_wins.patch, which must fail on the register block's assertion.
# E7_DIR sets the work folder.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${E7_DIR:-build/e7}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
assertion='after a counted frame met a clearing write'
cover='cover E7:'

rm -rf "$out"
mkdir -p "$out/fault"
cp -r rtl "$out/fault/"
patch -s -p1 -d "$out/fault" --no-backup-if-mismatch < tests/faults/e7_clear_wins.patch

# The design's files from its JSON, with rtl/ taken from the given folder, then the bench
files() {
  python3 -c 'import json, sys
design = json.load(open("designs/stc_top.json"))
for name in design["files"]:
    print(sys.argv[1] + name)
for name in design["bench"]["files"]:
    print(name)' "$1"
}

# The bench runs from the project's root, as sign-off runs it.
simulate() {
  local name=$1 prefix=$2 status=0
  files "$prefix" > "$out/$name.f"
  timeout 600 poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 \
    -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    -Itb -f "$out/$name.f" --top stc_tb --seed 1 +test=trunc_count +period_ns=12.5 \
    > "$out/$name.log" 2>&1 || status=$?
  echo $status
}

failed=0
status=$(simulate rtl "")
covers=$(grep -c "$cover" "$out/rtl.log" || true)
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$out/rtl.log" || grep -q "$assertion" "$out/rtl.log"; then
  echo "FAIL e7 rtl: the trunc_count run did not pass (exit $status), see $out/rtl.log"
  failed=1
elif [[ $covers -eq 0 ]]; then
  echo "FAIL e7 rtl: the trunc_count run passed but never met a frame and a clearing write at one edge"
  failed=1
else
  echo "PASS e7 rtl: the trunc_count run passed and met a frame and a clearing write at one edge $covers times"
fi

status=$(simulate fault "$out/fault/")
if [[ $status -ne 0 ]] && grep -q "$assertion" "$out/fault.log"; then
  first=$(grep -m 1 -A 1 "$assertion" "$out/fault.log" | tr -s ' \n' ' ')
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/fault.log" | tail -n 1 || true)
  echo "PASS e7 fault: the assertion failed on the planted fault (exit $status, ${verdict:-no verdict}): $first"
else
  echo "FAIL e7 fault: the trunc_count run on the planted fault ended with exit $status without the assertion, see $out/fault.log"
  failed=1
fi
exit $failed
