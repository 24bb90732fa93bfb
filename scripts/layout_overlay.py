# Paints the scene that layout_picture.tcl writes over its picture
import pya

image = pya.QImage(png)
if image.isNull():
    raise RuntimeError("cannot read " + png)
image = image.convertToFormat(pya.QImage.Format_RGB32)

items = {}
for line in open(scene):
    kind, rest = line.rstrip("\n").split(" ", 1)
    items.setdefault(kind, []).append(rest)
for kind in ("area", "outline", "cell", "clock", "pin", "legend"):
    if kind not in items:
        raise RuntimeError("scene has no " + kind)

left, bottom, right, top = (float(value) for value in items["area"][0].split())
scale = image.width() / (right - left)


def to_pixel(x, y):
    return (x - left) * scale, (top - y) * scale


def colour_and_box(entry):
    fields = entry.split()
    return pya.QColor(fields[0]), [float(value) for value in fields[1:5]]


def fill_box(painter, colour, box, least):
    x0, y0 = to_pixel(box[0], box[3])
    x1, y1 = to_pixel(box[2], box[1])
    width = max(x1 - x0, least)
    height = max(y1 - y0, least)
    painter.fillRect(pya.QRectF((x0 + x1 - width) / 2, (y0 + y1 - height) / 2, width, height), colour)


painter = pya.QPainter(image)

# Cells
# Every cell covers at least one pixel, and a clock cell two, so that the tree
# shows among the logic.
for entry in items["cell"]:
    colour, box = colour_and_box(entry)
    fill_box(painter, colour, box, 1.0)
for entry in items["clock"]:
    colour, box = colour_and_box(entry)
    fill_box(painter, colour, box, 2.0)

# Clock trunk
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for entry in items.get("wire", []):
    fields = entry.split()
    pen = pya.QPen(pya.QColor(fields[0]))
    pen.setWidthF(2.0)
    painter.setPen(pen)
    x0, y0 = to_pixel(float(fields[1]), float(fields[2]))
    x1, y1 = to_pixel(float(fields[3]), float(fields[4]))
    painter.drawLine(pya.QLineF(x0, y0, x1, y1))
painter.setRenderHint(pya.QPainter.Antialiasing, False)

# Pin marks
# A mark stands outside the die at each pin, so that rows of pins read as bars
# along the edge. The side is the one on which the pin's centre, moved past the
# pin, leaves the outline.
corners = [float(value) for value in items["outline"][0].split()]
die = pya.DPolygon([pya.DPoint(corners[i], corners[i + 1]) for i in range(0, len(corners), 2)])
mark_length = 7
mark_width = 2
for entry in items["pin"]:
    colour, (x0, y0, x1, y1) = colour_and_box(entry)
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    reach = max(x1 - x0, y1 - y0) + 1.0
    outward = None
    for step_x, step_y in ((0, 1), (0, -1), (1, 0), (-1, 0)):
        if not die.inside(pya.DPoint(centre_x + step_x * reach, centre_y + step_y * reach)):
            outward = (step_x, step_y)
            break
    if outward is None:
        raise RuntimeError("pin at (%.2f, %.2f) is not on the die edge" % (centre_x, centre_y))
    step_x, step_y = outward
    edge_x = x1 if step_x > 0 else x0 if step_x < 0 else centre_x
    edge_y = y1 if step_y > 0 else y0 if step_y < 0 else centre_y
    pixel_x, pixel_y = to_pixel(edge_x, edge_y)
    if step_x == 0:
        mark = pya.QRectF(pixel_x - mark_width / 2, pixel_y - (mark_length if step_y > 0 else 0), mark_width, mark_length)
    else:
        mark = pya.QRectF(pixel_x - (0 if step_x > 0 else mark_length), pixel_y - mark_width / 2, mark_length, mark_width)
    painter.fillRect(mark, colour)
painter.end()

# Legend
# Two columns, the units first. It goes into the bottom left corner, which the
# notch leaves empty, or below the picture where that corner is taken. An
# entry given as x,y in microns takes the colour drawn there.
entries = []
for entry in items["legend"]:
    colour, label = entry.split(" ", 1)
    if not colour.startswith("#"):
        pixel_x, pixel_y = to_pixel(*(float(value) for value in colour.split(",")))
        colour = "#%06x" % (image.pixel(int(pixel_x), int(pixel_y)) & 0xFFFFFF)
    entries.append((colour, label))
rows = (len(entries) + 1) // 2
font = pya.QFont("DejaVu Sans")
font.setPixelSize(11)
metrics = pya.QFontMetrics(font)
row_height = 13
swatch = 9
padding = 5
columns = [entries[:rows], entries[rows:]]
widths = [swatch + 4 + max(metrics.horizontalAdvance(label) for colour, label in column) for column in columns]
legend_width = sum(widths) + 3 * padding
legend_height = rows * row_height + 2 * padding - 2

corner_x = 2
corner_y = image.height() - legend_height - 2
empty = True
for y in range(corner_y - 4, image.height()):
    for x in range(0, corner_x + legend_width + 4):
        if image.pixel(x, y) & 0xFFFFFF:
            empty = False
            break
    if not empty:
        break
if not empty:
    grown = pya.QImage(image.width(), image.height() + legend_height + 4, pya.QImage.Format_RGB32)
    grown.fill(pya.QColor(0, 0, 0))
    painter = pya.QPainter(grown)
    painter.drawImage(0, 0, image)
    painter.end()
    image = grown
    corner_y = image.height() - legend_height - 2

painter = pya.QPainter(image)
painter.setFont(font)
painter.setPen(pya.QColor(96, 96, 96))
painter.drawRect(corner_x, corner_y, legend_width, legend_height)
x = corner_x + padding
for column, width in zip(columns, widths):
    y = corner_y + padding
    for colour, label in column:
        painter.fillRect(x, y + (row_height - swatch) // 2 - 1, swatch, swatch, pya.QColor(colour))
        painter.setPen(pya.QColor(224, 224, 224))
        painter.drawText(x + swatch + 4, y + metrics.ascent(), label)
        y += row_height
    x += width + padding
painter.end()

if not image.save(png):
    raise RuntimeError("cannot write " + png)
