#!/bin/bash
# Scan shift simulation of every chain of one level:
#   scripts/scan_shift_sim.sh tse_bank|tse_top [NETLIST_OR_ODB [PARTITION_NETLIST_OR_ODB]]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
name=scan_shift
fail() {
  echo "CHECK $name FAIL $*"
  exit 1
}
trap 'fail "stopped at line $LINENO of $0"' ERR

level=${1:-}
case $level in
  tse_bank | tse_top) ;;
  *) fail "usage: $0 tse_bank|tse_top [NETLIST_OR_ODB [PARTITION_NETLIST_OR_ODB]]" ;;
esac
name=scan_shift/$level
input=${2:-$root/build/$level/final.v}
partition=${3:-$root/build/tse_bank/final.v}

# The specification's chain limit; a run may only tighten it
limit=${SCAN_CHAIN_LIMIT:-300}
[[ $limit =~ ^[0-9]+$ ]] && [ "$limit" -le 300 ] || fail "SCAN_CHAIN_LIMIT '$limit' is not a whole number up to 300"

work=${CHECK_WORK:-$root/build/checks}/scan_shift/$level
kit_models=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
rm -rf "$work"/*

# Netlist from a database, or as given
netlist() {
  local source=$1
  local target=$2
  [ -f "$source" ] || fail "no file $source"
  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > "$work/write_verilog.tcl"
      openroad -no_init -no_splash -exit "$work/write_verilog.tcl" > "$work/write_verilog.log" 2>&1 ||
        fail "openroad could not write the netlist of $source (see $work/write_verilog.log)"
      ;;
    *.v) cp "$source" "$target" ;;
    *) fail "$source is neither an .odb nor a .v file" ;;
  esac
  [ -s "$target" ] || fail "empty netlist from $source"
}

netlist "$input" "$work/$level.v"
echo "$level from $input"
netlists=("$work/$level.v")
if [ "$level" = tse_top ]; then
  netlist "$partition" "$work/tse_bank.v"
  echo "partitions from $partition"
  netlists+=("$work/tse_bank.v")
fi

# The kit models have RVT names only, and every threshold shares their function
for file in "${netlists[@]}"; do
  sed -i -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$file"
done

# Run-time copy of the sequential models with 20 ps from clock to output,
# so that a flop behind more clock buffers or a clock gate, all of zero
# delay, can't take its neighbour's new bit on the same edge
mkdir -p "$work/models"
sed -E 's/^(\s*)buf \((QN?), /\1buf #(0.02) (\2, /' "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$work/models/seq.v"
grep -q 'buf #(0.02) (QN,' "$work/models/seq.v" || fail "kit's flop model has changed: no QN buffer to delay"

# Chains as the netlist connects them
python3 - "$root" "$level" "$limit" "$work" "${netlists[@]}" <<'PYTHON' || fail "netlist trace: $(tail -n 1 "$work/trace.log" 2>/dev/null)"
import re
import sys

root, level, limit, work = sys.argv[1:5]
limit = int(limit)
files = sys.argv[5:]
log = open(f"{work}/trace.log", "w")


def stop(message):
    print(message, file=log)
    log.close()
    sys.exit(1)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.loads = {}


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                stop(f"{path}: netlist ends early")
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                stop(f"{path}: expected '{expected}' and read '{token}' near token {position}")
            return token

        def peek():
            return tokens[position] if position < len(tokens) else ""

        def name_of(token):
            return token[1:] if token.startswith("\\") else token

        def range_width():
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            return high, low

        def bits(module):
            # A net expression as a list of bit names, most significant first
            token = take()
            if token == "{":
                found = []
                while True:
                    found += bits(module)
                    token = take()
                    if token == "}":
                        return found
                    if token != ",":
                        stop(f"{path}: bad concatenation near '{token}'")
            if "'" in token:
                width = int(token.split("'")[0])
                return ["constant"] * width
            net = name_of(token)
            if peek() == "[":
                take("[")
                high = int(take())
                if peek() == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{net}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{net}[{high}]"]
            if net in module.widths:
                high, low = module.widths[net]
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            return [net]

        while position < len(tokens):
            token = take()
            if token != "module":
                stop(f"{path}: expected a module and read '{token}'")
            module = Module(name_of(take()))
            while take() != ";":
                pass
            while True:
                token = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                    width = None
                    if peek() == "[":
                        width = range_width()
                    while True:
                        net = name_of(take())
                        if width is not None:
                            module.widths[net] = width
                        if token in ("input", "output", "inout"):
                            module.ports[net] = (token, width)
                        separator = take()
                        if separator == ";":
                            break
                    continue
                if token == "assign":
                    left = bits(module)
                    take("=")
                    right = bits(module)
                    take(";")
                    if len(left) != len(right):
                        stop(f"{path}: assign of unequal widths in {module.name}")
                    for target, source in zip(left, right):
                        module.loads.setdefault(source, []).append(("=", target))
                    continue
                cell = name_of(token)
                if peek() == "#":
                    depth = 0
                    while True:
                        part = take()
                        depth += part == "("
                        depth -= part == ")"
                        if part == ")" and depth == 0:
                            break
                instance = name_of(take())
                module.cells[instance] = cell
                connections = {}
                take("(")
                while peek() != ")":
                    if take() != ".":
                        stop(f"{path}: {instance} connects by position, which the trace can't read")
                    pin = name_of(take())
                    take("(")
                    found = [] if peek() == ")" else bits(module)
                    take(")")
                    connections[pin] = found
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.pins[instance] = connections
            modules[module.name] = module
    return modules


modules = read_modules(files)
if level not in modules:
    stop(f"no module {level} in the netlist")


# Pin bits of an instance; a bus pin of a netlist module is split into bits
def pin_bits(module, instance):
    cell = module.cells[instance]
    result = {}
    for pin, found in module.pins[instance].items():
        if cell in modules and pin in modules[cell].ports and modules[cell].ports[pin][1] is not None:
            high, low = modules[cell].ports[pin][1]
            step = -1 if high >= low else 1
            names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
            if found and len(found) != len(names):
                stop(f"{module.name}/{instance}: pin {pin} has {len(found)} bits, the module has {len(names)}")
            result.update(zip(names, found))
        elif len(found) == 1:
            result[pin] = found[0]
    return result


prepared = set()


def prepare(module):
    if module.name in prepared:
        return
    prepared.add(module.name)
    module.bits = {}
    for instance in module.cells:
        module.bits[instance] = pin_bits(module, instance)
        for pin, net in module.bits[instance].items():
            module.loads.setdefault(net, []).append((instance, pin))


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


def flop_count(name):
    module = modules[name]
    count = 0
    for cell in module.cells.values():
        if cell in modules:
            count += flop_count(cell)
        elif SEQUENTIAL.match(cell):
            count += 1
    return count


def next_stop(module, net):
    # Scan loads reached from a net through buffers, inverters and assigns
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inversions = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        match = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if match and "scan_out" in module.ports:
            found.append(("port", int(match.group(1)), inversions))
        for instance, pin in module.loads.get(current, []):
            if instance == "=":
                pending.append((pin, inversions))
                continue
            cell = module.cells[instance]
            outputs = module.bits[instance]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                found.append(("block", (instance, int(pin[8:-1])), inversions))
            elif re.match(r"^(BUF|HB)", cell) and pin == "A" and "Y" in outputs:
                pending.append((outputs["Y"], inversions))
            elif cell.startswith("INV") and pin == "A" and "Y" in outputs:
                pending.append((outputs["Y"], inversions + 1))
    return found


traced = {}


def trace(name, chain):
    # (flops, inversions, blocks crossed, fault) of one chain from scan_in[chain] to scan_out[chain]
    if (name, chain) in traced:
        return traced[(name, chain)]
    module = modules[name]
    prepare(module)
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    crossed = []
    seen = set()
    fault = None
    while True:
        found = next_stop(module, net)
        if len(found) != 1:
            where = f"{net}" if not flops else f"{net} after {flops} flops"
            fault = f"{'no' if not found else len(found)} scan loads on {where} in {name}"
            break
        kind, target, extra = found[0]
        inversions += extra
        if kind == "port":
            if target != chain:
                fault = f"ends on scan_out[{target}] in {name}"
            break
        if kind == "flop":
            if target in seen:
                fault = f"loops at {target}"
                break
            seen.add(target)
            flops += 1
            inversions += 1
            net = module.bits[target].get("QN")
        else:
            instance, index = target
            block = module.cells[instance]
            inner_flops, inner_inversions, _, inner_fault = trace(block, index)
            if inner_fault:
                fault = f"inside {instance}: {inner_fault}"
                break
            crossed.append((instance, index))
            flops += inner_flops
            inversions += inner_inversions
            net = module.bits[instance].get(f"scan_out[{index}]")
        if net is None or net == "constant":
            fault = f"unconnected output after {flops} flops"
            break
    traced[(name, chain)] = (flops, inversions % 2, crossed, fault)
    return traced[(name, chain)]


# Chain counts from the package: each level has its own, and the top's
# bits 40 + 28b + c carry chain c of bank b
package = open(f"{root}/rtl/tse_pkg.sv").read()
constants = {}
for key in ("SCAN_CHAINS_BANK", "SCAN_CHAINS_TOP", "BANKS"):
    match = re.search(rf"\b{key}\s*=\s*(\d+)", package)
    if not match:
        stop(f"{key} not found in the package")
    constants[key] = int(match.group(1))
own_chains = constants["SCAN_CHAINS_BANK"] if level == "tse_bank" else constants["SCAN_CHAINS_TOP"]
specified_chains = 28 if level == "tse_bank" else 40
if own_chains != specified_chains:
    stop(f"the package gives {level} {own_chains} chains of its own, the specification {specified_chains}")
expected_chains = own_chains if level == "tse_bank" else own_chains + constants["BANKS"] * constants["SCAN_CHAINS_BANK"]
top = modules[level]
if "scan_in" not in top.ports or "scan_out" not in top.ports:
    stop(f"{level} has no scan_in or scan_out port")
high, low = top.ports["scan_in"][1] or (0, 0)
chains = abs(high - low) + 1
if chains != expected_chains:
    stop(f"{level} has {chains} scan ports, the package gives {expected_chains}")
banks = {}
for instance, cell in top.cells.items():
    if cell == "tse_bank":
        match = re.fullmatch(r"u_bank(\d+)", instance)
        if not match:
            stop(f"partition instance {instance} is not named u_bank0 to u_bank7")
        banks[int(match.group(1))] = instance
if level == "tse_top" and sorted(banks) != list(range(constants["BANKS"])):
    stop(f"the top holds partitions {sorted(banks)}, not 0 to {constants['BANKS'] - 1}")


def expected_blocks(chain):
    if level == "tse_bank" or chain < own_chains:
        return []
    bank, index = divmod(chain - own_chains, constants["SCAN_CHAINS_BANK"])
    return [(banks[bank], index)]


with open(f"{work}/expected.txt", "w") as output:
    for chain in range(chains):
        flops, inversions, crossed, fault = trace(level, chain)
        if not fault and crossed != expected_blocks(chain):
            route = ", ".join(f"{instance} chain {index}" for instance, index in crossed) or "no partition"
            fault = f"passes {route}, the specification's order gives {expected_blocks(chain) or 'none'}"
        if fault:
            print(chain, "fault", fault, sep="\t", file=output)
        else:
            print(chain, flops, inversions, sep="\t", file=output)
    print("flops", flop_count(level), sep="\t", file=output)
print("traced", chains, "chains", file=log)
PYTHON

longest=$(awk '$2 ~ /^[0-9]+$/ && $1 != "flops" {print $2}' "$work/expected.txt" | sort -n | tail -n 1)
cycles=$(( ${longest:-0} > limit ? ${longest:-0} + 96 : limit + 96 ))
chains=$(grep -vc '^flops' "$work/expected.txt")

# Simulation
iverilog -g2012 -o "$work/shift.vvp" \
  -DSCAN_TOP="$level" -DSCAN_CHAINS="$chains" -DSCAN_CYCLES="$cycles" \
  "$root/tb/scan_shift_tb.sv" "${netlists[@]}" \
  "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$work/models/seq.v" "$kit_models/empty.v" \
  "$root/tb/models/fakeram_256x128.v" > "$work/compile.log" 2>&1 ||
  fail "Icarus could not build the bench (see $work/compile.log)"
timeout 3600 vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1 || fail "simulation stopped (see $work/shift.log)"
grep -q '^SHIFT DONE' "$work/shift.log" || fail "simulation ended early (see $work/shift.log)"

# Simulated chains against the netlist's
python3 - "$work" "$limit" "$name" <<'PYTHON' > "$work/result.txt" 2>&1 || true
import re
import sys

work, limit, name = sys.argv[1], int(sys.argv[2]), sys.argv[3]
expected = {}
flops = None
for line in open(f"{work}/expected.txt"):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "flops":
        flops = int(fields[1])
    else:
        expected[int(fields[0])] = fields[1:]
simulated = {}
unread = []
for line in open(f"{work}/shift.log"):
    if not line.startswith("CHAIN"):
        continue
    match = re.fullmatch(r"CHAIN (\d+) (LENGTH (\d+) INVERTED (\d)|BROKEN (.*))", line.strip())
    if not match:
        unread.append(line.strip())
        continue
    chain = int(match.group(1))
    simulated[chain] = (int(match.group(3)), int(match.group(4))) if match.group(3) else match.group(5)

faults = [f"unread line in the simulation log: {line}" for line in unread[:3]]
lengths = []
columns = []
for chain, values in sorted(expected.items()):
    result = simulated.get(chain)
    columns.append(f"{result[0]:3d}" if isinstance(result, tuple) else " --")
    if result is None:
        faults.append(f"chain {chain}: no result from the simulation")
        continue
    if values[0] == "fault":
        broken = f"broken in simulation ({result})" if isinstance(result, str) else f"simulated as {result[0]} flops"
        faults.append(f"chain {chain}: {values[1]}; {broken}")
        continue
    length, inverted = int(values[0]), int(values[1])
    if isinstance(result, str):
        faults.append(f"chain {chain} of {length} flops broken in simulation: {result}")
        continue
    lengths.append(result[0])
    if result != (length, inverted):
        faults.append(f"chain {chain}: simulated {result[0]} flops {'inverted' if result[1] else 'upright'}, "
                      f"the netlist has {length} {'inverted' if inverted else 'upright'}")
    if result[0] > limit:
        faults.append(f"chain {chain}: {result[0]} flops, over the limit of {limit}")

on_chains = sum(lengths)
if flops is None:
    faults.append("no flop count from the trace")
elif not faults and on_chains != flops:
    faults.append(f"{on_chains} flops on chains, the netlist has {flops}")

# Lengths in chain order, sixteen to a line
for first in range(0, len(columns), 16):
    print(f"chains {first:3d}+: " + " ".join(columns[first:first + 16]))
for fault in faults[:20]:
    print(fault)
figure = f"{len(expected)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, {on_chains} of {flops} flops"
if faults:
    print(f"CHECK {name} FAIL {faults[0]} ({len(faults)} faults); {figure}")
    sys.exit(1)
print(f"CHECK {name} PASS {figure}")
PYTHON
cat "$work/result.txt"
case $(grep '^CHECK ' "$work/result.txt" | tail -n 1) in
  "CHECK $name PASS "*) exit 0 ;;
  "CHECK $name FAIL "*) exit 1 ;;
  *) fail "the comparison of the simulation with the trace stopped (see $work/result.txt)" ;;
esac
