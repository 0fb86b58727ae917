"""Routing congestion map from the global router's capacity and usage per gcell and layer.

Usage: openroad -python -no_splash -exit congestion_map.py --odb IN.odb --png OUT.png --summary OUT.txt
       [--layers Metal2,Metal3,Metal4,Metal5] [--adjust Metal2:0.3,Metal3:0.3] [--title TEXT] [--route]
"""

import argparse
import os
import re
import struct
import sys
import zlib
from collections import Counter

from openroad import Design, Tech

MAX_WIDTH = 1200
MARGIN = 10
LABEL_HEIGHT = 16
LEGEND_HEIGHT = 36
LEGEND_TOP_RATIO = 1.5
DIE_COLOR = (110, 110, 110)
MACRO_COLOR = (30, 70, 220)
BLOCKED_COLOR = (175, 175, 175)

# A layer whose free tracks exceed the capacity that we derive in more than
# this share of its gcells was routed with other adjustments than --adjust.
MISMATCH_SHARE = 0.01

# 3 x 5 glyphs for the labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "M": ["101", "111", "111", "101", "101"],
    "T": ["111", "010", "010", "010", "010"],
    " ": ["000", "000", "000", "000", "000"],
}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def color(ratio):
    if ratio is None:
        return BLOCKED_COLOR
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
        for row, bits in enumerate(GLYPHS.get(glyph, GLYPHS[" "])):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x, y = left + column * size, top + row * size
                    fill(image, x, y, x + size, y + size, (0, 0, 0))
        left += 4 * size


def short_name(layer_name):
    match = re.fullmatch(r"(Top)?Metal(\d+)", layer_name)
    if match is None:
        return layer_name
    return ("TM" if match.group(1) else "M") + match.group(2)


def write_atomic(path, data):
    # Write beside the target and rename, so that a reader never sees half a file.
    partial = path + ".partial"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, path)


def png_bytes(image, title):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", len(image[0]) // 3, len(image), 8, 2, 0, 0, 0)
    pixels = zlib.compress(b"".join(b"\x00" + bytes(row) for row in image), 9)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace"))
            + chunk(b"IDAT", pixels) + chunk(b"IEND", b""))


def tcl(command):
    return design.evalTclString(command)


def read_grid(layers):
    grid = block.getGCellGrid()
    if grid is None:
        return None
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    return {layer.getName(): [[(grid.getCapacity(layer, column, row), grid.getUsage(layer, column, row))
                               for row in range(rows)] for column in range(columns)]
            for layer in layers}


parser = argparse.ArgumentParser(description="Draw a routing congestion map from the global router's gcell grid.")
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5")
parser.add_argument("--adjust", default="")
parser.add_argument("--title")
parser.add_argument("--route", action="store_true",
                    help="route the database again here and check the map against the router's own report")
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
levels = sorted(layer.getRoutingLevel() for layer in layers)
if levels != list(range(levels[0], levels[0] + len(levels))):
    fail(f"--layers {args.layers} is not a contiguous range of routing layers")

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

# Stored routes
# The router writes each gcell's tracks and its used tracks into the
# database, both counting the tracks that blockages and adjustments take.
if not args.route:
    if sum(len(net.getGuides()) for net in block.getNets()) == 0:
        fail(f"{args.odb} holds no global routes; run global_route first")
    stored = read_grid(layers)
    if stored is None:
        fail(f"{args.odb} has no gcell grid; run global_route first")
    for name in names:
        if not any(capacity for column in stored[name] for capacity, _ in column):
            fail(f"{args.odb} has no routing capacity on {name}; it was routed on other layers")

# Blockages and adjustments
# A route of no net leaves in each gcell only the tracks that blockages and
# adjustments take, which gives the capacity that the router works against.
first, last = min(layers, key=lambda layer: layer.getRoutingLevel()), max(layers, key=lambda layer: layer.getRoutingLevel())
tcl("suppress_message GRT 280")
tcl(f"set_routing_layers -signal {first.getName()}-{last.getName()} -clock {first.getName()}-{last.getName()}")
for name, value in adjustments.items():
    tcl(f"set_global_routing_layer_adjustment {name} {value}")
tcl("global_route -skip_large_fanout_nets 0")
empty = read_grid(layers)
if empty is None:
    fail("the route without nets left no gcell grid")

# Routing again
report_overflow = {}
if args.route:
    tcl("utl::teeStringBegin")
    status = tcl("catch {global_route -skip_large_fanout_nets 1000000000 -congestion_iterations 100 -allow_congestion -verbose} message")
    text = tcl("utl::teeStringEnd")
    if status != "0":
        fail(f"global_route failed: {tcl('set message')}")
    table = text.partition("Final congestion report:")[2]
    for name in names:
        match = re.search(rf"^{name}\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", table, re.MULTILINE)
        if match is None:
            fail(f"the router's final congestion report has no line for {name}")
        report_overflow[name] = int(match.group(1))
    stored = read_grid(layers)

columns, rows = len(stored[names[0]]), len(stored[names[0]][0])
if (len(empty[names[0]]), len(empty[names[0]][0])) != (columns, rows):
    fail(f"the stored gcell grid is {columns} x {rows}, the router's now {len(empty[names[0]])} x {len(empty[names[0]][0])}")
gcells = columns * rows
grid = block.getGCellGrid()
edges_x = list(grid.getGridX()) + [die.xMax()]
edges_y = list(grid.getGridY()) + [die.yMax()]

# Capacity and usage
# Free tracks are exact from the stored grid. The router also gives back a
# few Metal2 tracks for pin access when it routes nets, which the route of no
# net does not see, so a gcell's capacity is never taken below its free tracks.
ratios = {}
layer_rows = []
for layer in layers:
    name = layer.getName()
    vertical = layer.getDirection() == "VERTICAL"
    ratio_map = [[None] * rows for _ in range(columns)]
    total_capacity = total_usage = overflow = over_90 = over_100 = blocked = mismatched = 0
    ratio_sum, counted, worst = 0.0, 0, 0.0
    for column in range(columns):
        for row in range(rows):
            stored_capacity, stored_usage = stored[name][column][row]
            empty_capacity, reserved = empty[name][column][row]
            free = stored_capacity - stored_usage
            capacity = empty_capacity - reserved
            if free > capacity:
                mismatched += 1
                capacity = free
            usage = capacity - free
            if capacity > 0:
                ratio = usage / capacity
            elif usage > 0:
                ratio = float("inf")
            else:
                ratio = None
            ratio_map[column][row] = ratio

            # The router keeps no edge beyond the last gcell in the preferred
            # direction, and the grid repeats its neighbour's values there.
            if (vertical and row == rows - 1) or (not vertical and column == columns - 1):
                continue
            overflow += max(0, -free)
            if ratio is None:
                blocked += 1
                continue
            total_capacity += capacity
            total_usage += usage
            ratio_sum += min(ratio, 1e9)
            counted += 1
            worst = max(worst, ratio)
            over_90 += ratio > 0.9
            over_100 += ratio > 1.0
    if mismatched > MISMATCH_SHARE * gcells:
        fail(f"{name} has more free tracks than capacity in {mismatched} of {gcells} gcells; "
             f"the database was routed with other adjustments than --adjust")
    if name in report_overflow and report_overflow[name] != overflow:
        fail(f"{name}: the router reports {report_overflow[name]} tracks of overflow, the map {overflow}")
    ratios[name] = ratio_map
    layer_rows.append((name, total_capacity, total_usage, worst, ratio_sum / max(counted, 1),
                       over_90, over_100, overflow, blocked))

# Worst layer per gcell
worst_ratio = [[max((ratios[name][column][row] for name in names if ratios[name][column][row] is not None),
                    default=None) for row in range(rows)] for column in range(columns)]
flat = [(ratio, column, row) for column in range(columns) for row in range(rows)
        for ratio in [worst_ratio[column][row]] if ratio is not None]
if not flat:
    fail(f"{args.odb} has no routing capacity on {args.layers}")
worst_value, worst_column, worst_row = max(flat)
worst_x = (edges_x[worst_column] + edges_x[worst_column + 1]) / 2 / dbu
worst_y = (edges_y[worst_row] + edges_y[worst_row + 1]) / 2 / dbu

# Summary
lines = [
    f"gcells {gcells}",
    f"layers {','.join(names)}",
    f"source {'route in this session' if args.route else 'stored grid'}",
    f"overflow {sum(row[7] for row in layer_rows)}",
    f"max_ratio {worst_value:.3f}",
    f"gcells_over_90pct {sum(ratio > 0.9 for ratio, _, _ in flat)}",
    f"gcells_over_100pct {sum(ratio > 1.0 for ratio, _, _ in flat)}",
    f"worst_gcell {worst_x:.1f} {worst_y:.1f}",
]
for name, _, _, worst, mean, *_ in layer_rows:
    lines += [f"max_ratio_{name} {worst:.3f}", f"mean_ratio_{name} {mean:.3f}"]
lines.append("")
lines.append(f"{'layer':8} {'capacity':>9} {'usage':>8} {'usage%':>7} {'max':>6} {'mean':>6} "
             f"{'>90%':>6} {'>100%':>6} {'overflow':>8} {'blocked':>8}")
for name, capacity, usage, worst, mean, over_90, over_100, overflow, blocked in layer_rows:
    lines.append(f"{name:8} {capacity:9.0f} {usage:8.0f} {100 * usage / max(capacity, 1):7.2f} {worst:6.3f} "
                 f"{mean:6.3f} {over_90:6d} {over_100:6d} {overflow:8d} {blocked:8d}")
if args.route:
    lines.append("")
    lines += [f"router_overflow_{name} {value}" for name, value in report_overflow.items()]

# Scale
# One panel a layer, two abreast unless the die is twice as wide as high. The
# usual gcell takes a whole number of pixels, and the outlines stay true to
# the die.
panel_columns = 1 if die.dx() >= 2 * die.dy() else 2
panel_rows = -(-len(names) // panel_columns)
pitch = Counter(edges_x[index + 1] - edges_x[index] for index in range(columns)).most_common(1)[0][0]
usable = (MAX_WIDTH - (panel_columns + 1) * MARGIN) // panel_columns
pixels_per_gcell = max(1, int(usable * pitch / die.dx()))
scale = min(pixels_per_gcell / pitch, usable / die.dx())
plot_width = round(die.dx() * scale)
plot_height = round(die.dy() * scale)
width = panel_columns * (plot_width + MARGIN) + MARGIN
height = panel_rows * (plot_height + LABEL_HEIGHT + MARGIN) + MARGIN + LEGEND_HEIGHT
image = [bytearray(b"\xff" * 3 * width) for _ in range(height)]
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# Heat maps
for index, name in enumerate(names):
    origin_x = MARGIN + (index % panel_columns) * (plot_width + MARGIN)
    origin_y = MARGIN + (index // panel_columns) * (plot_height + LABEL_HEIGHT + MARGIN) + LABEL_HEIGHT

    def to_x(x):
        return origin_x + round((x - die.xMin()) * scale)

    def to_y(y):
        return origin_y + plot_height - round((y - die.yMin()) * scale)

    label(image, short_name(name), origin_x, origin_y - LABEL_HEIGHT + 2)

    # Paint the cooler gcells first so that the hotter one wins where a grid
    # finer than the pixels puts several gcells on one pixel.
    order = sorted(((-1.0 if ratio is None else ratio), column, row)
                   for column, line in enumerate(ratios[name]) for row, ratio in enumerate(line))
    for _, column, row in order:
        left, right = to_x(edges_x[column]), to_x(edges_x[column + 1])
        top, bottom = to_y(edges_y[row + 1]), to_y(edges_y[row])
        fill(image, left, top, max(right, left + 1), max(bottom, top + 1), color(ratios[name][column][row]))
    for box in macros:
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
fill(image, bar_left + bar_width + 20, bar_top, bar_left + bar_width + 34, bar_top + 14, BLOCKED_COLOR)

# Output
title = args.title or f"{block.getName()} routing congestion ({os.path.basename(args.odb)})"
write_atomic(args.png, png_bytes(image, title))
text = "\n".join(lines) + "\n"
write_atomic(args.summary, text.encode())
print(text, end="")
