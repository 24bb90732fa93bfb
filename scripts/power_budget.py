#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind of cell.

Reads RUN/power/instances.tsv (each instance's power on the workload), the
layout's netlist RUN/layout/final.v and the figure power_mw of
RUN/report.json, and prints milliwatts by kind of cell, by unit, and by unit
and kind. Kinds: SRAM, flip-flop behind a clock gate, flip-flop at every edge,
clock gate, clock buffer (any buffer or inverter on a clock pin's path),
repair buffer (other buffers and inverters, hold cells apart), hold cell
(delay cells), other logic, and cells that only leak (decap, fill, tie,
antenna, spares). Cells named by synthesis join the unit of the nearest
named register or macro that they feed; the clock network is a unit of its
own.

Exits 1 on a missing or damaged report: a missing file or column, an
unparsed row, an instance that the netlist lacks, or a total that misses the
report's power_mw by more than 0.1%.

With --charge it also prints the charge drawn at a clock edge, for the
decoupling: the clock network, the flip-flops' clock alone (the typical
Liberty's 0.0214 pJ a cycle of sg13g2_sdfrbpq_1 with its data unchanged, at
each flip-flop's clock rate in RUN/activity/activity.tcl) and the SRAMs, as
charge a core cycle at 1.2 V.

usage: power_budget.py RUN_DIR LIBERTY... [--flops FILE] [--charge]
  --flops FILE  also writes each flip-flop with its unit, gated or not, and mW
  --charge      also prints the charge table
"""
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_cells import read_liberty, read_netlist  # noqa: E402

PERIOD_NS = 7.2727
SUPPLY_V = 1.2
FLOP_CLOCK_PJ = 0.0214

KINDS = ["SRAM", "flip-flop, gated", "flip-flop, every edge", "clock gate", "clock buffer",
         "repair buffer", "hold cell", "other logic", "leakage only"]


SRAM_CYCLE_PJ = 35.3

def fail(message):
    sys.exit(f"power_budget.py: {message}")


def unit_of(name):
    """The unit of a named instance: g_chip[*] units summed, the stub pipeline and control split."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_chip["):
        return parts[1] if parts[1].startswith("u_") else None
    if parts[0] in ("u_stub_pipe", "u_control") and len(parts) > 2:
        second = re.sub(r"\[\d+\]", "", parts[1])
        return f"{parts[0]}.{second}"
    return parts[0]


def read_power(path):
    if not os.path.isfile(path):
        fail(f"no per-instance report {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != want:
            fail(f"{path}: header {header} is not {want}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed value")
            if not all(math.isfinite(v) for v in values):
                fail(f"{path}:{number}: value not finite")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_clock_rates(run, flops):
    """Toggle rate (per second) of each flip-flop's clock pin in the workload."""
    path = os.path.join(run, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    wanted = {f"{name}.CLK": name for name in flops}
    rates = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            continue
        pin = match.group(1).replace("\\", "")
        if pin in wanted:
            rates[wanted[pin]] = float(match.group(2))
    missing = [name for name in flops if name not in rates]
    if missing:
        fail(f"{len(missing)} flip-flop clock pins without activity, e.g. {missing[0]}")
    return rates


def print_charge(run, flops, by_kind, count_kind):
    rates = read_clock_rates(run, flops)
    flop_mw = sum(rate / 2 * FLOP_CLOCK_PJ * 1e-12 for rate in rates.values()) * 1e3
    clock_mw = (by_kind["clock buffer"] + by_kind["clock gate"]) * 1e3
    sram_mw = by_kind["SRAM"] * 1e3 / max(count_kind["SRAM"], 1)

    def pc(mw):
        return mw * 1e-3 * PERIOD_NS * 1e-9 / SUPPLY_V * 1e12

    rows = [
        ("clock network (buffers, gates, clock wires)", clock_mw),
        ("flip-flops, clock alone", flop_mw),
        ("near the clock leaves", clock_mw + flop_mw),
        ("one SRAM", sram_mw),
        ("two SRAMs facing one channel", 2 * sram_mw),
        ("block (leaves and SRAMs)", clock_mw + flop_mw + count_kind["SRAM"] * sram_mw),
    ]
    print()
    print(f"{'drawn at the clock edge':<46} {'mW':>8} {'pC':>8}")
    for label, mw in rows:
        print(f"{label:<46} {mw:>8.2f} {pc(mw):>8.1f}")
    edge = sum(1 for rate in rates.values() if rate > 0.99 * max(rates.values()))
    print(f"flip-flops clocked at every edge: {edge} of {len(rates)}")


def main():
    args = sys.argv[1:]
    flops_out = None
    charge = "--charge" in args
    if charge:
        args.remove("--charge")
    if "--flops" in args:
        at = args.index("--flops")
        flops_out = args[at + 1]
        del args[at:at + 2]
    if len(args) < 2:
        sys.exit(__doc__)
    run = args[0]
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    netlist_path = os.path.join(run, "layout", "final.v")
    if not os.path.isfile(netlist_path):
        fail(f"no netlist {netlist_path}")
    instances = read_netlist(netlist_path)
    _, outputs = read_liberty(args[1:])
    report_path = os.path.join(run, "report.json")
    try:
        reported = json.load(open(report_path))["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power_mw in {report_path}: {error}")

    missing = [name for name in power if name not in instances]
    # Physical-only cells (fill, decap, tie-free antenna) may be absent from the netlist
    missing = [name for name in missing if not re.match(r"sg13g2_(fill|decap|antenna)", power[name][0])]
    if missing:
        fail(f"{len(missing)} instances of the report not in the netlist, e.g. {missing[0]}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name

    def is_gate(cell):
        return "lgcp" in cell

    def is_buffer(cell):
        return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None

    # Clock network: every buffer, inverter and gate on the way back from a clock pin
    clock_cells = set()
    gated_flops = set()
    flops = [n for n, (c, _) in instances.items() if re.match(r"sg13g2_s?dfr", c)]
    sinks = [(n, "CLK") for n in flops]
    sinks += [(n, "A_CLK") for n, (c, _) in instances.items() if c.startswith("RM_")]
    sinks += [(n, "CLK") for n, (c, _) in instances.items() if is_gate(c)]
    behind_gate = {}
    for name, pin in sinks:
        net = instances[name][1].get(pin)
        gated = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                break
            cell, pins = instances[driver]
            if is_gate(cell):
                gated = True
                clock_cells.add(driver)
                net = pins.get("CLK")
            elif is_buffer(cell):
                clock_cells.add(driver)
                net = pins.get("A")
            else:
                break
        behind_gate[name] = gated

    def kind_of(name, cell):
        if cell.startswith("RM_"):
            return "SRAM"
        if name.startswith("spare_") or re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
            return "leakage only"
        if re.match(r"sg13g2_s?dfr", cell):
            return "flip-flop, gated" if behind_gate.get(name) else "flip-flop, every edge"
        if is_gate(cell):
            return "clock gate"
        if name in clock_cells:
            return "clock buffer"
        if cell.startswith("sg13g2_dlygate"):
            return "hold cell"
        if re.match(r"sg13g2_(buf|inv)", cell):
            return "repair buffer"
        return "other logic"

    # Units: named instances by name, the clock network apart, the rest by what they feed
    units = {}
    for name in instances:
        units[name] = "clock network" if name in clock_cells else unit_of(name)
    queue = collections.deque(n for n, u in units.items() if u and u != "clock network")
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

    by_kind = collections.Counter()
    count_kind = collections.Counter()
    by_unit = collections.Counter()
    by_unit_kind = collections.Counter()
    parts = collections.Counter()
    total = 0.0
    flop_rows = []
    for name, (cell, values) in power.items():
        kind = kind_of(name, cell)
        unit = units.get(name) or ("(physical)" if kind == "leakage only" else "(ports)")
        watts = values[3]
        total += watts
        by_kind[kind] += watts
        count_kind[kind] += 1
        by_unit[unit] += watts
        by_unit_kind[unit, kind] += watts
        parts["internal"] += values[0]
        parts["switching"] += values[1]
        parts["leakage"] += values[2]
        if kind.startswith("flip-flop"):
            flop_rows.append((unit, name, kind, watts))

    total_mw = total * 1e3
    if abs(total_mw - reported) > 1e-3 * reported:
        fail(f"instances sum to {total_mw:.3f} mW, report.json gives {reported:.3f} mW")

    print(f"run {os.path.abspath(run)}: {total_mw:.3f} mW (report.json {reported:.3f} mW)")
    print(f"internal {parts['internal'] * 1e3:.3f}, switching {parts['switching'] * 1e3:.3f}, "
          f"leakage {parts['leakage'] * 1e3:.3f} mW")
    print()
    print(f"{'kind':<24} {'cells':>7} {'mW':>8} {'share':>7} {'uW/cell':>8}")
    for kind in KINDS:
        mw = by_kind[kind] * 1e3
        each = 1e3 * mw / count_kind[kind] if count_kind[kind] else 0.0
        print(f"{kind:<24} {count_kind[kind]:>7} {mw:>8.3f} {100 * mw / total_mw:>6.1f}% {each:>8.2f}")
    print()

    # SRAMs counted from the access pattern
    # Sign-off prices each macro's conditional energies as if A_MEN, A_WEN
    # and A_REN were independent. Counted from the design's duties, the same
    # Liberty gives 35.3 pJ a cycle a macro (block specification, Power).
    try:
        period_ns = json.load(open(report_path))["figures"]["period_ns"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no period_ns in {report_path}: {error}")
    sram_mw = by_kind["SRAM"] * 1e3
    counted_mw = count_kind["SRAM"] * SRAM_CYCLE_PJ / period_ns
    print(f"SRAMs on the access-pattern count: {count_kind['SRAM']} x {SRAM_CYCLE_PJ} pJ a cycle at "
          f"{period_ns:.4f} ns = {counted_mw:.3f} mW (sign-off {sram_mw:.3f} mW)")
    print(f"block on that count: {total_mw - sram_mw + counted_mw:.3f} mW")
    print()
    kinds_short = ["SRAM", "ff gated", "ff edge", "gate", "clock", "repair", "hold", "logic", "leak"]
    print(f"{'unit':<28} {'mW':>8} " + " ".join(f"{k:>8}" for k in kinds_short))
    for unit in sorted(by_unit, key=lambda u: -by_unit[u]):
        print(f"{unit:<28} {by_unit[unit] * 1e3:>8.3f} "
              + " ".join(f"{by_unit_kind[unit, k] * 1e3:>8.3f}" for k in KINDS))
    # Clock network: cells by master and the largest fanout of a clock cell
    loads = collections.Counter()
    leaves = set()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()) and drivers.get(net) in clock_cells:
                loads[drivers[net]] += 1
                if name not in clock_cells:
                    leaves.add(drivers[net])
    masters = collections.Counter(instances[name][0] for name in clock_cells)
    clock_mw = collections.Counter()
    for name in clock_cells:
        if name in power:
            clock_mw[instances[name][0]] += power[name][1][3] * 1e3
    print()
    print(f"{'clock cell':<24} {'cells':>7} {'mW':>8}")
    for master in sorted(masters):
        print(f"{master:<24} {masters[master]:>7} {clock_mw[master]:>8.3f}")
    print(f"{'total':<24} {sum(masters.values()):>7} {sum(clock_mw.values()):>8.3f}")
    if loads:
        widest = max(loads, key=loads.get)
        print(f"largest fanout of a clock cell: {loads[widest]} ({widest})")
        print(f"clock cells that drive sinks: {len(leaves)}, "
              f"{sum(loads[leaf] for leaf in leaves) / max(len(leaves), 1):.2f} loads each on average")
    if charge:
        print_charge(run, flops, by_kind, count_kind)
    if flops_out:
        with open(flops_out, "w") as out:
            out.write("unit\tinstance\tkind\tuw\n")
            for unit, name, kind, watts in sorted(flop_rows):
                out.write(f"{unit}\t{name}\t{kind}\t{watts * 1e6:.3f}\n")


if __name__ == "__main__":
    main()
