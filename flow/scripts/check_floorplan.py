# Floorplan and scan targets of a placed level, from its database and flow settings

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# Targets from the specification
PARTITION_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX = 40.0
ASPECT = 2.5
ASPECT_TOLERANCE = 0.05
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FIRST_STAGE = r"[./]stage1\b"

TOP_SIDES = [
    ("south", ["afe?_*"]),
    ("west", ["disp_pixel_in*", "disp_vsync", "disp_hsync", "disp_de", "disp_clk", "disp_rst_n"]),
    ("east", ["disp_pixel_out*"]),
    ("north", ["s_axi_*", "rpt_*", "clk", "rst_n", "axi_aclk", "axi_aresetn", "scan_*", "test_mode"]),
]
PARTITION_SIDES = [
    ("south", ["afe_*"]),
    ("north", ["clk", "rst_n", "cfg_*", "seq_*", "res_*", "stat_*", "scan_*", "test_mode"]),
]
TOP_CHAINS = {index: "clk" for index in range(4)} | {4: "axi_aclk", 5: "disp_clk"}
PARTITION_CHAINS = {index: "clk" for index in range(4)}

failures = []


def check(condition, message, examples=()):
    if not condition and examples:
        message += f" ({len(examples)}, for example {', '.join(map(str, list(examples)[:3]))})"
    print(f"{'PASS' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def setting(name):
    if name not in os.environ:
        check(False, f"flow setting {name} is not given")
        return None
    return float(os.environ[name])


parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
parser.add_argument("--level", required=True, choices=["channel_group", "pen_processor"])
parser.add_argument("odb")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def overlap(a, b):
    width = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    height = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return um(width) * um(height) if width > 0 and height > 0 else 0.0


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
counted = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
           and not fnmatch.fnmatch(inst.getMaster().getName(), "*decap*")]

# Placement
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
check(not unplaced, "every instance is placed", unplaced)

# Utilization
# Ours counts standard cells over the core less the SRAM footprints. The tool's
# figure counts cells and macros over the whole core, and is printed beside it.
core_area = area(core)
cell_area = sum(area(inst.getBBox()) for inst in counted)
macro_area = sum(overlap(inst.getBBox(), core) for inst in macros)
taps = [inst for inst in cells if inst.getMaster().getType() == "CORE_WELLTAP"]
tool_figure = (sum(area(inst.getBBox()) for inst in counted + taps) + macro_area) / core_area
if args.level == "channel_group":
    utilization = cell_area / (core_area - macro_area)
    planned = setting("CORE_UTILIZATION")
    print(f"INFO utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2 over {core_area - macro_area:.0f} um2 "
          f"free), tool's utilisation_pct {100 * tool_figure:.1f}%")
    check(planned is not None and abs(planned - PARTITION_UTILIZATION) < 1e-6,
          f"the flow plans the specification's {100 * PARTITION_UTILIZATION:.0f}% (CORE_UTILIZATION {planned})")
    check(utilization <= PARTITION_UTILIZATION + UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% is at most {100 * (PARTITION_UTILIZATION + UTILIZATION_TOLERANCE):.0f}%")
else:
    print(f"INFO top cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, "
          f"tool's utilisation_pct {100 * tool_figure:.1f}%")

# Outline
if args.level == "pen_processor":
    aspect = um(die.dx()) / um(die.dy())
    check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"outline {um(die.dx()):.1f} x {um(die.dy()):.1f} um has aspect {aspect:.3f} (about {ASPECT})")
    planned = setting("ASPECT")
    check(planned is not None and abs(planned / ASPECT - 1) <= ASPECT_TOLERANCE, f"the flow plans aspect {planned}")

# Partitions in a row along the south edge
if args.level == "pen_processor":
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "channel_group"),
                        key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in partitions]
    check(names == [f"u_group{index}" for index in range(4)], f"partitions west to east are {names}")
    bottoms = {inst.getBBox().yMin() for inst in partitions}
    check(len(bottoms) == 1, "partitions stand in one row")
    south = um(min(bottoms) - core.yMin()) if bottoms else 0
    band = setting("SOUTH_BAND")
    check(band is not None and south <= band + 0.01, f"partitions stand {south:.2f} um above the core's south edge")
    for left, right in zip(partitions, partitions[1:]):
        channel = um(right.getBBox().xMin() - left.getBBox().xMax())
        check(0 < channel <= CHANNEL_MAX, f"channel {left.getName()} to {right.getName()} is {channel:.2f} um")
    planned = setting("PARTITION_CHANNEL")
    check(planned is not None and planned <= CHANNEL_MAX, f"the flow plans channels of {planned} um")

# Macro orientations
# Macros are named by their wrapper instance, whether synthesis kept the
# hierarchy (a slash) or flattened it (a dot).
def wrapper(inst):
    parts = re.split(r"[./]", inst.getName())
    return parts[-2] if len(parts) > 1 else parts[0]


found = {wrapper(inst): inst.getOrient() for inst in macros}
if args.level == "channel_group":
    wanted = {"u_acc_odd": "R0", "u_acc_even": "MX"}
else:
    wanted = {name: "R0" for name in found}
for name, orient in wanted.items():
    check(found.get(name) == orient, f"{name} is at {found.get(name)} (wanted {orient})")
if args.level == "pen_processor":
    for inst in macros:
        if inst.getMaster().getName().startswith("RM_IHPSG13"):
            gap = um(core.yMax() - inst.getBBox().yMax())
            check(0 <= gap < 3.78, f"{inst.getName()} stands on the north edge ({gap:.2f} um below it)")

# Keep-outs
# Each macro keeps standard cells out of its halo, which is wider on an SRAM's
# pin edge. The channels between partitions hold no cell at all.
if args.level == "channel_group":
    halo = setting("MACRO_HALO")
    keepouts = [(inst, odb.Rect(inst.getBBox().xMin() - int(halo * dbu), inst.getBBox().yMin() - int(halo * dbu),
                                inst.getBBox().xMax() + int(halo * dbu), inst.getBBox().yMax() + int(halo * dbu)))
                for inst in macros]
else:
    sram_halo, pin_halo, partition_halo = (int(setting(name) * dbu) for name in
                                           ("SRAM_HALO", "SRAM_PIN_HALO", "PARTITION_HALO"))
    keepouts = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getMaster().getName() == "channel_group":
            keepouts.append((inst, odb.Rect(box.xMin(), box.yMin() - partition_halo,
                                            box.xMax(), box.yMax() + partition_halo)))
        else:
            keepouts.append((inst, odb.Rect(box.xMin() - sram_halo, box.yMin() - pin_halo,
                                            box.xMax() + sram_halo, box.yMax() + sram_halo)))
    row = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() == "channel_group"),
                 key=lambda box: box.xMin())
    for left, right in zip(row, row[1:]):
        keepouts.append((None, odb.Rect(left.xMax(), left.yMin(), right.xMin(), left.yMax())))
for inst, zone in keepouts:
    intruders = [cell.getName() for cell in cells if overlap(cell.getBBox(), zone) > 0]
    label = f"the halo of {inst.getName()}" if inst else "a channel between partitions"
    check(not intruders, f"{label} holds no cell", intruders)
# A keep-out holds by a placement blockage, an instance halo or cut rows, so every
# piece of row left inside one must lie within a blockage.
blockages = [blockage.getBBox() for blockage in block.getBlockages()]


def inside(piece, box):
    return box.xMin() <= piece[0] and piece[2] <= box.xMax() and box.yMin() <= piece[1] and piece[3] <= box.yMax()


for inst, zone in keepouts:
    if inst is not None and inst.getHalo() is not None:
        continue
    open_rows = []
    for row in block.getRows():
        box = row.getBBox()
        low, high = max(box.yMin(), zone.yMin()), min(box.yMax(), zone.yMax())
        left, right = max(box.xMin(), zone.xMin()), min(box.xMax(), zone.xMax())
        if low >= high or left >= right:
            continue
        pieces = [(left, low, right, high)]
        if inst is not None:
            macro = inst.getBBox()
            if low < macro.yMax() and high > macro.yMin():
                pieces = [(left, low, min(right, macro.xMin()), high), (max(left, macro.xMax()), low, right, high)]
        open_rows += [piece for piece in pieces if piece[2] > piece[0]
                      and not any(inside(piece, blockage) for blockage in blockages)]
    label = inst.getName() if inst else "a channel between partitions"
    check(not open_rows, f"rows inside the keep-out of {label} are cut or blocked",
          [f"row at y {um(piece[1]):.2f}" for piece in open_rows])

# Pin sides
sides = TOP_SIDES if args.level == "pen_processor" else PARTITION_SIDES


def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((side for side, patterns in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
    pins = list(bterm.getBPins())
    if not pins:
        wrong.append(f"{name} has no pin")
        continue
    found = side_of(pins[0].getBBox())
    if found != wanted:
        wrong.append(f"{name} on {found}, wanted {wanted}")
    if args.level == "pen_processor" and name.startswith("afe"):
        group = block.findInst(f"u_group{name[3]}").getBBox()
        x = (pins[0].getBBox().xMin() + pins[0].getBBox().xMax()) / 2
        if not group.xMin() <= x <= group.xMax():
            wrong.append(f"{name} is not under u_group{name[3]}")
check(not wrong, "every port is on its edge", wrong)

# Routing layers
layers = {layer.getName(): layer.getRoutingLevel() for layer in design.getDb().getTech().getLayers()
          if layer.getType() == "ROUTING"}
limit = layers[TOP_SIGNAL_LAYER]
high = set()
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        for pin in bterm.getBPins():
            high |= {box.getTechLayer().getName() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > limit}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > limit:
            high.add(layer.getName())
for inst in macros:
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            high |= {box.getTechLayer().getName() for box in mpin.getGeometry()
                     if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > limit}
check(not high, f"no signal pin or wire above {TOP_SIGNAL_LAYER}", sorted(high))
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
    if name in os.environ:
        check(layers.get(os.environ[name], 99) <= limit, f"{name} is {os.environ[name]}")

# TopMetal2 wide lines
# The kit wants 5 um beside a TopMetal2 line wider than 5 um wherever the two
# run side by side for over 50 um, which its router-facing rules may not see
# in the grid's straps and rings.
lines = []
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia() and wire.getTechLayer().getName() == "TopMetal2":
                lines.append(odb.Rect(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
close = []
for index, first in enumerate(lines):
    for second in lines[index + 1:]:
        if min(first.dx(), first.dy()) <= 5 * dbu and min(second.dx(), second.dy()) <= 5 * dbu:
            continue
        run_x = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
        run_y = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
        gap = max(-run_x, -run_y, 0)
        if max(run_x, run_y) > 50 * dbu and 0 < gap < 5 * dbu:
            close.append(f"lines {um(gap):.2f} um apart at ({um(first.xMin()):.1f}, {um(first.yMin()):.1f})")
check(not close, f"TopMetal2 lines wider than 5 um keep 5 um to a neighbour ({len(lines)} lines)", close)

# Scan chains
# A chain is walked from its scan_in port along scan inputs, through buffers and
# through the partitions' own chains, to its scan_out port.
CHAINS = TOP_CHAINS if args.level == "pen_processor" else PARTITION_CHAINS
plain = [inst.getName() for inst in cells if re.fullmatch(r"sg13g2_(df|dl[hl])\w*", inst.getMaster().getName())]
check(not plain, "every flop is a scan flop", plain)
flops = [inst for inst in cells if fnmatch.fnmatch(inst.getMaster().getName(), "sg13g2_sdf*")]


def is_buffer(inst):
    return re.fullmatch(r"sg13g2_(buf|dlygate)\w*", inst.getMaster().getName()) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_of(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        source = driver(net) if net else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        master = source.getInst().getMaster().getName()
        if fnmatch.fnmatch(master, "sg13g2_*lgcp_*"):
            net = source.getInst().findITerm("CLK").getNet()
        elif re.fullmatch(r"sg13g2_(buf|inv)_\d+", master):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def next_links(net, chain):
    """The scan inputs, partition pins and ports that a net reaches through buffers."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if pin == "SCD":
                found.append(("flop", inst))
            elif inst.getMaster().getName() == "channel_group" and pin == f"scan_in[{chain}]":
                found.append(("partition", inst))
            elif is_buffer(inst) and not inst.getMaster().isBlock():
                pending.append(inst.findITerm("X").getNet())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName() == f"scan_out[{chain}]":
                found.append(("port", bterm))
    return found


on_chain = {}
for chain, clock in CHAINS.items():
    start = block.findBTerm(f"scan_in[{chain}]")
    end = block.findBTerm(f"scan_out[{chain}]")
    if start is None or end is None:
        check(False, f"chain {chain} has ports scan_in[{chain}] and scan_out[{chain}]")
        continue
    net, members, passed, problem, last = start.getNet(), [], [], None, None
    for _ in range(len(flops) + 16):
        links = next_links(net, chain)
        if len(links) != 1:
            problem = f"branches or stops after {last.getName() if last else 'its scan_in'} ({len(links)} next links)"
            break
        kind, item = links[0]
        if kind == "port":
            break
        if kind == "partition":
            passed.append(item.getName())
            net = item.findITerm(f"scan_out[{chain}]").getNet()
            continue
        members.append(item)
        last = item
        net = item.findITerm("Q").getNet()
    else:
        problem = "does not end"
    if problem:
        check(False, f"chain {chain} {problem}")
        continue
    clocks = {clock_of(inst) for inst in members}
    check(clocks <= {clock}, f"chain {chain} holds {len(members)} flops on {sorted(map(str, clocks))} (wanted {clock})")
    if args.level == "pen_processor" and clock == "clk":
        check(passed == [f"u_group{index}" for index in range(4)], f"chain {chain} runs through {passed}")
    if members:
        check(re.search(FIRST_STAGE, members[-1].getName()) is None,
              f"chain {chain} does not end on a synchronizer's first stage ({members[-1].getName()})")
    for inst in members:
        on_chain[inst.getName()] = on_chain.get(inst.getName(), 0) + 1
missing = [inst.getName() for inst in flops if on_chain.get(inst.getName()) != 1]
check(not missing, f"each of {len(flops)} scan flops is on exactly one chain", missing)
unenabled = []
for inst in flops:
    net = inst.findITerm("SCE").getNet()
    for _ in range(32):
        source = driver(net) if net else None
        if isinstance(source, odb.dbITerm) and is_buffer(source.getInst()):
            net = source.getInst().findITerm("A").getNet()
        else:
            break
    if not (isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"):
        unenabled.append(inst.getName())
check(not unenabled, "every scan flop's enable comes from scan_en", unenabled)

print(f"{'FAIL' if failures else 'PASS'} {args.level}: {len(failures)} misses")
sys.exit(1 if failures else 0)
