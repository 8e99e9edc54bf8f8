#!/bin/bash
# Directed benches of a level in Poppy: every [[extra_bench]] run of signoff/LEVEL.toml on rtl/,
# where each must pass, then on a copy of rtl/ for each named [[fault]] of signoff/faults.toml,
# planted by that entry's build command, where one of them must fail.
# Usage: tools/directed_bench.sh LEVEL [FAULT ...]. DIRECTED_DIR sets the work folder, and
# DIRECTED_DEFINES names macros to define in every run beside the entries' own.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: tools/directed_bench.sh LEVEL [FAULT ...]}
shift
out=${DIRECTED_DIR:-build/directed}/$level
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

rm -rf "$out"
mkdir -p "$out"

# One line per run, with bars between the bench's top, the file list written here, its options
# and its plusargs. rtl/ is taken from the folder given.
runs() {
  python3 - "$level" "$1" "$out" <<'EOF'
import json, os, sys, tomllib
level, rtl, out = sys.argv[1:]
config = tomllib.load(open(f"signoff/{level}.toml", "rb"))
design = json.load(open(config["design"]))
benches = config.get("extra_bench", [])
if not benches:
    sys.exit(f"signoff/{level}.toml has no [[extra_bench]]")
models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
period = design["clocks"][0]["period_ns"]
for number, bench in enumerate(benches):
    files = [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"]]
    options = [f"-I{folder}" for folder in bench.get("inc", [])]
    options += [f"-D{name}" for name in bench.get("defines", []) + os.environ.get("DIRECTED_DEFINES", "").split()]
    list_path = f"{out}/{bench['top']}_{number}.f"
    with open(list_path, "w") as handle:
        handle.write("\n".join(models + files + bench["files"]) + "\n")
    for plusargs in bench.get("plusargs", [""]):
        print("|".join([bench["top"], list_path, " ".join(options), f"{plusargs} +period_ns={period}".strip()]))
EOF
}

# Every run on one RTL folder, a line each, returning the count of failed runs
simulate() {
  local name=$1 rtl=$2 failed=0 top list options plusargs log status run=0
  while IFS='|' read -r top list options plusargs; do
    log=$out/$name.$run.log
    status=0
    # shellcheck disable=SC2086
    timeout 300 poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 4 \
      -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" $options -f "$list" --top "$top" --seed 1 $plusargs \
      > "$log" 2>&1 || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [[ $status -eq 0 && $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "pass $name: $top $plusargs"
    else
      # the first error on known values, else the first error
      first=$( (grep '^ERROR' "$log" | grep -v -m 1 'unknown') || grep -m 1 '^ERROR' "$log" || true)
      echo "fail $name: $top $plusargs (exit $status, ${verdict:-no verdict}) ${first}"
      failed=$((failed + 1))
    fi
    run=$((run + 1))
  done < <(runs "$rtl")
  if [[ $run -eq 0 ]]; then
    echo "fail $name: no run was found"
    failed=1
  fi
  return $failed
}

failed=0
if simulate rtl rtl > "$out/rtl.txt"; then
  echo "PASS directed $level rtl: $(wc -l < "$out/rtl.txt") runs passed"
else
  echo "FAIL directed $level rtl: see $out/rtl.txt and the logs beside it"
  grep '^fail' "$out/rtl.txt" | cut -c1-400
  failed=1
fi

# Faults, each in a copy of rtl/ edited by its entry's build command
for fault in "$@"; do
  copy=$out/fault_$fault
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  build=$(python3 -c 'import sys, tomllib
entries = [entry for entry in tomllib.load(open("signoff/faults.toml", "rb"))["fault"] if entry.get("name") == sys.argv[1]]
print(entries[0]["build"] if entries else "")' "$fault")
  if [[ -z $build ]]; then
    echo "FAIL directed $level fault $fault: no such [[fault]] with a build in signoff/faults.toml"
    failed=1
    continue
  fi
  if ! (cd "$copy" && bash -c "$build") > "$copy/build.log" 2>&1 || diff -rq rtl "$copy/rtl" > /dev/null; then
    echo "FAIL directed $level fault $fault: its build did not change rtl/ (see $copy/build.log)"
    failed=1
    continue
  fi
  if simulate "fault_$fault" "$copy/rtl" > "$copy/runs.txt"; then
    echo "FAIL directed $level fault $fault: every run passed on the planted fault"
    failed=1
  else
    line=$(grep -m 1 '^fail' "$copy/runs.txt" | cut -c1-400)
    echo "PASS directed $level fault $fault: ${line#fail fault_"$fault": }"
  fi
done
exit $failed
