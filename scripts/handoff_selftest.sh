#!/bin/bash
# Bad inputs for the hand-off checks: scripts/handoff_selftest.sh HANDOFF_DIR TOP_DEF
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
handoff=${1:-build/handoff}
top_def=${2:-build/tse_top/final.def}
python=${PYTHON_EXE:-python3}
work=$handoff.selftest
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

for file in "$handoff/tse_top.gds" "$handoff/tse_bank.lef" "$handoff/tse_bank_ss.lib" "$handoff/tse_bank_ff.lib" "$top_def"; do
  if [ ! -s "$file" ]; then
    echo "handoff_selftest: FAIL, $file is missing; run make handoff first"
    exit 1
  fi
done

# Runs one case, which must fail with the pattern in its verdict
bad_case() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep '^HANDOFF ' "$log" | tail -n 1)
  if [ $status -ne 0 ] && grep -qE "^HANDOFF FAIL .*$pattern" <<< "$verdict"; then
    passed=$((passed + 1))
    echo "refused  $name: $verdict" | cut -c 1-300
  else
    failed=$((failed + 1))
    echo "MISSED   $name (status $status): ${verdict:-no verdict}, see $log"
  fi
}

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
bad_case gds_flipped "no tse_bank at u_bank[4-7]'s .* FS" \
  "$python" scripts/handoff.py check-gds --gds "$work/flipped.gds" --def "$top_def" --lef "$handoff/tse_bank.lef"
rm -f "$work/flipped.gds"

# The fast view handed over as the slow one
bad_case liberty_swapped "tse_bank_ff at 0.77 V, 0.0 C, not tse_bank_ss" \
  "$python" scripts/handoff.py liberty ss="$handoff/tse_bank_ff.lib" ff="$handoff/tse_bank_ff.lib"

echo "handoff_selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
