#!/usr/bin/env bash
# Four-state Icarus run of one level after reset, in which no control output may be unknown:
#   scripts/fourstate_sim.sh tse_bank|tse_top [rtl | NETLIST...]
# Without arguments the level's final netlist is read (for the top, with the partition's).
# 'rtl' reads the RTL through Yosys, from RTL_DIR if set.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=fourstate
fail() {
  echo "CHECK $name FAIL $*"
  exit 1
}
trap 'fail "stopped at line $LINENO of $0"' ERR

level=${1:-}
case $level in
  tse_top)  design_file=design.json; bench=fourstate_top_tb ;;
  tse_bank) design_file=designs/tse_bank.json; bench=fourstate_bank_tb ;;
  *) fail "usage: scripts/fourstate_sim.sh tse_top|tse_bank [rtl | NETLIST...]" ;;
esac
name=fourstate/$level
shift
netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  netlists=("build/$level/final.v")
  [ "$level" = tse_top ] && netlists+=(build/tse_bank/final.v)
fi

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

models=(tb/models/fakeram_256x128.v tb/models/ICGx2_ASAP7_75t_L.v)
for file in "${models[@]}" tb/fourstate_tb.sv rtl/tse_pkg.sv "$design_file"; do
  [ -r "$file" ] || fail "cannot read $file"
done

work=${CHECK_WORK:-build/checks}/fourstate/$level
rm -rf "$work"
mkdir -p "$work"

# Sizes from the package
package_value() {
  sed -n "s/^ *localparam int $1 = \([0-9]*\);.*/\1/p" rtl/tse_pkg.sv
}
lanes=$(package_value LANES)
banks=$(package_value BANKS)
chains_bank=$(package_value SCAN_CHAINS_BANK)
chains_top=$(package_value SCAN_CHAINS_TOP)
[ -n "$lanes" ] && [ -n "$banks" ] && [ -n "$chains_bank" ] && [ -n "$chains_top" ] \
  || fail "sizes not found in rtl/tse_pkg.sv"

if [ "${netlists[*]}" = rtl ]; then

  # RTL through Yosys, with the SRAM and clock gate cell as black boxes
  rtl_dir=${RTL_DIR:-rtl}
  [ -d "$rtl_dir" ] || fail "cannot read $rtl_dir"
  mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1) if name.startswith("rtl/") else name)
' "$design_file" "$rtl_dir")
  [ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design_file"
  for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
  done
  source_text="RTL from $rtl_dir"

  # The top keeps tse_bank as a black box and gets one netlist of it, as in the hardened build.
  # A flat netlist of all eight banks takes Icarus the better part of an hour to compile.
  sim_sources=("${models[@]}")
  modules=("$level")
  [ "$level" = tse_top ] && modules+=(tse_bank)
  for module in "${modules[@]}"; do
    # read_slang leaves a stray parameter on a black-boxed instance, which Icarus rejects
    boxes=""
    unset_stray=""
    if [ "$module" = tse_top ]; then
      boxes="--blackboxed-module tse_bank"
      unset_stray="setparam -unset lane t:tse_bank"
    fi
    echo "fourstate_sim: reading the RTL of $module with Yosys"
    yosys -q -l "$work/yosys_$module.log" -p "
      read_verilog -lib ${models[*]}
      read_slang --top $module --ignore-assertions $boxes ${sources[*]}
      hierarchy -check -top $module
      $unset_stray
      synth -top $module -flatten
      write_verilog -noattr $work/$module.v
    " > /dev/null || fail "Yosys could not read the RTL of $module, see $work/yosys_$module.log"
    sim_sources+=("$work/$module.v")
  done

else

  # Netlists with the kit's cell models, renamed for each threshold voltage they use
  for file in "${netlists[@]}"; do
    [ -r "$file" ] || fail "cannot read $file"
    [ -s "$file" ] || fail "$file is empty"
  done
  grep -qE "^ *module +$level\b" "${netlists[@]}" || fail "no module $level in ${netlists[*]}"
  if [ "$level" = tse_top ] && grep -qE "^ *tse_bank\b" "${netlists[@]}"; then
    grep -qE "^ *module +tse_bank\b" "${netlists[@]}" || fail "tse_top instantiates tse_bank: give its netlist too"
  fi
  cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  [ -d "$cell_dir" ] || fail "cannot read $cell_dir"
  source_text="netlists ${netlists[*]}"

  # Sequential cells get 20 ps from clock to output, so that a flop behind
  # more zero-delay clock buffers can't take its neighbour's new bit on the same edge
  python3 - "$cell_dir" "$work/cells.v" "${netlists[@]}" <<'PYTHON' > "$work/cells.log" 2>&1 ||
import glob
import re
import sys

cell_dir, output, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
used = set()
for path in netlists:
    used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", open(path).read()))
used.discard("ICGx2_ASAP7_75t_L")

modules = {}
primitives = {}
for path in sorted(glob.glob(cell_dir + "/asap7sc7p5t_*.v")) + [cell_dir + "/empty.v"]:
    text = open(path).read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        body = match.group(0)
        if "_SEQ_" in path:
            body = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.02) (\2, ", body, flags=re.M)
        modules.setdefault(match.group(1), body)

missing = []
parts = list(primitives.values())
for cell in sorted(used):
    base, corner = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
    if base not in modules:
        missing.append(cell)
        continue
    parts.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + corner, modules[base]))
if missing:
    sys.exit("no model for " + " ".join(missing))
open(output, "w").write("`timescale 1ns/1ps\n" + "\n\n".join(parts) + "\n")
print(f"fourstate_sim: {len(used)} cell models")
PYTHON
    fail "cell models could not be built: $(tail -n 1 "$work/cells.log")"
  cat "$work/cells.log"
  sim_sources=("${netlists[@]}" "$work/cells.v" "${models[@]}")

fi

# Compile and run
parameters=("-P$bench.SCAN_PORTS=$((chains_top + banks * chains_bank))")
[ "$level" = tse_bank ] && parameters=("-P$bench.LANES=$lanes" "-P$bench.SCAN_CHAINS=$chains_bank")
iverilog -g2012 -o "$work/sim.vvp" -s "$bench" "${parameters[@]}" \
  tb/fourstate_tb.sv "${sim_sources[@]}" > "$work/iverilog.log" 2>&1 ||
  fail "Icarus could not compile $level (see $work/iverilog.log: $(grep -m 1 -i error "$work/iverilog.log"))"

echo "fourstate_sim: simulating $level from $source_text"
timeout 3600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || fail "the simulation stopped or ran out of time (see $work/sim.log)"
grep "^fourstate\|^FOURSTATE" "$work/sim.log" || true
verdict=$(grep "^FOURSTATE " "$work/sim.log" | tail -n 1 || true)
case $verdict in
  "FOURSTATE PASS $level: "*) echo "CHECK $name PASS ${verdict#FOURSTATE PASS $level: } ($source_text)" ;;
  "FOURSTATE FAIL $level: "*) fail "${verdict#FOURSTATE FAIL $level: } ($source_text)" ;;
  *) fail "no verdict in $work/sim.log" ;;
esac
