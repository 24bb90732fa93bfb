#!/usr/bin/env python3
"""Give the block's abstract LEF the die's L outline.

The abstract is written with one obstruction rectangle over the whole bounding
box on every layer, which also covers the notch and the stream pins on its
edges. Each such rectangle is replaced by the outline's rectangles, the outline
goes in as an OVERLAP polygon, and layers that the block leaves to the top
(no shape of the block on them) lose their obstruction.

Usage: lef_outline.py DEF LEF [FREE_LAYER ...]
"""
import re
import sys


def die_polygon(def_text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not match:
        sys.exit("lef_outline: no UNITS in the DEF")
    dbu = int(match.group(1))
    match = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", def_text)
    if not match:
        sys.exit("lef_outline: no DIEAREA in the DEF")
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def slabs(points):
    """Rectangles of a rectilinear polygon, one per band between vertex heights."""
    heights = sorted({y for _, y in points})
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in edges if bottom < middle < top)
        if len(crossings) % 2:
            sys.exit("lef_outline: the outline is not a closed rectilinear polygon")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_text = open(sys.argv[1]).read()
    lef_path = sys.argv[2]
    free_layers = set(sys.argv[3:])
    points = die_polygon(def_text)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = f"RECT  {number(min(xs))} {number(min(ys))} {number(max(xs))} {number(max(ys))} ;"
    rectangles = [f"RECT  {' '.join(number(v) for v in rectangle)} ;" for rectangle in slabs(points)]

    lines = open(lef_path).read().split("\n")
    output = []
    in_obs = False
    layer = None
    replaced = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            polygon = " ".join(f"{number(x)} {number(y)}" for x, y in points)
            output.append("    LAYER OVERLAP ;")
            output.append(f"     POLYGON  {polygon} ;")
            in_obs = False
        elif in_obs and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
            if layer in free_layers:
                continue
        elif in_obs and layer in free_layers:
            continue
        elif in_obs and stripped == box:
            indent = line[: len(line) - len(line.lstrip())]
            output.extend(indent + rectangle for rectangle in rectangles)
            replaced += 1
            continue
        output.append(line)
    if replaced == 0:
        sys.exit("lef_outline: no obstruction over the bounding box was found")
    open(lef_path, "w").write("\n".join(output))
    print(f"lef_outline: {replaced} obstructions cut to the outline's {len(rectangles)} rectangles;"
          f" free layers: {' '.join(sorted(free_layers)) or 'none'}")


if __name__ == "__main__":
    main()
