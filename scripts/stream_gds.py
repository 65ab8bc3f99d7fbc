"""Stream a routed DEF to GDS with the platform's layer map, cells kept as instances.

usage: stream_gds.py --def FILE --top NAME --out FILE --lef FILE... --gds FILE...
                     [--block FILE...] [--allow-empty PATTERN...]

--gds files hold library cells; --block files hold a hardened block each, whose top
cell replaces the abstract of the same name and whose library cells are taken from
the --gds files instead.
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[])
    parser.add_argument("--allow-empty", nargs="*", default=[])
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # LEF paths are given in full, since the technology's are relative to the DEF
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Abstracts of blocks step aside, so that each block's own cell comes in whole
    block_names = []
    for path in args.block:
        block_layout = db.Layout()
        block_layout.read(path)
        names = [cell.name for cell in block_layout.top_cells()]
        if len(names) != 1:
            sys.exit(f"stream_gds: {path} has top cells {names}, expected one")
        block_names.append(names[0])
        abstract = layout.cell(names[0])
        if abstract is not None:
            abstract.name = names[0] + "_abstract"

    # Library cells lose their LEF view, then take their layout
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name.endswith("_abstract"):
            continue
        cell.clear()
    for path in args.gds:
        layout.read(path)

    # A block's library cells are already here and are skipped
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    boxes = {}
    for path, name in zip(args.block, block_names):
        layout.read(path, block_options)
        block = layout.cell(name)
        abstract = layout.cell(name + "_abstract")
        if block is None:
            sys.exit(f"stream_gds: {path} did not bring cell {name}")
        if abstract is None:
            sys.exit(f"stream_gds: the DEF places no {name}")
        # An instance taken from each_parent_inst() is a copy, so its cell
        # cannot be set there: the parent's own instances are changed instead
        parents = {parent.parent_cell_index() for parent in abstract.each_parent_inst()}
        for parent_index in parents:
            parent = layout.cell(parent_index)
            for instance in list(parent.each_inst()):
                if instance.cell_index == abstract.cell_index():
                    boxes.setdefault(name, []).append(instance.dcplx_trans)
                    instance.cell_index = block.cell_index()
        if any(True for _ in abstract.each_parent_inst()):
            sys.exit(f"stream_gds: {name} is still placed as its abstract")
        layout.delete_cell(abstract.cell_index())

    # Every placed cell must now have a layout
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(args.top)
    output_top.copy_tree(top)
    empty = []
    for cell in output.each_cell():
        if cell.cell_index() == output_top.cell_index() or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # Each block stands where its abstract stood, in the same orientation
    for name, wanted in boxes.items():
        block = output.cell(name)
        placed = [] if block is None else [
            instance.dcplx_trans for instance in output_top.each_inst()
            if instance.cell_index == block.cell_index()]
        if sorted(map(str, placed)) != sorted(map(str, wanted)):
            sys.exit(f"stream_gds: {name} placed at {sorted(map(str, placed))}, "
                     f"its abstract at {sorted(map(str, wanted))}")
        print(f"stream_gds: {len(placed)} copies of {name} at their abstracts' places: "
              + ", ".join(str(instance.dbbox()) for instance in output_top.each_inst()
                          if instance.cell_index == block.cell_index()))

    writer = db.SaveLayoutOptions()
    writer.write_timestamps = False
    output.write(args.out + ".part", writer)
    os.replace(args.out + ".part", args.out)
    print(f"stream_gds: wrote {args.out} with {output.cells()} cells")


if __name__ == "__main__":
    main()
