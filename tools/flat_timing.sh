#!/bin/bash
# Flat timing of the assembled core in laypnr, in each mode at the slow and fast corner
# Usage: tools/flat_timing.sh   (BUILD is the build folder, FLAT_OUT the work folder, TOP_BUILD the
# folder of the top's final layout and of its sign-off run, stc_top by default; FLAT_STC_PART_DEF
# and FLAT_STC_TOP_DEF name routed layouts in place of BUILD/LEVEL/6_final.def; FLAT_FAULT=clock
# runs func at ss alone on a copy of the top's netlist with a planted clock fault)
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
top=${TOP_BUILD:-stc_top}
out=${FLAT_OUT:-$build/flat_timing}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/sky130hd/lef
laypnr=(laypnr -exit -no_init -no_splash -threads 4)
corners=(ss_100C_1v60 ff_n40C_1v95)
modes=(func scan)
declare -A rc=([ss_100C_1v60]=max [ff_n40C_1v95]=min)
declare -A lefs=(
  [stc_part]="$platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef"
  [stc_top]="$platform/sky130_fd_sc_hd.tlef $platform/sky130_fd_sc_hd_merged.lef
    $build/$top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $build/$top/views/stc_part.lef"
)
mkdir -p "$out"

# Netlist and parasitics of each level: those of the last whole sign-off run where they are
# newer than the routed layout, else extracted here from that layout's DEF. OpenROAD extracts,
# as sign-off does, because laypnr's extraction gave 8% more capacitance on the partition. Wires
# take the kit's max or min RC rules and cuts the kit's nominal resistances.
declare -A netlist spef
for level in stc_part stc_top; do
  folder=$level
  [[ $level == stc_top ]] && folder=$top
  variable=FLAT_${level^^}_DEF
  layout=${!variable:-$build/$folder/6_final.def}
  signoff=$build/signoff/$folder
  fresh=1
  for corner in "${corners[@]}"; do
    [[ -s $signoff/parasitics/$corner.spef && -s $signoff/layout/final.v ]] || fresh=0
    [[ $fresh == 1 && -e $layout && $layout -nt $signoff/parasitics/$corner.spef ]] && fresh=0
  done
  if [[ $fresh == 1 ]]; then
    echo "$level: netlist and parasitics of the sign-off run in $signoff"
    netlist[$level]=$signoff/layout/final.v
    for corner in "${corners[@]}"; do spef[$level,$corner]=$signoff/parasitics/$corner.spef; done
    continue
  fi
  if [[ ! -s $layout ]]; then
    echo "FAIL flat timing: no routed layout of $level ($layout) and no sign-off run in $signoff"
    exit 1
  fi
  mkdir -p "$out/$level"
  extract=()
  for corner in "${corners[@]}"; do
    extract+=("$out/$level/$corner.spef"
      "$kit/libs.tech/openlane/rules.openrcx.sky130A.${rc[$corner]}.calibre"
      "$kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef")
    spef[$level,$corner]=$out/$level/$corner.spef
  done
  netlist[$level]=$out/$level/final.v
  if ! EXTRACT_LEFS="${lefs[$level]}" EXTRACT_DEF=$layout EXTRACT_NETLIST=${netlist[$level]} \
      EXTRACT_CORNERS="${extract[*]}" timeout 1800 openroad -exit -no_init -no_splash -threads 4 \
      scripts/flat_extract.tcl > "$out/$level/extract.log" 2>&1; then
    echo "FAIL flat timing: extraction of $level, see $out/$level/extract.log"
    exit 1
  fi
  echo "$level: netlist and parasitics extracted from $layout"
done

# Planted fault: one functional flop of the top with its clock pin on a spare cluster's tie net.
# The flat timing script must count that pin as unclocked and fail.
if [[ ${FLAT_FAULT:-} == clock ]]; then
  python3 scripts/clock_fault.py "${netlist[stc_top]}" "$out/clock_fault_stc_top.v"
  netlist[stc_top]=$out/clock_fault_stc_top.v
  modes=(func)
  corners=(ss_100C_1v60)
elif [[ -n ${FLAT_FAULT:-} ]]; then
  echo "FAIL flat timing: unknown fault '$FLAT_FAULT'"
  exit 1
fi

# One session for each mode and corner
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    reports=$out/${mode}_$corner
    mkdir -p "$reports"
    status=0
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/stc_top/$mode.sdc \
      FLAT_LIBERTY="$kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib $kit/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
      FLAT_TOP_NETLIST=${netlist[stc_top]} FLAT_PART_NETLIST=${netlist[stc_part]} \
      FLAT_TOP_SPEF=${spef[stc_top,$corner]} FLAT_PART_SPEF=${spef[stc_part,$corner]} \
      FLAT_REPORTS=$reports timeout 1800 "${laypnr[@]}" scripts/flat_timing.tcl > "$reports/flat_timing.log" 2>&1 || status=$?
    verdict=$(grep -E '^(PASS|FAIL) flat timing ' "$reports/flat_timing.log" | tail -1 || true)
    if [[ $status -ne 0 || $verdict != PASS* ]]; then
      failed=1
      [[ $verdict == FAIL* ]] || verdict="FAIL flat timing $mode $corner: exit $status, see $reports/flat_timing.log"
      grep -E '^\[ERROR|^Error' "$reports/flat_timing.log" | head -5 || true
    fi
    echo "$verdict"
  done
done
exit $failed
