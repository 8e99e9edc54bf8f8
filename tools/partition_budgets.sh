#!/bin/bash
# Partition port budgets against the four placed instances, in the flat sessions of flat_timing.sh
# Usage: tools/partition_budgets.sh   (BUILD and FLAT_OUT as for flat_timing.sh; FLAT_DONE=1 reads
# the sessions that flat_timing.sh has just written instead of running them again)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
out=${FLAT_OUT:-$build/flat_timing}
sessions=(func_ss_100C_1v60 func_ff_n40C_1v95 scan_ss_100C_1v60 scan_ff_n40C_1v95)
mkdir -p "$out"
if [[ ${FLAT_DONE:-0} != 1 ]]; then
  for session in "${sessions[@]}"; do
    rm -f "$out/$session/flat_timing.log" "$out/$session/partition_budgets.tsv" "$out/$session/partition_budgets.rpt"
  done

  # Each flat session also measures the budgets. Flat timing's own verdict is judged by
  # make flat-timing, so only the budgets' verdicts count here.
  BUILD=$build FLAT_OUT=$out bash tools/flat_timing.sh || true
fi

failed=0
tables=()
for session in "${sessions[@]}"; do
  log=$out/$session/flat_timing.log
  verdict=$(grep -E '^(PASS|FAIL) partition budgets ' "$log" 2>/dev/null | tail -1 || true)
  [[ -n $verdict ]] || verdict="FAIL partition budgets $session: no verdict, see $log"
  echo "$verdict"
  if [[ $verdict != PASS* ]]; then
    failed=1
    grep -E '^  \S' "$log" 2>/dev/null | head -20 || true
  fi
  table=$out/$session/partition_budgets.tsv
  if [[ -s $table ]]; then
    tables+=("$table")
  else
    failed=1
  fi
done

# Worst of each instance and port group over the sessions
if [[ ${#tables[@]} -gt 0 ]]; then
  awk -F '\t' '
    FNR == 1 { next }
    {
      key = $3 "\t" $4
      if (!(key in direction)) { order[++count] = key; direction[key] = substr($5, 1, 3); pins[key] = $6; budget[key] = $7 "/" $8 }
      session = $1 " " substr($2, 1, 2)
      if ($9 != "" && (late[key] == "" || $9 + 0 < late[key] + 0)) { late[key] = $9; late_at[key] = session }
      if ($11 != "" && (early[key] == "" || $11 + 0 < early[key] + 0)) { early[key] = $11; early_at[key] = session }
      if ($13 != "" && (slew[key] == "" || $13 + 0 > slew[key] + 0)) slew[key] = $13
      if ($15 != "" && (load[key] == "" || $15 + 0 > load[key] + 0)) load[key] = $15
      if ($20 == "FAIL") failed[key] = failed[key] " " session
    }
    function shown(value, digits) { return value == "" ? "-" : sprintf("%." digits "f", value) }
    END {
      layout = "%-17s %-10s %-3s %4s %9s %7s %-8s %7s %-8s %6s %5s  %s\n"
      printf layout, "instance", "group", "dir", "pins", "max/min", "late", "", "early", "", "slew", "load", "status"
      for (i = 1; i <= count; i++) {
        key = order[i]
        split(key, name, "\t")
        status = key in failed ? "FAIL in" failed[key] : "ok"
        printf layout, name[1], name[2], direction[key], pins[key], budget[key], shown(late[key], 3), late_at[key], \
          shown(early[key], 3), early_at[key], shown(slew[key], 3), shown(load[key], 1), status
      }
    }' "${tables[@]}" | tee "$out/partition_budgets.txt"
fi

if [[ $failed -ne 0 ]]; then
  echo "FAIL partition budgets, see $out/MODE_CORNER/partition_budgets.rpt and flat_timing.log"
  exit 1
fi
echo "PASS partition budgets"
