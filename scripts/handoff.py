"""Hand-off views: the top GDS with the partitions' layout, its placement check,
the Liberty corner check and the manifest.

usage: handoff.py gds --top-gds FILE --bank-gds FILE --def FILE --lef FILE --out FILE
       handoff.py check-gds --gds FILE --def FILE --lef FILE
       handoff.py liberty CORNER=FILE...
       handoff.py netlist --final FILE --signoff FILE
       handoff.py manifest FOLDER
"""

import argparse
import hashlib
import os
import re
import sys

BANK = "tse_bank"
TOP = "tse_top"

# DEF orientation: (rotation in degrees, mirrored about the x axis first)
ORIENTATIONS = {"N": (0, False), "S": (180, False), "W": (90, False), "E": (270, False),
                "FS": (0, True), "FN": (180, True), "FE": (90, True), "FW": (270, True)}

# The abstract is flipped but never rotated
ALLOWED_ORIENTATIONS = {"N", "FS"}

# Operating conditions of the kit's corners, as the views carry them
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}


class HandoffError(Exception):
    pass


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def def_components(path, names=None, master=None):
    """Placed components of a DEF, those named or those of one master:
    {name: (x, y, master, orientation)} with the lower-left corner in microns.
    DEF escapes the brackets of a name, and the names here are unescaped."""
    units = None
    found = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                parts = line.split()
                name = parts[1].replace("\\[", "[").replace("\\]", "]")
                if (names is not None and name not in names) or (master is not None and parts[2] != master):
                    continue
                match = COMPONENT.match(line)
                if match is None or units is None:
                    raise HandoffError(f"{path}: unparsed or unplaced component line: {line.strip()}")
                found[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2),
                               match.group(5))
    if units is None:
        raise HandoffError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not in_components:
        raise HandoffError(f"{path}: no COMPONENTS section")
    return found


def def_placements(path, master):
    """Instances of one master in a DEF: {name: (x, y, orientation)} in microns."""
    return {name: (x, y, orientation) for name, (x, y, _, orientation) in def_components(path, master=master).items()}


def lef_size(path, macro):
    """Width and height of a LEF macro in microns; its origin must be 0 0."""
    text = open(path).read()
    block = re.search(r"^MACRO\s+" + re.escape(macro) + r"\b(.*?)^END\s+" + re.escape(macro),
                      text, re.S | re.M)
    if block is None:
        raise HandoffError(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    if size is None:
        raise HandoffError(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", block.group(1), re.M)
    if origin is not None and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise HandoffError(f"{path}: MACRO {macro} has ORIGIN {origin.group(1)} {origin.group(2)}")
    return float(size.group(1)), float(size.group(2))


def expected_instances(def_path, lef_path):
    """Each partition's box and orientation as the floorplan placed it."""
    import klayout.db as db
    placements = def_placements(def_path, BANK)
    if len(placements) != 8:
        raise HandoffError(f"{def_path}: {len(placements)} placements of {BANK}, not eight")
    width, height = lef_size(lef_path, BANK)
    expected = {}
    for name, (x, y, orientation) in sorted(placements.items()):
        if orientation not in ALLOWED_ORIENTATIONS:
            raise HandoffError(f"{def_path}: {name} is placed {orientation}, which is neither N nor FS")
        expected[name] = (db.DBox(x, y, x + width, y + height), ORIENTATIONS[orientation], orientation)
    return expected, (width, height)


def layout_signature(layout, cell):
    """Shapes a layer, child instances and box of one cell: cheap, and different
    for an abstract and the routed partition."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return {"shapes": shapes, "instances": cell.child_instances(), "box": str(cell.dbbox())}


def check_gds(gds_path, def_path, lef_path, layout=None):
    """Eight instances of the partition, each at its floorplan box and orientation."""
    import klayout.db as db
    expected, size = expected_instances(def_path, lef_path)
    if layout is None:
        layout = db.Layout()
        layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise HandoffError(f"{gds_path}: top cells {tops}, expected [{TOP}]")
    bank = layout.cell(BANK)
    if bank is None:
        raise HandoffError(f"{gds_path}: no cell {BANK}")
    if bank.child_instances() == 0:
        raise HandoffError(f"{gds_path}: {BANK} holds no cells, so it is an abstract")
    top = layout.cell(TOP)
    found = []
    for instance in top.each_inst():
        if instance.cell_index != bank.cell_index():
            continue
        if instance.is_regular_array():
            raise HandoffError(f"{gds_path}: {BANK} is placed as an array")
        transform = instance.dcplx_trans
        box = db.DBox(0, 0, size[0], size[1]).transformed(transform)
        found.append((box, (round(transform.angle) % 360, transform.is_mirror()), transform))
    if len(found) != 8:
        raise HandoffError(f"{gds_path}: {len(found)} instances of {BANK}, not eight")
    grid = layout.dbu
    lines = []
    unmatched = list(found)
    for name, (box, orientation, label) in expected.items():
        match = None
        for candidate in unmatched:
            near = all(abs(a - b) < grid / 2 for a, b in zip(
                (candidate[0].left, candidate[0].bottom, candidate[0].right, candidate[0].top),
                (box.left, box.bottom, box.right, box.top)))
            if near and candidate[1] == orientation:
                match = candidate
                break
        if match is None:
            placed = "; ".join(f"{item[0]} {item[2]}" for item in unmatched)
            raise HandoffError(f"{gds_path}: no {BANK} at {name}'s {box} {label} "
                               f"(left unmatched: {placed})")
        unmatched.remove(match)
        lines.append(f"{name} {label} at ({box.left:.3f}, {box.bottom:.3f})")
    return lines


def command_gds(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.top_gds)
    bank_layout = db.Layout()
    bank_layout.read(args.bank_gds)
    if [cell.name for cell in bank_layout.top_cells()] != [BANK]:
        raise HandoffError(f"{args.bank_gds}: top cells are not [{BANK}]")
    wanted = layout_signature(bank_layout, bank_layout.cell(BANK))
    bank = layout.cell(BANK)
    if bank is None:
        raise HandoffError(f"{args.top_gds}: no cell {BANK}")

    # The top's stream normally brings the partition whole; otherwise its
    # cell is cleared and the partition's own GDS is read over it
    if layout_signature(layout, bank) == wanted:
        print(f"handoff: {args.top_gds} already holds the partition's layout of {args.bank_gds}")
    else:
        print(f"handoff: {args.top_gds} holds another {BANK} ({layout_signature(layout, bank)['instances']} "
              f"cells against {wanted['instances']}), merging {args.bank_gds}")
        bank.clear()
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(args.bank_gds, options)
        bank = layout.cell(BANK)
        if layout_signature(layout, bank) != wanted:
            raise HandoffError(f"merging {args.bank_gds} did not give the partition's layout")

    writer = db.SaveLayoutOptions()
    writer.write_timestamps = False
    layout.write(args.out + ".part", writer)
    os.replace(args.out + ".part", args.out)

    # Read back what was written
    written = db.Layout()
    written.read(args.out)
    if layout_signature(written, written.cell(BANK)) != wanted:
        raise HandoffError(f"{args.out} read back does not hold the partition's layout")
    for line in check_gds(args.out, args.def_file, args.lef, written):
        print(f"handoff: {line}")
    print(f"HANDOFF PASS gds {args.out}: eight {BANK} at the floorplan's places, "
          f"{wanted['instances']} cells each")


def command_check_gds(args):
    for line in check_gds(args.gds, args.def_file, args.lef):
        print(f"handoff: {line}")
    print(f"HANDOFF PASS gds {args.gds}: eight {BANK} at the floorplan's places")


def liberty_conditions(path):
    head = open(path).read(20000)
    name = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", head, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", head, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", head, re.M)
    if not (name and voltage and temperature):
        raise HandoffError(f"{path}: no library name, nom_voltage or nom_temperature in its header")
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


def command_liberty(args):
    for item in args.views:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise HandoffError(f"'{item}' is not CORNER=FILE with a corner of {sorted(CORNERS)}")
        name, voltage, temperature = liberty_conditions(path)
        wanted = CORNERS[corner]
        if name != f"{BANK}_{corner}" or (voltage, temperature) != wanted:
            raise HandoffError(f"{path}: library {name} at {voltage} V, {temperature} C, "
                               f"not {BANK}_{corner} at {wanted[0]} V, {wanted[1]} C")
        print(f"handoff: {path}: {name} at {voltage} V, {temperature} C")
    print(f"HANDOFF PASS liberty {len(args.views)} views, each at its own corner")


def logical_lines(path):
    """A netlist's lines without the cells that connect nothing (fill, decap,
    taps), which sign-off's export leaves out."""
    with open(path) as stream:
        return [line for line in stream if not line.rstrip().endswith(" ();")]


def command_netlist(args):
    final = logical_lines(args.final)
    signoff = logical_lines(args.signoff)
    if final != signoff:
        differing = next((index for index, (a, b) in enumerate(zip(final, signoff)) if a != b),
                         min(len(final), len(signoff)))
        raise HandoffError(f"{args.final} and sign-off's {args.signoff} differ from logical line {differing + 1}, "
                           f"so the SPEF of sign-off is not of this netlist")
    print(f"HANDOFF PASS netlist {args.final} is the one that sign-off extracted ({len(final)} logical lines)")


def command_manifest(args):
    folder = args.folder
    origins = os.path.join(folder, "origin")
    files = sorted(name for name in os.listdir(folder)
                   if os.path.isfile(os.path.join(folder, name)) and name != "MANIFEST.txt")
    recorded = sorted(os.listdir(origins)) if os.path.isdir(origins) else []
    if files != recorded:
        raise HandoffError(f"files without a recorded command: {sorted(set(files) - set(recorded))}; "
                           f"commands without a file: {sorted(set(recorded) - set(files))}")
    lines = [f"Hand-off views of {TOP} and {BANK}, written by scripts/handoff.py manifest",
             "", f"{'file':<24} {'bytes':>12}  sha256", ""]
    for name in files:
        path = os.path.join(folder, name)
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
        if os.path.getsize(path) == 0:
            raise HandoffError(f"{path} is empty")
        lines.append(f"{name:<24} {os.path.getsize(path):>12}  {digest.hexdigest()}")
        for command in open(os.path.join(origins, name)).read().strip().splitlines():
            lines.append(f"    {command}")
        lines.append("")
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines))
    print(f"HANDOFF PASS manifest {len(files)} files in {folder}/MANIFEST.txt")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--top-gds", required=True)
    gds.add_argument("--bank-gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--lef", required=True)
    gds.add_argument("--out", required=True)
    check = commands.add_parser("check-gds")
    check.add_argument("--gds", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--lef", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("views", nargs="+")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--final", required=True)
    netlist.add_argument("--signoff", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("folder")
    args = parser.parse_args()
    handlers = {"gds": command_gds, "check-gds": command_check_gds, "liberty": command_liberty,
                "netlist": command_netlist, "manifest": command_manifest}
    try:
        handlers[args.command](args)
    except (HandoffError, OSError) as error:
        print(f"HANDOFF FAIL {args.command.replace('check-', '')}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
