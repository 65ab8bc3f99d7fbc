#!/usr/bin/env python3
"""Cells by unit from the synthesis report that keeps the hierarchy (reports/synth_stat.txt)."""

import re
import sys
from collections import Counter


def units(path):
    text = open(path).read()
    counts = Counter()
    found = 0
    for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.S | re.M):
        name, body = match.groups()
        cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
        if not cells:
            raise SystemExit(f"{path}: no cell count for {name}")
        found += 1
        path_name = name.split("$", 1)[1] if "$" in name else name
        parts = path_name.split(".")
        if len(parts) == 1:
            unit = "tse_top (glue)"
        elif parts[1] == "u_reorder" and len(parts) > 2 and parts[2].startswith("g_store"):
            unit = "u_reorder result stores"
        else:
            unit = parts[1]
        counts[unit] += int(cells.group(1))
    if not found:
        raise SystemExit(f"{path}: no module sections")
    return counts


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: synth_units.py STAT [STAT ...] (one column each)")
    columns = [units(path) for path in sys.argv[1:]]
    names = sorted(set().union(*columns), key=lambda unit: -columns[0].get(unit, 0))
    print("unit," + ",".join(sys.argv[1:]))
    for unit in names:
        print(unit + "," + ",".join(str(column.get(unit, 0)) for column in columns))
    print("total," + ",".join(str(sum(column.values())) for column in columns))


if __name__ == "__main__":
    main()
