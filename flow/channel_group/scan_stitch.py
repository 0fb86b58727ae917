# Scan chains stitched by location after global placement
import fnmatch
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chains = int(os.environ["SCAN_CHAINS"])
buffer_master = db.findMaster("sg13g2_buf_2")


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"error: no port {name}")
    return term, term.getNet()


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def location(item):
    return center(item.getBBox())


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def add_buffer(name, input_net, output_net, place):
    inst = odb.dbInst.create(block, buffer_master, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("X").connect(output_net)
    inst.setLocation(*place)
    inst.setPlacementStatus("PLACED")


def nearest_walk(points):
    left = list(range(len(points)))
    current = min(left, key=lambda index: points[index][0])
    left.remove(current)
    walk = [current]
    while left:
        current = min(left, key=lambda index: distance(points[current], points[index]))
        left.remove(current)
        walk.append(current)
    return walk


def shorten(walk, points, start, end, window=60, passes=3):
    path = [start] + [points[index] for index in walk] + [end]
    order = [None] + list(walk) + [None]
    for _ in range(passes):
        changed = False
        for first in range(1, len(path) - 2):
            for last in range(first + 1, min(first + window, len(path) - 1)):
                before = distance(path[first - 1], path[first]) + distance(path[last], path[last + 1])
                after = distance(path[first - 1], path[last]) + distance(path[first], path[last + 1])
                if after < before:
                    path[first:last + 1] = path[first:last + 1][::-1]
                    order[first:last + 1] = order[first:last + 1][::-1]
                    changed = True
        if not changed:
            break
    return order[1:-1]


# Scan flops and the clock they share
# Scan flops are the instances with both a scan data and a scan enable pin;
# the clock gates have only the enable.
flops = [inst for inst in block.getInsts()
         if inst.getMaster().findMTerm("SCD") and inst.getMaster().findMTerm("SCE")]
gates = [inst for inst in block.getInsts()
         if inst.getMaster().findMTerm("SCE") and not inst.getMaster().findMTerm("SCD")]
clock_term, clock_net = port_net("clk")
gated_nets = {gate.findITerm("GCLK").getNet().getId() for gate in gates
              if gate.findITerm("CLK").getNet() == clock_net}
for flop in flops:
    net = flop.findITerm("CLK").getNet()
    if net != clock_net and net.getId() not in gated_nets:
        raise SystemExit(f"error: {flop.getName()} is clocked by {net.getName()}, not by clk")
print(f"{len(flops)} scan flops and {len(gates)} clock gates on clk")

# Synchronizer first stages
# The synchronizer wrappers name their first register stage1. A chain must not
# end there, or the crossing would drive a port.
first_stages = {flop.getId() for flop in flops if fnmatch.fnmatchcase(flop.getName(), "*stage1*")}

# Order by location
# The flops are cut into horizontal bands of equal count, north to south. Each
# band is walked from its west end to the nearest unvisited flop, and then
# 2-opt moves within a short window shorten the walk between its ports. A walk
# by columns was a third longer here, because the columns cross the macros.
flops.sort(key=lambda flop: -location(flop)[1])
size, extra = divmod(len(flops), chains)
orders = []
start = 0
for chain in range(chains):
    end = start + size + (1 if chain < extra else 0)
    band = flops[start:end]
    start = end
    points = [location(flop) for flop in band]
    walk = shorten(nearest_walk(points), points, location(port_net(f"scan_in[{chain}]")[0]),
                   location(port_net(f"scan_out[{chain}]")[0]))
    order = [band[index] for index in walk]
    while order[-1].getId() in first_stages:
        order.insert(-2, order.pop())
    orders.append(order)

# Scan enable
# One buffer at the port drives every scan enable, and repair builds the tree.
enable_term, enable_port_net = port_net("scan_en")
enable_net = odb.dbNet.create(block, "scan_enable_buffered")
for iterm in list(enable_port_net.getITerms()):
    iterm.disconnect()
    iterm.connect(enable_net)
add_buffer("scan_en_buffer", enable_port_net, enable_net, location(enable_term))
for flop in flops:
    flop.findITerm("SCE").connect(enable_net)

# Chains
length = 0
listing = []
for chain, order in enumerate(orders):
    in_term, in_net = port_net(f"scan_in[{chain}]")
    out_term, out_net = port_net(f"scan_out[{chain}]")
    if len(in_net.getITerms()) != 0:
        raise SystemExit(f"error: scan_in[{chain}] already drives logic")

    previous = odb.dbNet.create(block, f"scan_chain_in_{chain}")
    add_buffer(f"scan_in_buffer_{chain}", in_net, previous, location(in_term))
    previous_place = location(in_term)
    for flop in order:
        flop.findITerm("SCD").connect(previous)
        output = flop.findITerm("Q")
        if output.getNet() is None:
            output.connect(odb.dbNet.create(block, f"scan_chain_{chain}_{flop.getId()}"))
        previous = output.getNet()
        length += distance(previous_place, location(flop))
        previous_place = location(flop)
        listing.append(f"{chain} {flop.getName()}")

    # The RTL ties scan_out low. The tie goes, and a buffer drives the port.
    for iterm in list(out_net.getITerms()):
        tie = iterm.getInst()
        if not tie.getMaster().getName().startswith("sg13g2_tie"):
            raise SystemExit(f"error: scan_out[{chain}] is driven by {tie.getName()}, not a tie")
        iterm.disconnect()
        if all(term.getNet() is None for term in tie.getITerms() if term.isOutputSignal()):
            odb.dbInst.destroy(tie)
    add_buffer(f"scan_out_buffer_{chain}", previous, out_net, location(out_term))
    length += distance(previous_place, location(out_term))
    print(f"chain {chain}: {len(order)} flops, {order[0].getName()} to {order[-1].getName()}")

print(f"stitched {len(flops)} flops into {chains} chains, {length / dbu / 1000:.1f} mm of scan wiring")

# Chain order, scan_in side first, for the shift simulation
with open(os.path.join(os.path.dirname(os.environ["STAGE_OUT"]), "scan_chains.txt"), "w") as handle:
    handle.write("\n".join(listing) + "\n")

# Supplies of the new buffers, by the rules that the grid stage stored
if not block.getGlobalConnects():
    raise SystemExit("error: the database holds no global connection rules")
block.globalConnect(False, False)
odb.write_db(db, os.environ["STAGE_OUT"])
