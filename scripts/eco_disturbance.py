#!/usr/bin/env python3
"""Cells that the ECO added, removed or moved, against its limit of 2% of the base revision's cells.

Usage: eco_disturbance.py BASE_TABLE ECO_TABLE [LIMIT_PERCENT]
The tables come from scripts/eco_dump.tcl. Fill cells are left out on both
sides. Decoupling cells count when added, removed or moved, but the limit is
taken on the base revision's other cells alone.
"""

import sys


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "cell":
                continue
            name, master, x, y, orient, kind = fields[1:7]
            if kind not in ("logic", "decap", "fill"):
                sys.exit(f"FAIL: unknown cell kind {kind!r} in {path}")
            if kind == "fill":
                continue
            cells[name] = (master, (x, y, orient), kind)
    if not cells:
        sys.exit(f"FAIL: no cells in {path}")
    return cells


def listed(names, count=10):
    names = sorted(names)
    text = " ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[2])
    base = read_cells(sys.argv[1])
    eco = read_cells(sys.argv[2])
    limit_percent = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0

    added = eco.keys() - base.keys()
    removed = base.keys() - eco.keys()
    kept = base.keys() & eco.keys()
    moved = {name for name in kept if base[name][1] != eco[name][1]}
    resized = {name for name in kept if base[name][0] != eco[name][0]}

    # Resized cells that stay in place are no placement change, so they are
    # listed but not counted.
    disturbed = len(added) + len(removed) + len(moved)
    counted = sum(1 for cell in base.values() if cell[2] == "logic")
    limit = limit_percent / 100.0 * counted
    print(f"base cells (fill left out): {len(base)}, of which {len(base) - counted} decoupling")
    print(f"ECO cells (fill left out):  {len(eco)}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized in place", resized - moved)):
        print(f"{label + ':':18} {len(names):6}  {listed(names)}")
    print(f"added, removed or moved: {disturbed} of {counted} = {100.0 * disturbed / counted:.2f}%, "
          f"limit {limit_percent:g}% = {limit:.0f}")
    if disturbed > limit:
        print(f"FAIL: the ECO disturbs {disturbed} cells, over {limit:.0f}")
        sys.exit(1)
    print("PASS: disturbance within the limit")


if __name__ == "__main__":
    main()
