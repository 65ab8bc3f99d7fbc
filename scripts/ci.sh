#!/bin/bash
# Checks run on every landing: function at both levels, the partition's flow
# through global placement, early sign-off of both levels, own checks.
set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
  fi
  tail -n 25 "$out/$name.log"
}

# Function
step bank_function signoff run signoff/tse_bank.toml --only lock,design,bench,coverage,mutants --out "$out/bank_function"
step top_function signoff run signoff/tse_top.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step model_tests python3 -m pytest -q model
step bank_hash make bank-hash-check

# Partition flow through global placement, then early sign-off
step bank_place make bank-place
step bank_early signoff run signoff/tse_bank.toml --early build/tse_bank/4_place.odb --out "$out/bank_early"
step bank_floorplan make check-floorplan-bank
step floorplan_selftest make check-floorplan-selftest

# Top synthesis, then early sign-off on its netlist
step top_synth make top-synth
step top_early signoff run signoff/tse_top.toml --early build/tse_top/1_synth.v --out "$out/top_early"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
