# Scan chains of the top's flops, one clock domain each, stitched by location

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core_chains = int(os.environ["SCAN_CORE_CHAINS"])
domain_chains = {"axi_aclk": [core_chains], "disp_clk": [core_chains + 1], "clk": list(range(core_chains))}


def fail(message):
    print(f"[ERROR FLW-0050] {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def clock_of(inst):
    """The clock port behind a flop, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        source = driver(net)
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if fnmatch.fnmatch(master, "sg13g2_*lgcp_*"):
            net = source.getInst().findITerm("CLK").getNet()
        elif fnmatch.fnmatch(master, "sg13g2_buf_*"):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def center(item):
    box = item.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    return bterm


# Flops by domain
flops = [inst for inst in block.getInsts() if fnmatch.fnmatch(inst.getMaster().getName(), "sg13g2_sdf*")]
plain = [inst.getName() for inst in block.getInsts() if fnmatch.fnmatch(inst.getMaster().getName(), "sg13g2_d[fl]*")]
if plain:
    fail(f"{len(plain)} flops or latches have no scan input, for example {plain[:3]}")
by_domain = {clock: [] for clock in domain_chains}
for inst in flops:
    clock = clock_of(inst)
    if clock not in by_domain:
        fail(f"{inst.getName()} is clocked from {clock}, which has no chain")
    by_domain[clock].append(inst)

# Chain heads
# Chains 0 to 3 run through the partitions' own chains first, from scan_in to
# u_group0 and on to u_group3, so their top segment starts at the last
# partition's scan_out pin. Chains 4 and 5 start at their scan_in port.
partitions = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "channel_group"}
heads = {}
for chain in range(core_chains + 2):
    head = port(f"scan_in[{chain}]")
    net = head.getNet()
    visited = []
    while chain < core_chains:
        loads = [iterm for iterm in net.getITerms()
                 if iterm.getInst().getName() in partitions and iterm.getIoType() == "INPUT"]
        if len(loads) != 1 or loads[0].getMTerm().getName() != f"scan_in[{chain}]":
            break
        inst = loads[0].getInst()
        visited.append(inst.getName())
        head = inst.findITerm(f"scan_out[{chain}]")
        net = head.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_link_{chain}_{len(visited)}")
            head.connect(net)
    if chain < core_chains and len(visited) != len(partitions):
        fail(f"scan_in[{chain}] runs through {visited}, not through all {len(partitions)} partitions")
    heads[chain] = head

# Free the scan outputs from whatever the RTL tied or passed to them.
for chain in range(core_chains + 2):
    bterm = port(f"scan_out[{chain}]")
    net = bterm.getNet()
    if net is None:
        continue
    bterm.disconnect()
    rest = list(net.getITerms())
    if len(rest) == 1 and rest[0].getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
        odb.dbInst_destroy(rest[0].getInst())
        rest = []
    if not rest and not net.getBTerms():
        odb.dbNet_destroy(net)


def is_first_stage(inst):
    """The synchronizer wrappers name their first flop stage1."""
    return re.search(r"[./]stage1\b", inst.getName()) is not None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_walk(insts, start):
    """Each next flop is the nearest one not yet taken."""
    left = {inst.getName(): (inst, center(inst)) for inst in insts}
    walk, here = [], start
    while left:
        name = min(left, key=lambda key: distance(here, left[key][1]))
        inst, here = left.pop(name)
        walk.append(inst)
    return walk


# Segments
# The flops of a domain are cut by x into equal groups, one for each of its
# chains, and each group is walked from nearest flop to nearest flop, starting
# at its head. No chain may end on a synchronizer's first stage, so such a flop
# trades places with the one before it.
segments = {}
for clock, chains in domain_chains.items():
    order = sorted(by_domain[clock], key=lambda inst: center(inst))
    size = -(-len(order) // len(chains)) if order else 0
    for index, chain in enumerate(chains):
        run = nearest_walk(order[index * size:(index + 1) * size], center(heads[chain]))
        if len(run) > 1 and is_first_stage(run[-1]):
            run[-1], run[-2] = run[-2], run[-1]
        segments[chain] = run

# Stitching
scan_enable = port("scan_en").getNet()
for chain, run in sorted(segments.items()):
    head = heads[chain]
    net = head.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_head_{chain}")
        head.connect(net)
    for inst in run:
        inst.findITerm("SCD").connect(net)
        inst.findITerm("SCE").connect(scan_enable)
        output = inst.findITerm("Q")
        net = output.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{inst.getName()}_scan")
            output.connect(net)
    port(f"scan_out[{chain}]").connect(net)
    start = head.getName() if isinstance(head, odb.dbBTerm) else f"{head.getInst().getName()}/{head.getMTerm().getName()}"
    print(f"[INFO FLW-0051] chain {chain}: {len(run)} top flops after {start}")

design.writeDb(os.environ["STAGE_OUT"])
print(f"[INFO FLW-0003] wrote {os.environ['STAGE_OUT']}")
