#!/bin/bash
# Each own check on a bad input must fail with the expected message:
#   scripts/checks_selftest.sh [placed | final]
# 'placed' (the default) needs what CI builds: the partition through placement
# (build/tse_bank/2_floorplan.odb, 4_place.odb, 1_synth.v). 'final' needs both
# levels' final databases and netlists and their sign-off output folders.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
tier=${1:-placed}
work=${CHECK_WORK:-build/checks}/selftest/$tier
rm -rf "$work"
mkdir -p "$work/inputs"
passed=0
failed=0
failures=()

# Runs one case, whose check must fail with the pattern in its verdict
bad_case() {
  local case_name=$1 check=$2 pattern=$3
  shift 3
  local log=$work/$case_name.log
  local start=$SECONDS
  CHECK_WORK=$work/$case_name "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep "^CHECK $check[/ ]" "$log" | tail -n 1)
  if [ $status -eq 0 ]; then
    failures+=("$case_name passed its bad input: ${verdict:-no verdict} (see $log)")
  elif ! grep -qE "^CHECK $check(/[a-z_]+)? FAIL .*$pattern" <<< "$verdict"; then
    failures+=("$case_name failed without '$pattern': ${verdict:-no verdict} (see $log)")
  else
    passed=$((passed + 1))
    echo "refused  $case_name in $((SECONDS - start)) s: $verdict" | cut -c 1-240
    return
  fi
  failed=$((failed + 1))
  echo "MISSED   $case_name in $((SECONDS - start)) s: ${failures[-1]}"
}

# A missing input fails the self-test and never skips a case
need() {
  local missing=0
  for file in "$@"; do
    if [ ! -e "$file" ]; then
      echo "checks_selftest: $file is missing; the $tier cases need it"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    echo "checks_selftest: FAIL, inputs of the $tier cases are missing"
    exit 1
  fi
}

# Damaged copies made here
truncate_copy() {
  head -c $(( $(stat -c %s "$1") / 3 )) "$1" > "$2"
}

netlist_of() {
  printf 'read_db %s\nwrite_verilog %s\n' "$1" "$2" > "$work/inputs/write_verilog.tcl"
  openroad -no_init -no_splash -exit "$work/inputs/write_verilog.tcl" > "$work/inputs/write_verilog.log" 2>&1
  [ -s "$2" ] || { echo "checks_selftest: no netlist from $1"; exit 1; }
}

# The first scan input of a flop left open, so one chain stops there
cut_chain() {
  sed '0,/\.SI([^)]*)/s//.SI()/' "$1" > "$2"
  cmp -s "$1" "$2" && { echo "checks_selftest: no scan input to cut in $1"; exit 1; }
  return 0
}

# Sign-off output folders with one corner's parasitics missing or cut short
signoff_copy() {
  local source=$1 target=$2 damage=$3
  mkdir -p "$target/layout" "$target/parasitics"
  ln -s "$root/$source/layout/final.v" "$target/layout/final.v"
  for spef in "$source"/parasitics/*.spef; do
    case $(basename "$spef" .spef | tr '[:upper:]' '[:lower:]') in
      slow | ss | max)
        [ "$damage" = truncate ] && truncate_copy "$spef" "$target/parasitics/$(basename "$spef")" ;;
      *) ln -s "$root/$spef" "$target/parasitics/" ;;
    esac
  done
}

case $tier in
  placed)
    bank=build/tse_bank
    need $bank/2_floorplan.odb $bank/4_place.odb $bank/1_synth.v tests/cases/fourstate_unreset_valid.v
    inputs=$work/inputs

    truncate_copy $bank/2_floorplan.odb "$inputs/floorplan_cut.odb"
    bad_case utilization_truncated utilization "cannot read" \
      scripts/utilization.tcl $bank/4_place.odb "$inputs/floorplan_cut.odb"

    # A tenth of the logic cells removed, as if the outline were sized for another netlist
    cat > "$inputs/thin.tcl" <<EOF
read_db $bank/2_floorplan.odb
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master isBlock] || [\$master getType] eq "CORE_WELLTAP"} continue
  if {[incr index] % 10 == 0} {
    odb::dbInst_destroy \$inst
  }
}
write_db $inputs/floorplan_thin.odb
EOF
    openroad -no_init -no_splash -exit "$inputs/thin.tcl" > "$inputs/thin.log" 2>&1
    bad_case utilization_outline utilization "off the specification's 54" \
      scripts/utilization.tcl $bank/4_place.odb "$inputs/floorplan_thin.odb"

    truncate_copy $bank/4_place.odb "$inputs/place_cut.odb"
    bad_case vt_share_truncated vt_share "cannot read" scripts/vt_share.tcl tse_bank "$inputs/place_cut.odb"
    bad_case vt_share_limit vt_share "over the limit" env SLVT_LIMIT_PCT=1 scripts/vt_share.tcl tse_bank $bank/4_place.odb

    netlist_of $bank/4_place.odb "$inputs/place.v"
    cut_chain "$inputs/place.v" "$inputs/place_cut_chain.v"
    bad_case scan_shift_cut scan_shift "no scan loads on .*broken in simulation" \
      scripts/scan_shift_sim.sh tse_bank "$inputs/place_cut_chain.v"
    bad_case scan_shift_limit scan_shift "over the limit of 100" \
      env SCAN_CHAIN_LIMIT=100 scripts/scan_shift_sim.sh tse_bank "$inputs/place.v"

    bad_case fourstate_unreset fourstate "rsp_valid unknown" \
      scripts/fourstate_sim.sh tse_bank tests/cases/fourstate_unreset_valid.v
    sed 's/(rst_n)/(rst_n_open)/' $bank/1_synth.v > "$inputs/synth_reset_open.v"
    bad_case fourstate_reset_open fourstate "unknown" scripts/fourstate_sim.sh tse_bank "$inputs/synth_reset_open.v"

    # Flat timing and the clock report refuse inputs that are not the two levels' sign-off output
    mkdir -p "$inputs/signoff_top/layout" "$inputs/signoff_bank/layout"
    cp $bank/1_synth.v "$inputs/signoff_top/layout/final.v"
    cp $bank/1_synth.v "$inputs/signoff_bank/layout/final.v"
    bad_case flat_timing_no_parasitics flat_timing "tse_top: no ss parasitics" \
      scripts/flat_timing.tcl "$inputs/signoff_top" "$inputs/signoff_bank"
    bad_case flat_timing_wrong_level flat_timing "holds tse_bank, not tse_top" \
      scripts/flat_timing.tcl $bank/4_place.odb $bank/4_place.odb
    bad_case clock_tree_no_parasitics clock_tree "tse_top: no ss parasitics" \
      scripts/clock_tree_report.tcl "$inputs/signoff_top" "$inputs/signoff_bank"
    ;;

  final)
    need build/tse_bank/2_floorplan.odb build/tse_bank/8_final.odb build/tse_top/8_final.odb \
      build/tse_bank/final.v build/tse_top/final.v \
      build/signoff/tse_top/layout/final.v build/signoff/tse_bank/layout/final.v
    inputs=$work/inputs

    truncate_copy build/tse_bank/8_final.odb "$inputs/bank_final_cut.odb"
    bad_case utilization_final_truncated utilization "cannot read" scripts/utilization.tcl "$inputs/bank_final_cut.odb"
    bad_case vt_share_top_limit vt_share "over the limit" env SLVT_LIMIT_PCT=1 scripts/vt_share.tcl tse_top

    cut_chain build/tse_top/final.v "$inputs/top_cut_chain.v"
    bad_case scan_shift_top_cut scan_shift "no scan loads on .*broken in simulation" \
      scripts/scan_shift_sim.sh tse_top "$inputs/top_cut_chain.v" build/tse_bank/final.v
    sed 's/(rst_n)/(rst_n_open)/' build/tse_top/final.v > "$inputs/top_reset_open.v"
    bad_case fourstate_top_reset_open fourstate "unknown" \
      scripts/fourstate_sim.sh tse_top "$inputs/top_reset_open.v" build/tse_bank/final.v

    signoff_copy build/signoff/tse_bank "$inputs/signoff_bank_cut" truncate
    bad_case flat_timing_spef_cut flat_timing "timing sessions failed|without parasitics" \
      scripts/flat_timing.tcl build/signoff/tse_top "$inputs/signoff_bank_cut"
    bad_case clock_tree_skew_limit clock_tree "skew [0-9.]+ ps over 1\b" \
      env CLOCK_SKEW_LIMIT_PS=1 scripts/clock_tree_report.tcl
    ;;

  *)
    echo "usage: scripts/checks_selftest.sh [placed | final]"
    exit 1
    ;;
esac

echo "checks_selftest $tier: $passed bad inputs refused, $failed missed"
[ $failed -eq 0 ]
