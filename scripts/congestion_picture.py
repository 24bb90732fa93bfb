"""Picture of the global router's overflow over the floorplan.

Usage: congestion_picture.py LAYOUT.def SRAM.lef CONGESTION.rpt OUT.png [PIXELS_PER_UM]

The core is dark grey, the SRAMs light grey, and every gcell whose edges
overflow is painted from yellow (one track short) to red (six or more).
"""
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text)
    if not die:
        sys.exit(f"congestion_picture: no DIEAREA in {path}")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        macros.append((int(x) / units, int(y) / units))
    return points, macros


def read_congestion(path):
    cells = {}
    total = 0
    entries = open(path).read().split("violation type: ")[1:]
    for entry in entries:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not usage or not box:
            sys.exit(f"congestion_picture: unparsed entry in {path}: {entry[:80]!r}")
        short = int(usage.group(2)) - int(usage.group(1))
        key = tuple(float(value) for value in box.groups())
        cells[key] = cells.get(key, 0) + short
        total += short
    return cells, total


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, lef_path, report_path, png_path = sys.argv[1:5]
    scale = float(sys.argv[5]) if len(sys.argv) > 5 else 0.4
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", open(lef_path).read())
    if not size:
        sys.exit(f"congestion_picture: no SIZE in {lef_path}")
    sram_width, sram_height = float(size.group(1)), float(size.group(2))
    outline, macros = read_def(def_path)
    cells, total = read_congestion(report_path)

    die_width = max(x for x, _ in outline)
    die_height = max(y for _, y in outline)
    width = int(die_width * scale) + 1
    height = int(die_height * scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x1, y1, x2, y2, colour):
        for row in range(max(0, int((die_height - y2) * scale)), min(height, int((die_height - y1) * scale) + 1)):
            for column in range(max(0, int(x1 * scale)), min(width, int(x2 * scale) + 1)):
                offset = (row * width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for row in range(height):
        for column in range(width):
            if inside(outline, (column + 0.5) / scale, die_height - (row + 0.5) / scale):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x40\x40\x40"
    for x, y in macros:
        paint(x, y, x + sram_width, y + sram_height, (0x80, 0x80, 0x80))
    for (x1, y1, x2, y2), short in sorted(cells.items(), key=lambda item: item[1]):
        if short <= 0:
            continue
        level = min(short, 6) / 6.0
        paint(x1, y1, x2, y2, (0xFF, int(0xE0 * (1.0 - level)), 0x00))
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {len(cells)} gcells over capacity, {total} tracks short")


if __name__ == "__main__":
    main()
