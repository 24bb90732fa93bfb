#!/usr/bin/env python3
"""Table of spare groups for the integration notes, from a placement report.

Reads the group rows of build/conc/reports/6_spares.rpt (group, unit, x_um,
y_um, after the header line 'group unit x_um y_um') and prints them as a
reStructuredText table in three column groups, in group order. Units named
mouthN print as 'mouth N'.

Exits 1 on a missing report, a row it cannot parse, or no group rows.

usage: spare_table.py REPORT
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"spare_table.py: {error}")
    try:
        start = next(i for i, line in enumerate(lines) if line.split() == ["group", "unit", "x_um", "y_um"])
    except StopIteration:
        sys.exit("spare_table.py: no group header in the report")
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            continue
        match = re.fullmatch(r"(spare_\d+)\s+(\S+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)", line.strip())
        if not match:
            sys.exit(f"spare_table.py: unparsed row: {line}")
        group, unit, x, y = match.groups()
        unit = re.sub(r"^mouth(\d)$", r"mouth \1", unit)
        rows.append((f"{group}", unit, x, y))
    if not rows:
        sys.exit("spare_table.py: no group rows")
    per_column = (len(rows) + 2) // 3
    columns = [rows[i * per_column:(i + 1) * per_column] for i in range(3)]
    widths = [10, 10, 8, 8]
    rule = "  ".join(["  ".join("=" * w for w in widths)] * 3)
    header = ("Group", "Serves", "x (um)", "y (um)")
    def cells(row):
        return "  ".join(value.ljust(w) for value, w in zip(row, widths))
    print(rule)
    print("  ".join([cells(header)] * 3).rstrip())
    print(rule)
    for i in range(per_column):
        parts = [cells(column[i]) if i < len(column) else "" for column in columns]
        print("  ".join(parts).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
