"""Routing congestion map from the global-route guides of a database.

Usage: openroad -python -no_splash -exit congestion_map.py --odb IN.odb --png OUT.png --summary OUT.txt
       [--layers Metal2,Metal3,Metal4,Metal5] [--adjust Metal2:0.3,Metal3:0.3] [--title TEXT]
"""

import argparse
import bisect
import os
import struct
import sys
import zlib
from collections import Counter

from openroad import Design, Tech

MAX_WIDTH = 1200
MARGIN = 10
LEGEND_HEIGHT = 36
LEGEND_TOP_RATIO = 1.5
DIE_COLOR = (110, 110, 110)
MACRO_COLOR = (30, 70, 220)
OFF_GRID_COLOR = (235, 235, 235)

# 3 x 5 glyphs for the legend labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "5": ["111", "100", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def span(edges, low, high):
    if high <= edges[0] or low >= edges[-1]:
        return range(0)
    first = max(0, bisect.bisect_right(edges, low) - 1)
    last = min(len(edges) - 2, bisect.bisect_left(edges, high) - 1)
    return range(first, max(first, last) + 1)


def color(ratio):
    if ratio <= 0.5:
        fraction = max(ratio, 0.0) / 0.5
        return (255, 255, round(255 * (1 - fraction)))
    if ratio <= 1.0:
        fraction = (ratio - 0.5) / 0.5
        return (255, round(255 * (1 - fraction)), 0)
    # Overflow jumps to dark red and fades to black at twice the capacity, so
    # that it stands apart from a full gcell.
    fraction = min(ratio - 1.0, 1.0)
    return (round(140 * (1 - fraction)), 0, 0)


def fill(image, left, top, right, bottom, rgb):
    left, right = max(left, 0), min(right, len(image[0]) // 3)
    for row in image[max(top, 0):min(bottom, len(image))]:
        row[3 * left:3 * right] = bytes(rgb) * max(right - left, 0)


def outline(image, left, top, right, bottom, rgb, thickness=2):
    fill(image, left, top, right, top + thickness, rgb)
    fill(image, left, bottom - thickness, right, bottom, rgb)
    fill(image, left, top, left + thickness, bottom, rgb)
    fill(image, right - thickness, top, right, bottom, rgb)


def label(image, text, left, top, size=2):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x, y = left + column * size, top + row * size
                    fill(image, x, y, x + size, y + size, (0, 0, 0))
        left += 4 * size


def write_png(path, image, title):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", len(image[0]) // 3, len(image), 8, 2, 0, 0, 0)
    pixels = zlib.compress(b"".join(b"\x00" + bytes(row) for row in image), 9)
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace"))
            + chunk(b"IDAT", pixels) + chunk(b"IEND", b""))

    # Write beside the target and rename, so that a reader never sees half a file.
    partial = path + ".partial"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, path)


parser = argparse.ArgumentParser(description="Draw a routing congestion map from global-route guides.")
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5")
parser.add_argument("--adjust", default="")
parser.add_argument("--title")
args = parser.parse_args()

if not os.path.isfile(args.odb):
    fail(f"{args.odb} does not exist")

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
if block is None:
    fail(f"{args.odb} has no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Layers and adjustments
names = [name.strip() for name in args.layers.split(",") if name.strip()]
if not names:
    fail("--layers names no layer")
layers = []
for name in names:
    layer = block.getTech().findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        fail(f"{name} is not a routing layer of {args.odb}")
    if layer.getDirection() not in ("HORIZONTAL", "VERTICAL"):
        fail(f"{name} has no preferred direction")
    layers.append(layer)

adjustments = {}
for item in filter(None, (part.strip() for part in args.adjust.split(","))):
    name, _, value = item.partition(":")
    try:
        adjustments[name] = float(value)
    except ValueError:
        fail(f"--adjust entry '{item}' is not LAYER:FRACTION")
    if name not in names:
        fail(f"--adjust names {name}, which is not in --layers")
    if not 0.0 <= adjustments[name] < 1.0:
        fail(f"--adjust for {name} is {adjustments[name]}, outside [0, 1)")

tracks = []
for layer in layers:
    grid = block.findTrackGrid(layer)
    positions = []
    if grid is not None:
        positions = sorted(grid.getGridX() if layer.getDirection() == "VERTICAL" else grid.getGridY())
    if not positions:
        fail(f"{layer.getName()} has no routing tracks in its preferred direction")
    tracks.append(positions)

# Guides
index_of = {layer.getName(): index for index, layer in enumerate(layers)}
guide_count = 0
net_guides = []
for net in block.getNets():
    boxes = []
    for guide in net.getGuides():
        guide_count += 1
        index = index_of.get(guide.getLayer().getName())
        if index is not None:
            box = guide.getBox()
            boxes.append((index, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if boxes:
        net_guides.append(boxes)
if guide_count == 0:
    fail(f"{args.odb} holds no global-route guides; run global routing first")

# Gcell grid
grid = block.getGCellGrid()
edges_x = sorted(set(grid.getGridX())) if grid is not None else []
edges_y = sorted(set(grid.getGridY())) if grid is not None else []
if not edges_x or not edges_y:
    fail(f"{args.odb} has an empty gcell grid")

# The grid lists the gcell origins; the last gcell runs to the die edge.
if edges_x[-1] < die.xMax():
    edges_x.append(die.xMax())
if edges_y[-1] < die.yMax():
    edges_y.append(die.yMax())
columns, rows = len(edges_x) - 1, len(edges_y) - 1
if columns < 1 or rows < 1:
    fail(f"{args.odb} has an empty gcell grid")
gcells = columns * rows

# Demand
demand = [[0] * gcells for _ in layers]
for boxes in net_guides:
    covered = set()
    for index, x_min, y_min, x_max, y_max in boxes:
        columns_hit = list(span(edges_x, x_min, x_max))
        rows_hit = list(span(edges_y, y_min, y_max))

        # A one-gcell guide is a via stack or a pin access, and takes no track
        # across a gcell edge.
        if len(columns_hit) * len(rows_hit) == 1:
            continue
        for column in columns_hit:
            for row in rows_hit:
                covered.add((index, column * rows + row))
    for index, cell in covered:
        demand[index][cell] += 1

# Capacity and ratio
ratios = [0.0] * gcells
layer_max = []
for index, layer in enumerate(layers):
    vertical = layer.getDirection() == "VERTICAL"
    edges = edges_x if vertical else edges_y
    scale = 1.0 - adjustments.get(layer.getName(), 0.0)
    capacity = [scale * (bisect.bisect_left(tracks[index], edges[position + 1])
                         - bisect.bisect_left(tracks[index], edges[position]))
                for position in range(len(edges) - 1)]
    worst = 0.0
    for column in range(columns):
        for row in range(rows):
            cell = column * rows + row
            used = demand[index][cell]
            available = capacity[column if vertical else row]
            if used == 0:
                continue
            ratio = used / available if available > 0 else float("inf")
            worst = max(worst, ratio)
            ratios[cell] = max(ratios[cell], ratio)
    layer_max.append(worst)

# Summary
worst_cell = max(range(gcells), key=ratios.__getitem__)
worst_column, worst_row = divmod(worst_cell, rows)
worst_x = (edges_x[worst_column] + edges_x[worst_column + 1]) / 2 / dbu
worst_y = (edges_y[worst_row] + edges_y[worst_row + 1]) / 2 / dbu
summary = [
    ("gcells", str(gcells)),
    ("layers", ",".join(names)),
    ("max_ratio", f"{max(ratios):.3f}"),
    ("gcells_over_90pct", str(sum(ratio > 0.9 for ratio in ratios))),
    ("gcells_over_100pct", str(sum(ratio > 1.0 for ratio in ratios))),
    ("worst_gcell", f"{worst_x:.1f} {worst_y:.1f}"),
] + [(f"max_ratio_{name}", f"{worst:.3f}") for name, worst in zip(names, layer_max)]

# Scale
# Give the usual gcell a whole number of pixels; the wider last gcell then
# takes what its size asks for, and the outlines stay true to the die.
pitch = Counter(edges_x[i + 1] - edges_x[i] for i in range(columns)).most_common(1)[0][0]
usable = MAX_WIDTH - 2 * MARGIN
pixels_per_gcell = max(1, int(usable * pitch / die.dx()))
scale = min(pixels_per_gcell / pitch, usable / die.dx())
plot_width = round(die.dx() * scale)
plot_height = round(die.dy() * scale)
width = plot_width + 2 * MARGIN
height = plot_height + 2 * MARGIN + LEGEND_HEIGHT
image = [bytearray(b"\xff" * 3 * width) for _ in range(height)]


def to_x(x):
    return MARGIN + round((x - die.xMin()) * scale)


def to_y(y):
    return MARGIN + plot_height - round((y - die.yMin()) * scale)


# Heat map
# Paint the cooler gcells first so that the hotter one wins where a grid finer
# than the pixels puts several gcells on one pixel.
fill(image, to_x(die.xMin()), to_y(die.yMax()), to_x(die.xMax()), to_y(die.yMin()), OFF_GRID_COLOR)
for cell in sorted(range(gcells), key=ratios.__getitem__):
    column, row = divmod(cell, rows)
    left, right = to_x(edges_x[column]), to_x(edges_x[column + 1])
    top, bottom = to_y(edges_y[row + 1]), to_y(edges_y[row])
    fill(image, left, top, max(right, left + 1), max(bottom, top + 1), color(ratios[cell]))

# Outlines
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        outline(image, to_x(box.xMin()), to_y(box.yMax()), to_x(box.xMax()), to_y(box.yMin()), MACRO_COLOR)
outline(image, to_x(die.xMin()), to_y(die.yMax()), to_x(die.xMax()), to_y(die.yMin()), DIE_COLOR)

# Legend
bar_left, bar_top = MARGIN, height - LEGEND_HEIGHT + 4
bar_width = min(300, plot_width)
for offset in range(bar_width):
    fill(image, bar_left + offset, bar_top, bar_left + offset + 1, bar_top + 14,
         color(LEGEND_TOP_RATIO * (offset + 0.5) / bar_width))
outline(image, bar_left, bar_top, bar_left + bar_width, bar_top + 14, DIE_COLOR, thickness=1)
for text, value in (("0", 0.0), ("0.5", 0.5), ("1.0", 1.0), ("1.5", 1.5)):
    tick = bar_left + round(bar_width * value / LEGEND_TOP_RATIO)
    fill(image, tick, bar_top + 14, tick + 1, bar_top + 18, (0, 0, 0))
    label(image, text, min(tick, bar_left + bar_width - 8 * len(text)), bar_top + 20)

# Output
title = args.title or f"{block.getName()} routing congestion ({os.path.basename(args.odb)})"
write_png(args.png, image, title)
text = "".join(f"{name} {value}\n" for name, value in summary)
partial = args.summary + ".partial"
with open(partial, "w") as stream:
    stream.write(text)
os.replace(partial, args.summary)
print(text, end="")
