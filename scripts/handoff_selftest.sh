#!/bin/bash
# Bad inputs for the hand-off checks and the table scripts:
#   scripts/handoff_selftest.sh views [HANDOFF_DIR [TOP_DEF [TOP_SIGNOFF]]]
#   scripts/handoff_selftest.sh tables [CHECKS_DIR]
# The views cases start from a finished hand-off folder, the tables cases
# from the path reports of one run of each table script.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
python=${PYTHON_EXE:-python3}
tier=${1:-views}
passed=0
failed=0

# A missing input fails the self-test and never skips a case
need() {
  for file in "$@"; do
    if [ ! -s "$file" ]; then
      echo "handoff_selftest: FAIL, $file is missing; the $tier cases need it"
      exit 1
    fi
  done
}

# Runs one case, which must fail with the pattern in its verdict
bad_case() {
  local name=$1 prefix=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep "^$prefix " "$log" | tail -n 1)
  if [ $status -ne 0 ] && grep -qE "^$prefix FAIL .*$pattern" <<< "$verdict"; then
    passed=$((passed + 1))
    echo "refused  $name: $verdict" | cut -c 1-240
  else
    failed=$((failed + 1))
    echo "MISSED   $name (status $status): ${verdict:-no verdict}, see $log"
  fi
}

# A copy of one table's reports, to be damaged
copy_reports() {
  local kind=$1 name=$2
  mkdir -p "$work/$name"
  cp "$checks/$kind/${kind}_ss.rpt" "$checks/$kind/${kind}_ff.rpt" "$work/$name/"
  echo "$work/$name"
}

# Removes the first slack line of a path report
drop_first_slack() {
  sed -i '0,/slack (MET)\|slack (VIOLATED)/{/slack (MET)\|slack (VIOLATED)/d}' "$1"
}

case $tier in
views)
  handoff=${2:-build/handoff}
  top_def=${3:-build/tse_top/final.def}
  top_signoff=${4:-build/signoff/tse_top}
  work=$handoff.selftest
  rm -rf "$work"
  mkdir -p "$work"
  need "$handoff/tse_top.gds" "$handoff/tse_bank.lef" "$handoff/tse_bank_ss.lib" "$handoff/tse_bank_ff.lib" "$top_def" \
    "$handoff/tse_bank.v" "$top_signoff/layout/final.v"

  # One south partition turned back to R0, everything else as built
  "$python" - "$handoff/tse_top.gds" "$work/flipped.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("tse_top")
bank = layout.cell("tse_bank")
for instance in top.each_inst():
    if instance.cell_index == bank.cell_index() and instance.dcplx_trans.is_mirror():
        box = instance.dbbox()
        instance.dcplx_trans = db.DCplxTrans(1, 0, False, box.left, box.bottom)
        break
layout.write(sys.argv[2])
EOF
  bad_case gds_flipped HANDOFF "no tse_bank at u_bank[4-7]'s .* FS" \
    "$python" scripts/handoff.py check-gds --gds "$work/flipped.gds" --def "$top_def" --lef "$handoff/tse_bank.lef"
  rm -f "$work/flipped.gds"

  # The partition's netlist against the top's extraction
  bad_case netlist_other HANDOFF "differ from logical line" \
    "$python" scripts/handoff.py netlist --final "$handoff/tse_bank.v" --signoff "$top_signoff/layout/final.v"

  # The fast view handed over as the slow one
  bad_case liberty_swapped HANDOFF "tse_bank_ff at 0.77 V, 0.0 C, not tse_bank_ss" \
    "$python" scripts/handoff.py liberty ss="$handoff/tse_bank_ff.lib" ff="$handoff/tse_bank_ff.lib"
  ;;

tables)
  checks=${2:-build/checks}
  work=$checks/tables_selftest
  rm -rf "$work"
  mkdir -p "$work"
  need "$checks"/budget/budget_{ss,ff}.rpt "$checks"/latency/latency_{ss,ff}.rpt

  # Budget: a corner's report missing, a path without its slack, a session cut short
  folder=$(copy_reports budget budget_missing)
  rm "$folder/budget_ff.rpt"
  bad_case budget_missing BUDGET "no report .*budget_ff.rpt" \
    "$python" scripts/budget_table.py --run selftest --work "$folder" --reports-only --out "$folder/table.rst"

  folder=$(copy_reports budget budget_no_slack)
  drop_first_slack "$folder/budget_ss.rpt"
  bad_case budget_no_slack BUDGET "unparsed path report" \
    "$python" scripts/budget_table.py --run selftest --work "$folder" --reports-only --out "$folder/table.rst"

  folder=$(copy_reports budget budget_cut)
  sed -i '/^=== end$/d' "$folder/budget_ff.rpt"
  bad_case budget_cut BUDGET "no closing '=== end' line" \
    "$python" scripts/budget_table.py --run selftest --work "$folder" --reports-only --out "$folder/table.rst"

  # Latency: a stage register that matched no cell, a path without its slack
  folder=$(copy_reports latency latency_no_cells)
  sed -i 's/^=== cells u_bank3 bank [0-9]* meta read data register$/=== cells u_bank3 bank 0 meta read data register/' \
    "$folder/latency_ff.rpt"
  bad_case latency_no_cells LATENCY "no cells for 'meta read data register' in u_bank3" \
    "$python" scripts/latency_table.py --run selftest --work "$folder" --reports-only --out "$folder/table.rst"

  folder=$(copy_reports latency latency_no_slack)
  drop_first_slack "$folder/latency_ss.rpt"
  bad_case latency_no_slack LATENCY "unparsed path report" \
    "$python" scripts/latency_table.py --run selftest --work "$folder" --reports-only --out "$folder/table.rst"
  ;;

*)
  echo "usage: scripts/handoff_selftest.sh views|tables"
  exit 1
  ;;
esac

echo "handoff_selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
