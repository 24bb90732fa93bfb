#!/usr/bin/env python3
"""Small-signal capacitance between VDD and VSS of the kit's standard cells and of the SRAM macro."""
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
STDCELL = os.path.join(KIT, "libs.ref/sg13g2_stdcell")
SRAM_DIR = os.path.join(KIT, "libs.ref/sg13g2_sram")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BIT_CELL = "RM_IHPSG13_256x64_c2_1P_BITKIT_CELL"
SUPPLY = 1.2
FREQUENCY = 1e6


def fail(message):
    sys.exit(f"supply_capacitance.py: {message}")


def read_lines(path):
    lines = []
    for line in open(path):
        line = line.rstrip()
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


def stdcell_ports():
    ports = {}
    for line in read_lines(os.path.join(STDCELL, "spice/sg13g2_stdcell.spice")):
        words = line.split()
        if words and words[0].lower() == ".subckt":
            ports[words[1]] = words[2:]
    return ports


def stdcell_directions():
    directions = {}
    cell = None
    for line in read_lines(os.path.join(STDCELL, "cdl/sg13g2_stdcell.cdl")):
        words = line.split()
        if words and words[0].upper() == ".SUBCKT":
            cell = words[1]
        elif words and words[0].upper() == "*.PININFO":
            directions[cell] = dict(word.split(":") for word in words[1:])
    return directions


# CDL to ngspice
def node(name):
    return re.sub(r"[<>!]", "_", name)


def sram_netlist(path):
    lines = []
    for line in read_lines(f"{SRAM_DIR}/cdl/{SRAM}.cdl"):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        kind = words[0][0].upper()
        if kind == "M":
            # The kit's MOS models are subcircuits, which take no nrd or nrs
            words = ["X" + words[0]] + [node(word) for word in words[1:5]] + words[5:]
            words = [word for word in words if not word.startswith(("nrd=", "nrs="))]
        elif kind == "R" and "lvsres" in words:
            # The LVS resistors only split a net for the extractor, so they become 1 ohm
            words = [words[0], node(words[1]), node(words[2]), "1"]
        elif kind == "X":
            words = [node(word) for word in words if word != "/"]
        elif words[0].upper() == ".SUBCKT":
            words = words[:2] + [node(word) for word in words[2:]]
        lines.append(" ".join(words))

        # Without a start value every bit cell settles at its metastable point, which draws
        # about 7 uA and shows the wrong capacitance
        if words[:2] == [".SUBCKT", BIT_CELL]:
            lines.append(".nodeset v(NT)=0 v(NC)=1.2")
    with open(path, "w") as netlist:
        netlist.write("\n".join(lines) + "\n")


def deck(title, include, instance, corner, options=""):
    return f"""* {title}
{options}.lib {KIT}/libs.tech/ngspice/models/cornerMOSlv.lib mos_{corner}
.lib {KIT}/libs.tech/ngspice/models/cornerDIO.lib dio_{corner}
.include {include}
vsupply vdd 0 dc {SUPPLY} ac 1
{instance}
.control
op
let supply_ua = -1e6 * i(vsupply)
print supply_ua
ac lin 1 {FREQUENCY:g} {FREQUENCY:g}
let cap_ff = 1e15 * imag(-i(vsupply)) / (2 * pi * {FREQUENCY:g})
print cap_ff
.endc
.end
"""


def stdcell_deck(cell, ports, directions, state, corner):
    nodes = []
    for port in ports:
        direction = directions.get(port)
        if port == "VDD":
            nodes.append("vdd")
        elif port == "VSS":
            nodes.append("0")
        elif direction == "O":
            nodes.append(f"open_{port}")
        elif direction in ("I", "B"):
            nodes.append("0" if state == "low" else "vdd")
        else:
            fail(f"{cell}: no direction for pin {port}")
    include = os.path.join(STDCELL, "spice/sg13g2_stdcell.spice")
    instance = f"xcell {' '.join(nodes)} {cell}"
    return deck(f"{cell} supply capacitance, inputs {state}", include, instance, corner)


def bit_cell_count(path):
    children = {}
    for line in open(path):
        words = line.split()
        if words[0] == ".SUBCKT":
            parent = words[1]
            children[parent] = []
        elif words[0].startswith("X"):
            children[parent].append(words[-1])

    def count(cell):
        return 1 if cell == BIT_CELL else sum(count(child) for child in children.get(cell, []))
    return count(SRAM)


def bit_cell_deck(corner):
    # Bit lines precharged, word lines low, wells on the rails
    instance = f"xcell vdd vdd vdd vdd 0 vdd 0 0 vdd 0 {BIT_CELL}"
    return deck(f"{BIT_CELL} supply capacitance, idle", "sram.sp", instance, corner)


def simulate(workdir, name, text, timeout, leakage_limit):
    path = os.path.join(workdir, name + ".sp")
    with open(path, "w") as file:
        file.write(text)
    environment = dict(os.environ, PDK_ROOT=os.path.dirname(KIT), PDK="ihp-sg13g2")
    try:
        run = subprocess.run(["ngspice", "-b", path], cwd=workdir, env=environment,
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {timeout} s"
    with open(os.path.join(workdir, name + ".log"), "w") as log:
        log.write(run.stdout + run.stderr)
    values = {}
    for key in ("supply_ua", "cap_ff"):
        match = re.search(rf"^{key}\s*=\s*(\S+)", run.stdout, re.M)
        try:
            values[key] = float(match.group(1))
        except (AttributeError, ValueError):
            values[key] = math.nan
    if run.returncode != 0 or not all(math.isfinite(value) for value in values.values()):
        return name, None, f"no result (exit {run.returncode}), see {workdir}/{name}.log"
    if values["supply_ua"] > leakage_limit:
        return name, None, f"{values['supply_ua']:.3g} uA from the supply, not a settled state"
    return name, values["cap_ff"], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", nargs="*", help="standard cells to measure (default: all)")
    parser.add_argument("--output", default="flow/supply_capacitance.csv")
    parser.add_argument("--workdir", help="folder for the decks and logs (default: a new temporary one)")
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--no-sram", action="store_true")
    arguments = parser.parse_args()

    if not shutil.which("ngspice"):
        fail("ngspice not found")
    workdir = arguments.workdir or tempfile.mkdtemp(prefix="supply_capacitance.")
    os.makedirs(workdir, exist_ok=True)
    shutil.copy(os.path.join(KIT, "libs.tech/ngspice/.spiceinit"), workdir)

    ports = stdcell_ports()
    directions = stdcell_directions()
    cells = arguments.cells or sorted(ports)
    unknown = [cell for cell in cells if cell not in ports]
    if unknown:
        fail(f"not in the kit's netlist: {' '.join(unknown)}")

    # Decks, each with a timeout (s) and a limit on the idle supply current (uA)
    # A cell leaks about 1 nA, so a larger current means a node that settled between the rails
    jobs = []
    for cell in cells:
        for state in ("low", "high"):
            text = stdcell_deck(cell, ports[cell], directions.get(cell, {}), state, arguments.corner)
            jobs.append((f"{cell}.{state}", text, 120, 1.0))
    if not arguments.no_sram:
        sram_netlist(os.path.join(workdir, "sram.sp"))
        bit_cells = bit_cell_count(os.path.join(workdir, "sram.sp"))
        jobs.append((BIT_CELL, bit_cell_deck(arguments.corner), 120, 1.0))

    # Run, at most four at a time
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        futures = [pool.submit(simulate, workdir, *job) for job in reversed(jobs)]
        for future in concurrent.futures.as_completed(futures):
            name, value, error = future.result()
            if error:
                errors.append(f"{name}: {error}")
            results[name] = value
    if errors:
        fail("deck failed\n  " + "\n  ".join(sorted(errors)))

    rows = []
    for cell in cells:
        low, high = results[f"{cell}.low"], results[f"{cell}.high"]
        rows += [(cell, low, "inputs_low"), (cell, high, "inputs_high"), (cell, (low + high) / 2, "mean")]
    if not arguments.no_sram:
        rows.append((SRAM, bit_cells * results[BIT_CELL], "idle_bit_cells_only"))

    with open(arguments.output, "w") as csv:
        csv.write("# generated by scripts/supply_capacitance.py; do not edit\n")
        csv.write(f"# ngspice, corner {arguments.corner}, 27 C, VDD {SUPPLY} V, 1 V AC on VDD at {FREQUENCY / 1e6:g} MHz, "
                  "outputs open, inputs tied to VSS (low) or VDD (high)\n")
        if not arguments.no_sram:
            csv.write(f"# {SRAM}: {bit_cells} bit cells of {results[BIT_CELL]:.3f} fF (bit lines precharged, "
                      "word lines low), periphery not counted\n")
        csv.write("cell,capacitance_ff,state\n")
        for cell, value, state in rows:
            csv.write(f"{cell},{round(value, 2) + 0.0:.2f},{state}\n")
    print(f"wrote {len(rows)} rows to {arguments.output} (decks in {workdir})")


if __name__ == "__main__":
    main()
