#!/usr/bin/env python3
"""Cell count and area of each unit (top-level instance) of a flat gate netlist."""
import collections
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_liberty(paths):
    areas = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.strip() for pin, net in pins.items()})
    return instances


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0].startswith("g_") and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    if re.fullmatch(r"_\w*_", name):
        return None
    return "(top)"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: unit_cells.py NETLIST LIBERTY..")
    areas, outputs = read_liberty(sys.argv[2:])
    instances = read_netlist(sys.argv[1])
    if not instances:
        sys.exit(f"unit_cells.py: no instance found in {sys.argv[1]}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name

    # Unnamed logic joins the unit of the nearest named register or macro that it feeds
    units = {name: unit_of(name) for name in instances}
    queue = collections.deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            driver = drivers.get(net)
            if driver and units[driver] is None:
                units[driver] = units[name]
                queue.append(driver)

    count = collections.Counter()
    area = collections.Counter()
    for name, (cell, pins) in instances.items():
        unit = units[name] or "(ports)"
        count[unit] += 1
        area[unit] += areas.get(cell, 0.0)

    print(f"{'unit':<24} {'cells':>8} {'area_um2':>12}")
    for unit in sorted(count):
        print(f"{unit:<24} {count[unit]:>8} {area[unit]:>12.0f}")
    print(f"{'total':<24} {sum(count.values()):>8} {sum(area.values()):>12.0f}")

    # Units repeated in a generate loop, summed
    repeated_count = collections.Counter()
    repeated_area = collections.Counter()
    for unit in count:
        general = re.sub(r"\[\d+\]", "[*]", unit)
        if general != unit:
            repeated_count[general] += count[unit]
            repeated_area[general] += area[unit]
    if repeated_count:
        print()
        for unit in sorted(repeated_count):
            print(f"{unit:<24} {repeated_count[unit]:>8} {repeated_area[unit]:>12.0f}")


if __name__ == "__main__":
    main()
