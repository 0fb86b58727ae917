# Buffer trees of the test signals, planned by location
#
# Left to the electrical repair, the partition's scan enable became chains of
# 1x buffers with 1.9 ns of slew, and the antenna diodes of the last stage
# took one net past the 300 fF limit once shift mode timed scan_en; at the
# top, the repair built the scan enable's and test_mode's fanout the same way.
# For each port in TREE_PORTS we split its loads into groups of at most
# TREE_FANOUT by repeated halving along the longer side, drive each group
# from a buffer at its centre, and repeat on those buffers until TREE_FANOUT
# or fewer are left for the port, or for the port's buffer where the level
# has one. Each net of a tree is meant to meet the slew, capacitance and
# fanout limits, so that the electrical repair finds nothing to change on
# it; the stage after this one reports what it changed all the same. The
# nets are not marked, since the antenna repair must be free to put diodes
# on them.
#
# A first trial on the top's placement (3,418 scan enable loads) left the
# long upper nets of the tree to the repair's wire length limit, which put 20
# repeaters on them. A connection longer than TREE_REACH now gets a chain of
# repeaters of its own on the straight line between its ends, the first one
# beside the driver, so that the driver's net stays short and each repeater
# drives one wire of at most TREE_REACH. That left one repair buffer, on a
# net whose eight loads each lay within the reach, so a net's loads also
# share at most TREE_NET_WIRE of wire (the sum of their distances from the
# driver), and the farthest of them get chains where they would pass it.
#
# Inputs: STAGE_IN, STAGE_OUT, TREE_PORTS, TREE_FANOUT, TREE_LEAF (the cell
# that drives the loads), TREE_BRANCH (the cell of every other level and of
# the repeaters), TREE_REACH and TREE_NET_WIRE (um), and TREE_NAMES (optional,
# port:name pairs): a port's buffers are named NAME_buffer_LEVEL_INDEX and
# their nets NAME_LEVEL_INDEX, with PORT_tree as the default name; TREE_PLACE
# (optional, pin or cell) says where a load lies.
import math
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
fanout = int(os.environ["TREE_FANOUT"])
leaf_master = db.findMaster(os.environ["TREE_LEAF"])
branch_master = db.findMaster(os.environ["TREE_BRANCH"])
if leaf_master is None or branch_master is None:
    raise SystemExit("error: a tree buffer cell is not in the libraries")
# Comma-separated, since the partition's make file sorts its settings
ports = [port for port in os.environ["TREE_PORTS"].split(",") if port]
reach = float(os.environ["TREE_REACH"]) * block.getDbUnitsPerMicron()
net_wire = float(os.environ["TREE_NET_WIRE"]) * block.getDbUnitsPerMicron()
names = dict(pair.split(":") for pair in os.environ.get("TREE_NAMES", "").split(",") if pair)
if not ports:
    raise SystemExit("error: TREE_PORTS names no port")


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def halve(items):
    """Groups of at most fanout items, split along the longer side."""
    if len(items) <= fanout:
        return [items]
    xs = [place[0] for _, place in items]
    ys = [place[1] for _, place in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: (item[1][axis], item[1][1 - axis]))
    # Halves whose sizes are multiples of the fanout fill every group
    groups = -(-len(items) // fanout)
    cut = (groups // 2) * fanout
    return halve(items[:cut]) + halve(items[cut:])


repeaters = 0


def distance(place, origin):
    return abs(place[0] - origin[0]) + abs(place[1] - origin[1])


def attach(port, iterm, place, net, origin, chained):
    """Connect iterm at place to net, whose driver sits at origin, through
    repeaters where the two lie more than the reach apart or where the net
    has no wire left for the load."""
    global repeaters
    length = distance(place, origin)
    count = max(math.ceil(length / reach), 1) if length > reach or chained else 0
    for step in range(count):
        x = origin[0] + (place[0] - origin[0]) * step // count
        y = origin[1] + (place[1] - origin[1]) * step // count
        repeater = odb.dbInst.create(block, branch_master, f"{port}_tree_repeater_{repeaters}")
        repeater.setLocation(x, y)
        repeater.setPlacementStatus("PLACED")
        repeater.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"{port}_tree_reach_{repeaters}")
        repeater.findITerm("X").connect(net)
        repeaters += 1
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


def connect_all(port, items, net, origin):
    """Attach a group's loads to net. The nearest share TREE_NET_WIRE of
    wire, counted as the distance from the driver to each load, and the
    others each get a chain that starts beside the driver."""
    direct = sorted(range(len(items)), key=lambda index: distance(items[index][1], origin))
    direct = [index for index in direct if distance(items[index][1], origin) <= reach]
    while direct and sum(distance(items[index][1], origin) for index in direct) > net_wire:
        direct.pop()
    for index, (iterm, place) in enumerate(items):
        attach(port, iterm, place, net, origin, index not in direct)


def is_buffer(inst):
    master = inst.getMaster()
    names = sorted(mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")
    return names == ["A", "X"] and master.getName().startswith("sg13g2_buf_")


for port in ports:
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        raise SystemExit(f"error: no connected port {port}")
    port_net = term.getNet()
    # The port's own buffer, where the level put one in, stays the root
    iterms = list(port_net.getITerms())
    root = None
    if len(iterms) == 1 and is_buffer(iterms[0].getInst()) and iterms[0].getMTerm().getName() == "A":
        root = iterms[0].getInst()
        root_net = root.findITerm("X").getNet()
        root_place = root.getLocation()
    else:
        root = None
        root_net = port_net
        root_place = center(term.getBBox())
    loads = [iterm for iterm in root_net.getITerms()
             if iterm.getInst() != root and iterm.getIoType() == "INPUT"]
    if len(loads) <= fanout:
        print(f"[INFO FLW-0190] {port}: {len(loads)} loads, no tree needed")
        continue
    print(f"[INFO FLW-0191] {port}: {len(loads)} loads" + (f" behind {root.getName()}" if root else " on the port"))

    # Levels from the loads up
    # A load's place is its pin's: a partition's pin lies on its edge, where
    # the centre of the partition would draw the chain into its blockage.
    # TREE_PLACE=cell takes the centre of the load's cell, as run 017's
    # partition stage did.
    if os.environ.get("TREE_PLACE", "pin") == "cell":
        level = [(iterm, center(iterm.getInst().getBBox())) for iterm in loads]
    else:
        level = [(iterm, center(iterm.getBBox())) for iterm in loads]
    depth = 0
    while len(level) > fanout:
        master = leaf_master if depth == 0 else branch_master
        upper = []
        for index, group in enumerate(halve(level)):
            # A net named like an instance loses its parasitics in the SPEF
            x = sum(place[0] for _, place in group) // len(group)
            y = sum(place[1] for _, place in group) // len(group)
            name = names.get(port, f"{port}_tree")
            buffer = odb.dbInst.create(block, master, f"{name}_buffer_{depth}_{index}")
            buffer.setLocation(x, y)
            buffer.setPlacementStatus("PLACED")
            net = odb.dbNet.create(block, f"{name}_{depth}_{index}")
            buffer.findITerm("X").connect(net)
            connect_all(port, group, net, (x, y))
            upper.append((buffer.findITerm("A"), (x, y)))
        print(f"[INFO FLW-0192] {port} level {depth}: {len(upper)} {master.getName()} driving {len(level)} loads")
        level = upper
        depth += 1

    # A port without a buffer gets one at its pin, so that the port drives
    # one short net; left to the repair, the top's scan enable pin drove the
    # first repeaters of seven chains and got a repair buffer there.
    if root is None:
        root = odb.dbInst.create(block, branch_master, f"{port}_tree_buffer_root")
        root.setLocation(*root_place)
        root.setPlacementStatus("PLACED")
        root.findITerm("A").connect(port_net)
        root_net = odb.dbNet.create(block, f"{port}_tree_root")
        root.findITerm("X").connect(root_net)
    connect_all(port, level, root_net, root_place)
    print(f"[INFO FLW-0193] {port}: {repeaters} repeaters so far on connections longer than {os.environ['TREE_REACH']} um")
    if root is not None:
        root.swapMaster(branch_master)

# Supplies of the new buffers, by the rules that the grid stage stored
if not block.getGlobalConnects():
    raise SystemExit("error: the database holds no global connection rules")
block.globalConnect(False, False)
odb.write_db(db, os.environ["STAGE_OUT"])
