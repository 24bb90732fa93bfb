#!/usr/bin/env python3
"""Data slew limit from the slow Liberty: what a data slew costs one stage.

The cost of a data slew S is the capturing flip-flop's setup growth plus the
driving gate's extra delay, both against the clock tree's 0.2 ns edge. The
limit is the largest S whose cost stays within a share of the period.
"""

import argparse
import math
import os
import re
import sys

REFERENCE_SLEW = 0.2
FLIP_FLOP = "sg13g2_sdfrbpq_1"
DRIVERS = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_nand4_1",
           "sg13g2_nor3_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1"]
LEVELS = ["conc=7.2727", "conc_150=6.6667"]


# Liberty reading

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.name == name)]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", "")
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        word = token
        index += 1
        if index >= len(tokens):
            break
        if tokens[index] == ":":
            stack[-1].attributes[word] = tokens[index + 1].strip('"')
            index += 2
            continue
        if tokens[index] != "(":
            raise ValueError(f"{path}: unexpected token {tokens[index]!r} after {word!r}")
        index += 1
        arguments = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                arguments.append(tokens[index].strip('"'))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(word, arguments[0] if arguments else "")
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(word, []).append(arguments)
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates[group.name]
        variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
        indices = []
        for axis in (1, 2):
            entry = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            indices.append(numbers(entry[0][0]))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise ValueError(f"table of template {group.name} does not match its indices")
        self.variables = variables
        self.index_1, self.index_2 = indices
        self.rows = rows

    def value(self, x, y):
        """Bilinear, extrapolated past the edges as the timer does."""
        i = segment(self.index_1, x)
        j = segment(self.index_2, y)
        x0, x1 = self.index_1[i], self.index_1[i + 1]
        y0, y1 = self.index_2[j], self.index_2[j + 1]
        u = (x - x0) / (x1 - x0)
        v = (y - y0) / (y1 - y0)
        return ((1 - u) * (1 - v) * self.rows[i][j] + u * (1 - v) * self.rows[i + 1][j]
                + (1 - u) * v * self.rows[i][j + 1] + u * v * self.rows[i + 1][j + 1])

    def solve_2(self, x, target):
        """The index_2 value at which the table reaches target, for index_1 x."""
        points = [(y, self.value(x, y)) for y in self.index_2]
        for (y0, f0), (y1, f1) in zip(points, points[1:]):
            if f1 <= f0:
                raise ValueError("table is not rising along index_2")
        for number, ((y0, f0), (y1, f1)) in enumerate(zip(points, points[1:])):
            if target <= f1 or number == len(points) - 2:
                return y0 + (target - f0) * (y1 - y0) / (f1 - f0)


def segment(index, x):
    for i in range(len(index) - 2):
        if x < index[i + 1]:
            return i
    return len(index) - 2


def cell(library, name):
    found = library.find("cell", name)
    if not found:
        raise ValueError(f"no cell {name} in the Liberty")
    return found[0]


# Stage cost

def setup_tables(library, templates):
    found = []
    for pin in cell(library, FLIP_FLOP).find("pin", "D"):
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "setup_rising":
                continue
            for edge in ("rise_constraint", "fall_constraint"):
                for group in timing.find(edge):
                    table = Table(group, templates)
                    if table.variables != ["constrained_pin_transition", "related_pin_transition"]:
                        raise ValueError(f"{FLIP_FLOP}/D {edge}: variables {table.variables}")
                    found.append((edge, table))
    if len(found) != 2:
        raise ValueError(f"{FLIP_FLOP}/D: {len(found)} setup tables, 2 expected")
    return found


def setup_growth(tables, slew):
    # Each edge against itself: a rising D with slew S against a rising D at 0.2 ns
    return max(table.value(slew, REFERENCE_SLEW) - table.value(REFERENCE_SLEW, REFERENCE_SLEW)
               for _, table in tables)


def driver_arcs(library, templates, name):
    arcs = []
    for pin in cell(library, name).groups:
        if pin.kind != "pin" or pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type", "combinational") != "combinational":
                continue
            for delay, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
                if timing.find(delay) and timing.find(transition):
                    tables = [Table(timing.find(kind)[0], templates) for kind in (delay, transition)]
                    for table in tables:
                        if table.variables != ["input_net_transition", "total_output_net_capacitance"]:
                            raise ValueError(f"{name} {delay}: variables {table.variables}")
                    arcs.append((f"{timing.attributes.get('related_pin')}->{pin.name} {delay}", *tables))
    if not arcs:
        raise ValueError(f"no delay arcs in {name}")
    return arcs


def driver_growth(arcs, slew):
    """Worst extra delay over a cell's arcs at the load that gives slew S."""
    worst = -math.inf
    for _, delay, transition in arcs:
        reference_load = transition.solve_2(REFERENCE_SLEW, REFERENCE_SLEW)
        load = transition.solve_2(REFERENCE_SLEW, slew)
        growth = delay.value(REFERENCE_SLEW, load) - delay.value(REFERENCE_SLEW, reference_load)
        worst = max(worst, growth)
    return worst


def stage_cost(setup, drivers, combine, slew):
    growths = [driver_growth(drivers[name], slew) for name in DRIVERS]
    if combine == "mean":
        driver_cost = sum(growths) / len(growths)
    else:
        driver_cost = max(growths)
    return setup_growth(setup, slew), growths, driver_cost


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty", default=os.path.join(
        flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--share", type=float, default=12.5, help="percent of the period a stage may lose")
    parser.add_argument("--drivers", choices=["mean", "worst"], default="mean",
                        help="how the drivers' extra delay is taken over the cells")
    parser.add_argument("levels", nargs="*", default=LEVELS, metavar="LEVEL=PERIOD",
                        help="clock periods in ns")
    arguments = parser.parse_args()

    periods = []
    for level in arguments.levels:
        name, _, period = level.rpartition("=")
        periods.append((name or level, float(period)))

    library = read_liberty(arguments.liberty)
    if library.attributes.get("time_unit") != "1ns":
        sys.exit(f"{arguments.liberty}: time unit {library.attributes.get('time_unit')}, 1ns expected")
    templates = {group.name: group for group in library.find("lu_table_template")}
    setup = setup_tables(library, templates)
    drivers = {name: driver_arcs(library, templates, name) for name in DRIVERS}

    # Cost table
    slews = [round(0.2 + 0.1 * step, 1) for step in range(19)]
    print(f"Data slew cost at the slow corner against a {REFERENCE_SLEW} ns edge, "
          f"{FLIP_FLOP}/D setup plus the {arguments.drivers} driver's extra delay (ns)")
    short = [name.replace("sg13g2_", "") for name in DRIVERS]
    print(f"{'slew':>5} {'setup':>7} " + " ".join(f"{name:>8}" for name in short)
          + f" {'drivers':>8} {'cost':>7} " + " ".join(f"{name + ' %':>12}" for name, _ in periods))
    for slew in slews:
        setup_cost, growths, driver_cost = stage_cost(setup, drivers, arguments.drivers, slew)
        cost = setup_cost + driver_cost
        print(f"{slew:5.1f} {setup_cost:7.3f} " + " ".join(f"{growth:8.3f}" for growth in growths)
              + f" {driver_cost:8.3f} {cost:7.3f} "
              + " ".join(f"{100 * cost / period:12.2f}" for _, period in periods))

    # Largest slew within the share, on a 0.05 ns grid
    print(f"\nLargest data slew whose cost stays within {arguments.share:g}% of the period")
    for name, period in periods:
        budget = period * arguments.share / 100
        limit = None
        for step in range(int(round(REFERENCE_SLEW / 0.05)), int(round(2.5 / 0.05)) + 1):
            slew = step * 0.05
            setup_cost, _, driver_cost = stage_cost(setup, drivers, arguments.drivers, slew)
            if setup_cost + driver_cost > budget:
                break
            limit = slew
        if limit is None:
            print(f"{name:>10}: period {period:.4f} ns, budget {budget:.3f} ns, no slew fits")
        else:
            print(f"{name:>10}: period {period:.4f} ns, budget {budget:.3f} ns, limit {limit:.2f} ns")


if __name__ == "__main__":
    main()
