"""Instance count and area of a level by function, from instance names and masters.

Usage: openroad -python -no_splash -exit cell_breakdown.py --odb IN.odb --out OUT.txt [--title TEXT]
"""

import argparse
import os
import re
import sys

from openroad import Design, Tech

# Classes in report order
LOGIC = "synthesized logic"
FLOPS = "flops"
CLOCK_GATES = "clock gates"
ELECTRICAL = "electrical repair"
TIMING = "timing repair"
HOLD = "hold buffers"
CLOCK_TREE = "clock tree"
TEST_TREES = "test signal trees"
TIE = "tie cells"
ANTENNA = "antenna diodes"
PORTS = "port buffers"
MACROS = "macros and partitions"
FILL = "fill"
DECAP = "tap and decap"
CLASSES = [LOGIC, FLOPS, CLOCK_GATES, ELECTRICAL, TIMING, HOLD, CLOCK_TREE, TEST_TREES, TIE, ANTENNA, PORTS, MACROS, FILL,
           DECAP]

# Masters that decide the class whatever the name
MASTER_CLASSES = [
    (r"sg13g2_fill_\d+", FILL),
    (r"sg13g2_(decap|tap)\w*", DECAP),
    (r"sg13g2_antenna\w*", ANTENNA),
    (r"sg13g2_tie(hi|lo)", TIE),
    (r"sg13g2_(s?df|dl[hl])\w*", FLOPS),
    (r"sg13g2_s?lgcp_\d+", CLOCK_GATES),
]

# Names that the flow's own commands give to the cells they add. repair_design
# names its repeaters after the violation (wire, fanout, max_length, max_cap,
# load_slew), and timing-driven global placement keeps its repeaters as place*.
NAME_CLASSES = [
    (r"(clkbuf|clkload|clock_tap|clock_trunk|clock_root_delay|clock_split|clock_reach|delaybuf|axi_clock_delay)", CLOCK_TREE),
    (r"((scan_en|test_mode)_tree_(buffer|repeater)|scan_enable_buffer)_", TEST_TREES),
    (r"hold", HOLD),
    (r"(input|output|test_mode_port|scan_in_buffer|scan_out_buffer|scan_en_buffer)\d*", PORTS),
    (r"(wire|fanout|max_length|max_cap|load_slew|place)\d+", ELECTRICAL),
    (r"(rebuffer|split|clone)\d+", TIMING),
]
DELAY_CELL = r"sg13g2_dlygate\w*"

# Synthesis names its own cells _N_.
SYNTHESIS_NAME = r"_\d+_"


def fail(message):
    print(f"cell_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def classify(name, master):
    if master.isBlock():
        return MACROS
    master_name = master.getName()
    for pattern, kind in MASTER_CLASSES:
        if re.fullmatch(pattern, master_name):
            return kind

    # A backslash escapes a slash that belongs to a net name, as in the
    # clock buffers that CTS names after their net.
    leaf = re.split(r"(?<!\\)/", name)[-1]
    for pattern, kind in NAME_CLASSES:
        if re.match(pattern, leaf):
            return kind
    if re.fullmatch(DELAY_CELL, master_name):
        return HOLD
    if re.fullmatch(SYNTHESIS_NAME, leaf):
        return LOGIC
    return None


parser = argparse.ArgumentParser(description="Count a level's instances by function.")
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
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

# Classes
counts = dict.fromkeys(CLASSES, 0)
areas = dict.fromkeys(CLASSES, 0.0)
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = classify(inst.getName(), master)
    if kind is None:
        unknown.append(f"{inst.getName()} ({master.getName()})")
        continue
    counts[kind] += 1
    areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
if unknown:
    fail(f"{len(unknown)} instances fit no class, for example {', '.join(unknown[:5])}")
if sum(counts.values()) == 0:
    fail(f"{args.odb} has no instances")

# Table
# Placed cells are the standard cells less fill and decap, the figure that
# the placer and the stage logs report.
placed_classes = [kind for kind in CLASSES if kind not in (MACROS, FILL, DECAP)]
placed = sum(counts[kind] for kind in placed_classes)
placed_area = sum(areas[kind] for kind in placed_classes)
lines = [args.title or f"{block.getName()} cells in {os.path.basename(args.odb)}", ""]
lines.append(f"{'class':24} {'count':>8} {'placed %':>9} {'area um2':>12} {'area %':>7}")
for kind in CLASSES:
    if kind in placed_classes:
        shares = f"{100 * counts[kind] / max(placed, 1):9.1f} {areas[kind]:12.0f} {100 * areas[kind] / max(placed_area, 1):7.1f}"
    else:
        shares = f"{'':9} {areas[kind]:12.0f} {'':7}"
    lines.append(f"{kind:24} {counts[kind]:8d} {shares}")
lines.append(f"{'placed cells':24} {placed:8d} {100.0:9.1f} {placed_area:12.0f} {100.0:7.1f}")
lines.append(f"{'all instances':24} {sum(counts.values()):8d}")

text = "\n".join(lines) + "\n"
partial = args.out + ".partial"
with open(partial, "w") as stream:
    stream.write(text)
os.replace(partial, args.out)
print(text, end="")
