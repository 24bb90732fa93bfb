#!/usr/bin/env python3
"""Deliberately damaged copy of a DEF, on which the ECO's own checks must fail.

Usage: eco_bad_copy.py TABLE IN_DEF OUT_DEF clock
       eco_bad_copy.py TABLE IN_DEF OUT_DEF cells PERCENT
clock moves the first clock cell of the table (from scripts/eco_dump.tcl) by 10 um; cells moves that percentage
of the logic cells (neither fill nor decoupling), in table order, by 10 um each.
"""

import re
import sys

SHIFT_UM = 10.0


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 4 or arguments[3] not in ("clock", "cells") or (arguments[3] == "cells") != (len(arguments) == 5):
        sys.exit("usage: eco_bad_copy.py TABLE IN_DEF OUT_DEF clock|cells [PERCENT]")
    table, in_def, out_def, kind = arguments[:4]

    rows = [line.rstrip("\n").split("\t") for line in open(table)]
    if kind == "clock":
        names = [row[1] for row in rows if row[0] == "clock_cell"][:1]
    else:
        cells = [row[1] for row in rows if row[0] == "cell" and row[6] == "logic"]
        names = cells[:int(len(cells) * float(arguments[4]) / 100.0) + 1]
    if not names:
        sys.exit(f"nothing to move in {table}")

    wanted = set(names)
    moved = 0
    units = None
    placement = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) .*)$")
    with open(in_def) as source, open(out_def, "w") as copy:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = placement.match(line)
            if match and match[2] in wanted:
                x = int(match[3]) + round(SHIFT_UM * units)
                line = f"{match[1]}{x} {match[4]}{match[5]}\n"
                moved += 1
            copy.write(line)
    if moved != len(names):
        sys.exit(f"moved {moved} of the {len(names)} cells named")
    print(f"{out_def}: {moved} cells moved by {SHIFT_UM:g} um, first {names[0]}")


if __name__ == "__main__":
    main()
