#!/usr/bin/env python3
"""Cells that the layout adds, removes or resizes, by the step that did it.

Usage: cell_causes.py [--out FILE] LEF.. -- FOLDER [FOLDER..]

Each FOLDER holds the cell snapshots of one build (flow/snapshots.tcl), in
step order by file name; a second folder (the ECO's) goes on from the last
snapshot of the first. The LEF files give the cells' sizes. Area counts
every cell but fill, decap and tap cells, as sign-off's cell_area_um2 does.

Added cells are also split by region: the SRAM channels, their mouths
(100 um either side of the column's east edge, level with a channel) and
the rest. A channel lies between an SRAM whose pins face up (orientation
MX) and the next one above, whose pins face down.

Exit 1 if a folder has no snapshots, a master has no size, or the steps do
not add up to the last snapshot's area.
"""
import collections
import os
import re
import sys

STEPS = [
    (r"4a_netlist", "synthesized netlist"),
    (r"4b_double_drive", "registers at double drive"),
    (r"4c_global_place", "global placement: timing-driven design repair and sizing"),
    (r"5_scan", "scan flip-flops"),
    (r"6a_tie_cells", "placement: local tie cells"),
    (r"6b_reset_trees", "placement: reset trees"),
    (r"6c_design_repair", "placement: design repair (slew, capacitance, fanout)"),
    (r"6d_spares", "placement: spare cells"),
    (r"7a_output_buffers", "clock tree stage: frame output buffers"),
    (r"7b_clock_gates", "clock tree stage: clock gates"),
    (r"7c_clock_trees", "clock tree"),
    (r"7d_setup_repair", "setup repair at placement"),
    (r"7e_hold_repair", "hold repair"),
    (r"7f_input_buffers", "clock tree stage: input port buffers"),
    (r"8a_setup_repair", "setup repair on global routes"),
    (r"8b_antennas", "antenna diodes"),
    (r"8c_decap", "decap placement"),
    (r"8d_detailed_route", "detailed routing: antenna diodes"),
    (r"9_round(\d)a_design_repair", "routed repair round {0}: design repair"),
    (r"9_round(\d)b_hold_repair", "routed repair round {0}: hold"),
    (r"9_round(\d)c_setup_repair", "routed repair round {0}: setup"),
    (r"9z_routed", "routed layout: fill"),
    (r"eco_0_base", "ECO: base revision's routed layout"),
    (r"eco_1_edits", "ECO: pins, budgets and their cells"),
    (r"eco_2_repaired", "ECO: routed repair"),
]
EXCLUDED = re.compile(r"^sg13g2_(fill|decap)_|tap", re.IGNORECASE)
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_")
MOUTH_REACH = 100.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_snapshot(path):
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"cell_causes: {path}:{number}: unparsed line")
            name, master, x, y, orient = fields
            cells[name] = (master, float(x), float(y), orient)
    return cells


def label(step):
    for pattern, text in STEPS:
        match = re.fullmatch(pattern, step)
        if match:
            return text.format(*match.groups())
    sys.exit(f"cell_causes: unknown step {step}")


def channels(cells, sizes):
    srams = sorted((c for c in cells.values() if c[0].startswith("RM_")), key=lambda c: c[2])
    found = []
    for lower, upper in zip(srams, srams[1:]):
        if lower[3] == "MX" and upper[3] != "MX":
            width, height = sizes[lower[0]]
            found.append((lower[1], lower[2] + height, lower[1] + width, upper[2]))
    if not found:
        sys.exit("cell_causes: no SRAM channel found")
    return found


def region(x, y, box_list):
    for x0, y0, x1, y1 in box_list:
        if y0 <= y < y1:
            if x1 - MOUTH_REACH <= x < x1 + MOUTH_REACH:
                return "mouth"
            if x0 <= x < x1:
                return "channel"
    return "rest"


def main():
    argv = sys.argv[1:]
    out = None
    if argv[:1] == ["--out"]:
        if len(argv) < 2:
            sys.exit("cell_causes: --out needs a file")
        out = argv[1]
        argv = argv[2:]
    if "--" not in argv:
        sys.exit("cell_causes: give LEF files, --, then snapshot folders")
    split = argv.index("--")
    lefs, folders = argv[:split], argv[split + 1:]
    if not lefs or not folders:
        sys.exit("cell_causes: give LEF files, --, then snapshot folders")
    sizes = read_lef_sizes(lefs)

    steps = []
    for folder in folders:
        names = sorted(n for n in os.listdir(folder) if n.endswith(".tsv")) if os.path.isdir(folder) else []
        if not names:
            sys.exit(f"cell_causes: no snapshots in {folder}")
        steps += [(n[:-4], os.path.join(folder, n)) for n in names]

    def area(master):
        if master not in sizes:
            sys.exit(f"cell_causes: no size for {master}")
        if EXCLUDED.search(master) or master.startswith("RM_"):
            return 0.0
        width, height = sizes[master]
        return width * height

    previous = None
    rows = []
    boxes = None
    for step, path in steps:
        cells = read_snapshot(path)
        if boxes is None:
            boxes = channels(cells, sizes)
        if previous is None:
            total = sum(area(c[0]) for c in cells.values())
            rows.append((label(step), len([c for c in cells.values() if area(c[0]) > 0]), 0, 0, 0, total, total, collections.Counter()))
        elif step.startswith("eco_0"):
            base = sum(area(c[0]) for c in previous.values())
            here = sum(area(c[0]) for c in cells.values())
            if abs(base - here) > 0.01 or set(base_names(previous)) != set(base_names(cells)):
                sys.exit("cell_causes: the ECO does not start from the base revision's last snapshot")
        else:
            added = [n for n in cells if n not in previous and area(cells[n][0]) > 0]
            removed = [n for n in previous if n not in cells and area(previous[n][0]) > 0]
            resized = [n for n in cells if n in previous and cells[n][0] != previous[n][0]]
            added_area = sum(area(cells[n][0]) for n in added)
            removed_area = sum(area(previous[n][0]) for n in removed)
            resize_area = sum(area(cells[n][0]) - area(previous[n][0]) for n in resized)
            by_region = collections.Counter(
                region(cells[n][1], cells[n][2], boxes) for n in added if BUFFER.match(cells[n][0]))
            total = sum(area(c[0]) for c in cells.values())
            rows.append((label(step), len(added), len(removed), len(resized),
                         added_area - removed_area + resize_area, total, added_area, by_region))
        previous = cells

    # The steps must add up to the last snapshot's area
    first_total = rows[0][5]
    summed = first_total + sum(r[4] for r in rows[1:])
    if abs(summed - rows[-1][5]) > 0.5:
        sys.exit(f"cell_causes: steps add up to {summed:.1f} um2, the last snapshot has {rows[-1][5]:.1f}")

    lines = ["Cells by the step that added, removed or resized them",
             "(scripts/cell_causes.py on the build's cell snapshots; area without fill and decap, um2)",
             "",
             f"{'Step':<58} {'added':>7} {'removed':>7} {'resized':>7} {'net um2':>10} {'total um2':>10}"
             f" {'buffers: mouth':>14} {'channel':>7} {'rest':>6}"]
    for text, added, removed, resized, net, total, added_area, by_region in rows:
        if text == "synthesized netlist":
            lines.append(f"{text:<58} {added:>7} {'':>7} {'':>7} {'':>10} {total:>10.0f}")
            continue
        lines.append(f"{text:<58} {added:>7} {removed:>7} {resized:>7} {net:>+10.0f} {total:>10.0f}"
                     f" {by_region['mouth']:>14} {by_region['channel']:>7} {by_region['rest']:>6}")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)


def base_names(cells):
    return [n for n, c in cells.items() if not EXCLUDED.search(c[0])]


if __name__ == "__main__":
    main()
