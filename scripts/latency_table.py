"""Each bank's lookup latency path, register by register, on the routed flat design, as an RST table.

usage: latency_table.py --run NAME [--top DIR] [--bank DIR] [--top-def FILE] [--bank-def FILE]
                        [--work DIR] [--reports-only] [--out FILE]
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_report import (ROOT, ReportError, fail, parse_path, read_sections, report_basis, run_sessions,
                         table_arguments, write_table)
from handoff import HandoffError, def_components

# Registers of the lookup path in lookup cycles 0 to 7: a regular expression
# on instance names within the level ({bank} stands for the bank's number),
# and whether only the registers that the stage before drives are kept. The
# store's response register keeps that filter from the time when it sat in the
# reorder window and synthesis named some of its flops after other banks' (the
# rtl check of runs top-s5c to top-s8). The registered result is an entry's
# postings and full bit, and synthesis merges the entries' postings into one
# array, entry_postings.
STAGES = [
    (0, "lane request register", "top", r"^u_issue\.req_", False),
    (1, "bank input register", "bank", r"^u_input\.input_", False),
    (2, "key SRAM capture, request register", "bank",
     r"^(u_store\.g_key\[\d\]\.u_key_sram\.u_macro$|u_match\.request_)", False),
    (3, "meta SRAM capture, way match register", "bank",
     r"^(u_store\.u_meta_sram\.u_macro$|u_match\.(way_match|match_))", False),
    (4, "meta read data register", "bank", r"^u_match\.meta_", False),
    (5, "bank response register", "bank", r"^u_match\.rsp_", False),
    (6, "top response register", "top", r"^u_reorder\.g_store\[{bank}\]\.u_store\.response_", True),
    (7, "result store entry, the registered result", "top",
     r"^u_reorder\.g_store\[{bank}\]\.u_store\.(entry_postings|full)\[", False),
]

BANKS = [f"u_bank{number}" for number in range(8)]
SRAM = "fakeram_256x128"


def write_stages(path):
    with open(path, "w") as stream:
        stream.write("set stages {\n")
        for _, label, level, pattern, driven in STAGES:
            if not pattern.startswith("^"):
                raise ReportError(f"stage pattern {pattern} is not anchored with ^")
            items = (label, level, pattern, "1" if driven else "0")
            stream.write("  {" + " ".join("{" + item + "}" for item in items) + "}\n")
        stream.write("}\n")


def lef_macros(path):
    """Size of each LEF macro and the centre of each pin's first shape, in microns."""
    macros = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size is None:
            continue
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
            if rect:
                x1, y1, x2, y2 = map(float, rect.groups())
                pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
        macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def oriented(point, size, orientation):
    """A point of a macro's frame in its placed box, for the orientations without rotation."""
    x, y = point
    width, height = size
    flips = {"N": (x, y), "FS": (x, height - y), "S": (width - x, height - y), "FN": (width - x, y)}
    if orientation not in flips:
        raise ReportError(f"macro orientation {orientation} is not handled")
    return flips[orientation]


def def_locations(path, names):
    """Placed components by name: lower-left corner, master and orientation."""
    try:
        found = def_components(path, names=set(names))
    except HandoffError as error:
        raise ReportError(str(error))
    missing = sorted(set(names) - set(found))
    if missing:
        raise ReportError(f"{path}: no placed component {missing[0]} (and {len(missing) - 1} more)")
    return found


def pin_point(pin, component, macros):
    """A pin's place in its level: a macro's pin shape, or a cell's corner, which is
    within a micron of its pins."""
    x, y, master, orientation = component
    if master not in macros:
        return x, y
    name = pin.rsplit("/", 1)[1]
    if name not in macros[master]["pins"]:
        raise ReportError(f"no pin {name} on {master} in its LEF")
    dx, dy = oriented(macros[master]["pins"][name], macros[master]["size"], orientation)
    return x + dx, y + dy


def instance_of(pin):
    """Instance of a path pin, or None for a port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def latency_rows(reports):
    rows = []
    sections = {}
    for corner in ("ss", "ff"):
        _, sections[corner] = read_sections(os.path.join(reports, f"latency_{corner}.rpt"))
    for bank in BANKS:
        for corner in ("ss", "ff"):
            counts = [title for title in sections[corner] if title.startswith(f"cells {bank} ")]
            if len(counts) != len(STAGES):
                raise ReportError(f"latency_{corner}.rpt: {len(counts)} register lines of {bank}, "
                                  f"not {len(STAGES)}")
            for title in counts:
                if int(title.split()[3]) == 0:
                    raise ReportError(f"latency_{corner}.rpt: no cells for '{' '.join(title.split()[4:])}' "
                                      f"in {bank}")
        for cycle, label, _, _, _ in STAGES[1:]:
            row = {"bank": bank, "cycle": cycle, "label": label, "from": STAGES[cycle - 1][1]}
            for corner, side in (("ss", "max"), ("ff", "min")):
                titles = [title for title in sections[corner] if title.startswith(f"latency {bank} {cycle} {side} ")]
                where = f"latency_{corner}.rpt {bank} cycle {cycle} {side}"
                if len(titles) != 1:
                    raise ReportError(f"{where}: missing section")
                row[side] = parse_path(sections[corner][titles[0]], where)
            rows.append(row)
    return rows


def path_ends(path):
    """The launching cell's output pin and the capturing pin of a path."""
    pins = [pin for pin, _ in path["pins"]]
    start = instance_of(pins[0])
    launch = [pin for pin in pins if instance_of(pin) == start][-1]
    return launch, pins[-1]


def add_distances(rows, top_def, bank_def, bank_lef, sram_lef):
    macros = lef_macros(sram_lef)
    bank_macro = lef_macros(bank_lef).get("tse_bank")
    if bank_macro is None:
        raise ReportError(f"{bank_lef}: no MACRO tse_bank")
    top_names, bank_names = set(BANKS), set()
    for row in rows:
        for pin in path_ends(row["max"]):
            instance = instance_of(pin)
            if instance is None:
                raise ReportError(f"{row['bank']} cycle {row['cycle']}: path at port {pin}")
            if instance.startswith(row["bank"] + "/"):
                bank_names.add(instance.split("/", 1)[1])
            else:
                top_names.add(instance)
    top_found = def_locations(top_def, sorted(top_names))
    bank_found = def_locations(bank_def, sorted(bank_names))
    for bank in BANKS:
        if top_found[bank][2] != "tse_bank" or top_found[bank][3] not in ("N", "FS"):
            raise ReportError(f"{top_def}: {bank} is {top_found[bank][2]} placed {top_found[bank][3]}")

    def point(pin, bank):
        instance = instance_of(pin)
        if not instance.startswith(bank + "/"):
            return pin_point(pin, top_found[instance], macros)
        local = pin_point(pin, bank_found[instance.split("/", 1)[1]], macros)
        origin_x, origin_y, _, orientation = top_found[bank]
        x, y = oriented(local, bank_macro["size"], orientation)
        return origin_x + x, origin_y + y

    for row in rows:
        launch, capture = path_ends(row["max"])
        start = point(launch, row["bank"])
        end = point(capture, row["bank"])
        row["distance"] = abs(start[0] - end[0]) + abs(start[1] - end[1])


def rst_table(rows, run, basis):
    lines = [f".. Generated by scripts/latency_table.py from run {run}; do not edit.", "",
             f".. list-table:: Lookup latency path of each bank, run {run}",
             "   :header-rows: 1", "",
             "   * - bank", "     - cycle", "     - from", "     - to", "     - distance (um)",
             "     - setup slack at SS (ps)", "     - hold slack at FF (ps)"]
    for row in rows:
        lines += [f"   * - ``{row['bank']}``", f"     - {row['cycle'] - 1} to {row['cycle']}",
                  f"     - {row['from']}", f"     - {row['label']}", f"     - {row['distance']:.1f}",
                  f"     - {row['max']['slack']:+.1f}", f"     - {row['min']['slack']:+.1f}"]
    lines += ["", f".. list-table:: Lookup latency path by bank, run {run}", "   :header-rows: 1", "",
              "   * - bank", "     - distance over the seven stages (um)", "     - worst setup at SS (ps)",
              "     - worst hold at FF (ps)"]
    for bank in BANKS:
        own = [row for row in rows if row["bank"] == bank]
        lines += [f"   * - ``{bank}``", f"     - {sum(row['distance'] for row in own):.1f}",
                  f"     - {min(row['max']['slack'] for row in own):+.1f}",
                  f"     - {min(row['min']['slack'] for row in own):+.1f}"]
    lines += ["", f"Flat timing of run {run}: {basis}. The distance is the Manhattan distance from the launching "
              "cell's output to the capturing pin of the stage's worst setup path, at an SRAM its pin and at a "
              "standard cell its corner.", ""]
    return "\n".join(lines)


def main():
    parser = table_arguments("latency")
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "tse_top", "final.def"))
    parser.add_argument("--bank-def", default=os.path.join(ROOT, "build", "tse_bank", "final.def"))
    parser.add_argument("--bank-lef", default=os.path.join(ROOT, "build", "tse_bank", "abstract", "tse_bank.lef"))
    args = parser.parse_args()
    sram_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", SRAM + ".lef")
    try:
        if not args.reports_only:
            work = os.path.abspath(args.work)
            os.makedirs(work, exist_ok=True)
            write_stages(os.path.join(work, "stages.tcl"))
            run_sessions("latency", ["ss", "ff"], work, os.path.abspath(args.top), os.path.abspath(args.bank),
                         os.path.join(work, "stages.tcl"))
        rows = latency_rows(args.work)
        add_distances(rows, args.top_def, args.bank_def, args.bank_lef, sram_lef)
        table = rst_table(rows, args.run, report_basis(os.path.join(args.work, "latency_ss.rpt")))
    except (ReportError, OSError, ValueError, KeyError) as error:
        fail("LATENCY", error)
    write_table(table, args.out)
    worst = min(row["max"]["slack"] for row in rows)
    print(f"LATENCY DONE {len(rows)} stages, worst setup {worst:+.1f} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
