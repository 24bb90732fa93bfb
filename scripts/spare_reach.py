#!/usr/bin/env python3
"""Distance from each register to the nearest spare cell of each kind, from a routed DEF."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Settings and units from the flow's own Tcl
# The instance names go through spare_unit itself, so that a register gets
# exactly the unit that it got when the spares were placed.
SETTINGS_TCL = r"""
source [lindex $argv 0]
source [lindex $argv 1]
set kinds {}
foreach {master count} [concat $spare_mix [list [lindex $spare_tie_cell 0] 1]] {
    lappend kinds [string map {sg13g2_ ""} $master]
}
puts $spare_register_pin
puts [join $kinds]
puts [join [lmap {unit weight patterns} $spare_units {set unit}]]
while {[gets stdin name] >= 0} {
    puts [spare_unit $name]
}
"""

SPARE = re.compile(r"spare_\d+_(.+)_\d+")
COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;")


def fail(message):
    sys.exit(f"spare_reach.py: {message}")


def read_lef(path):
    sizes = {}
    pins = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            pins[macro] = set()
        elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:1] == ["PIN"]:
            pins[macro].add(words[1])
    if not sizes:
        fail(f"no cell sizes in {path}")
    return sizes, pins


def read_components(path):
    dbu = None
    expected = None
    components = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                expected = int(words[1])
                break
        if dbu is None or expected is None:
            fail(f"{path} has no UNITS or no COMPONENTS section")
        for number, line in enumerate(lines, number + 1):
            text = " ".join(line.split())
            if text == "END COMPONENTS":
                break
            match = COMPONENT.fullmatch(text)
            if not match:
                fail(f"{path}:{number}: unparsed line in COMPONENTS: {text[:100]}")
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / dbu, int(y) / dbu, orient))
        else:
            fail(f"{path} ends inside COMPONENTS")
    if len(components) != expected:
        fail(f"{path} declares {expected} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Path(arguments.report)
    report.unlink(missing_ok=True)
    spares_tcl = Path(arguments.settings).with_name("spares.tcl")
    for path in (arguments.def_file, arguments.lef, arguments.settings, spares_tcl):
        if not Path(path).is_file():
            fail(f"no file {path}")

    sizes, pins = read_lef(arguments.lef)
    components = read_components(arguments.def_file)

    # Units of every instance but the spares
    names = [name for name, *rest in components if not name.startswith("spare_")]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(SETTINGS_TCL)
        script.flush()
        try:
            result = subprocess.run(["tclsh", script.name, arguments.settings, str(spares_tcl)],
                                    input="".join(name + "\n" for name in names), capture_output=True, text=True)
        except OSError as error:
            fail(f"cannot run tclsh: {error}")
    if result.returncode != 0:
        fail(f"cannot read the spare settings: {(result.stderr.strip().splitlines() or ['tclsh failed'])[0]}")
    output = result.stdout.split("\n")
    register_pin = output[0].strip()
    kinds = list(dict.fromkeys(output[1].split()))
    units = output[2].split()
    unit_of = dict(zip(names, output[3:3 + len(names)]))
    if not register_pin or not kinds or not units or len(output) != len(names) + 4:
        fail("unexpected output from the spare settings")

    # Cell centres
    # The DEF location is the lower left corner of the placed cell, whose
    # width and height swap in the rotated orientations.
    spares = {}
    registers = []
    for name, master, x, y, orient in components:
        spare = SPARE.fullmatch(name)
        if not spare and (name.startswith("spare_") or register_pin not in pins.get(master, ())):
            continue
        if master not in sizes:
            fail(f"master {master} of {name} is not in {arguments.lef}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        if spare:
            spares.setdefault(spare.group(1), []).append(centre)
        else:
            registers.append((unit_of[name] or "other", name, centre))

    # Spares and registers present
    if not spares:
        fail(f"no spare cells in {arguments.def_file}")
    for kind in kinds:
        if kind not in spares:
            fail(f"no spare {kind} in {arguments.def_file}")
    counts = {unit: 0 for unit in units + ["other"]}
    for unit, name, centre in registers:
        counts[unit] += 1
    for unit in units:
        if counts[unit] == 0:
            fail(f"unit {unit} has no registers with pin {register_pin} in {arguments.def_file}")
    if counts["other"] == 0:
        del counts["other"]

    # Farthest register of each unit from its nearest spare of each kind
    farthest = {(unit, kind): 0.0 for unit in counts for kind in kinds}
    worst = (-1.0, "", "", "")
    for unit, name, (x, y) in registers:
        for kind in kinds:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spares[kind])
            farthest[unit, kind] = max(farthest[unit, kind], distance)
            worst = max(worst, (distance, unit, name, kind))

    # Table and verdict
    lines = [f"{'unit':<10} {'registers':>9}" + "".join(f"{kind:>10}" for kind in kinds)]
    for unit, count in counts.items():
        lines.append(f"{unit:<10} {count:>9}" + "".join(f"{farthest[unit, kind]:>10.0f}" for kind in kinds))
    distance, unit, name, kind = worst
    verdict = "PASS" if distance <= arguments.limit else "FAIL"
    lines.append(f"{verdict}: register {name} ({unit}) lies {distance:.1f} um from its nearest spare {kind}, "
                 f"limit {arguments.limit:g} um")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
