#!/usr/bin/env python3
"""The ECO's clock tree against the base revision's: every clock cell's master, place and orientation,
and every clock net's driver and sinks.

Usage: eco_clock_tree.py BASE_TABLE ECO_TABLE
The tables come from scripts/eco_dump.tcl.
"""

import sys


def read_tree(path):
    cells, nets = {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock_cell":
                name, master, x, y, orient = fields[1:6]
                cells[name] = f"{master} at {x} {y} {orient}"
            elif fields[0] == "clock_net":
                name, driver, sinks = fields[1:4]
                nets[name] = (driver, frozenset(sinks.split()))
    if not cells or not nets:
        sys.exit(f"FAIL: no clock tree in {path}")
    return cells, nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    base_cells, base_nets = read_tree(sys.argv[1])
    eco_cells, eco_nets = read_tree(sys.argv[2])

    differences = []
    for name in sorted(base_cells.keys() | eco_cells.keys()):
        if name not in eco_cells:
            differences.append(f"clock cell {name} removed (was {base_cells[name]})")
        elif name not in base_cells:
            differences.append(f"clock cell {name} added ({eco_cells[name]})")
        elif base_cells[name] != eco_cells[name]:
            differences.append(f"clock cell {name} was {base_cells[name]}, is {eco_cells[name]}")
    for name in sorted(base_nets.keys() | eco_nets.keys()):
        if name not in eco_nets:
            differences.append(f"clock net {name} removed")
        elif name not in base_nets:
            differences.append(f"clock net {name} added")
        else:
            (base_driver, base_sinks), (eco_driver, eco_sinks) = base_nets[name], eco_nets[name]
            if base_driver != eco_driver:
                differences.append(f"clock net {name} was driven by {base_driver}, is by {eco_driver}")
            for sink in sorted(base_sinks - eco_sinks):
                differences.append(f"clock net {name} lost sink {sink}")
            for sink in sorted(eco_sinks - base_sinks):
                differences.append(f"clock net {name} gained sink {sink}")

    sinks = sum(len(sinks) for _, sinks in base_nets.values())
    print(f"base clock tree: {len(base_cells)} clock cells, {len(base_nets)} clock nets, {sinks} pins on them")
    print(f"ECO clock tree:  {len(eco_cells)} clock cells, {len(eco_nets)} clock nets, "
          f"{sum(len(sinks) for _, sinks in eco_nets.values())} pins on them")
    for difference in differences[:50]:
        print(f"FAIL: {difference}")
    if differences:
        if len(differences) > 50:
            print(f"FAIL: {len(differences) - 50} more differences")
        sys.exit(1)
    print("PASS: every clock cell keeps its master, place and orientation, and every clock net its driver and sinks")


if __name__ == "__main__":
    main()
