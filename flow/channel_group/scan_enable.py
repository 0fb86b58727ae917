# Scan enable tree, planned by location
#
# Left to the electrical repair, the scan enable became chains of 1x buffers
# with 1.9 ns of slew, and the antenna diodes of the last stage took one net
# past the 300 fF limit once shift mode timed scan_en. We split the enable's
# loads into groups of at most eight by repeated halving along the longer
# side, drive each group from a buffer at its centre, and repeat on those
# buffers until eight or fewer are left for the port's buffer. Each net of
# the tree meets the slew, capacitance and fanout limits, so the electrical
# repair finds nothing to change on it. The nets are not marked, since the
# antenna repair must be free to put diodes on them.
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
fanout = int(os.environ["SCAN_ENABLE_FANOUT"])
leaf_master = db.findMaster(os.environ["SCAN_ENABLE_LEAF"])
branch_master = db.findMaster(os.environ["SCAN_ENABLE_BRANCH"])
if leaf_master is None or branch_master is None:
    raise SystemExit("error: a scan enable buffer cell is not in the libraries")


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


# The port's buffer and its loads
term = block.findBTerm("scan_en")
if term is None:
    raise SystemExit("error: no port scan_en")
drivers = [iterm for iterm in term.getNet().getITerms()]
if len(drivers) != 1 or drivers[0].getInst().getName() != "scan_en_buffer":
    raise SystemExit("error: scan_en does not drive scan_en_buffer alone")
root = drivers[0].getInst()
root_net = root.findITerm("X").getNet()
loads = [iterm for iterm in root_net.getITerms() if iterm.getInst() != root]
if len(loads) <= fanout:
    raise SystemExit(f"error: the scan enable has {len(loads)} loads, too few for a tree")
print(f"scan enable: {len(loads)} loads")

# Levels from the loads up
level = [(iterm, center(iterm.getInst().getBBox())) for iterm in loads]
depth = 0
while len(level) > fanout:
    master = leaf_master if depth == 0 else branch_master
    upper = []
    for index, group in enumerate(halve(level)):
        # A net named like an instance loses its parasitics in the SPEF
        x = sum(place[0] for _, place in group) // len(group)
        y = sum(place[1] for _, place in group) // len(group)
        buffer = odb.dbInst.create(block, master, f"scan_enable_buffer_{depth}_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        net = odb.dbNet.create(block, f"scan_enable_{depth}_{index}")
        buffer.findITerm("X").connect(net)
        for iterm, _ in group:
            iterm.disconnect()
            iterm.connect(net)
        upper.append((buffer.findITerm("A"), (x, y)))
    print(f"level {depth}: {len(upper)} {master.getName()} driving {len(level)} loads")
    level = upper
    depth += 1

for iterm, _ in level:
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(root_net)
root.swapMaster(branch_master)

# Supplies of the new buffers, by the rules that the grid stage stored
if not block.getGlobalConnects():
    raise SystemExit("error: the database holds no global connection rules")
block.globalConnect(False, False)
odb.write_db(db, os.environ["STAGE_OUT"])
