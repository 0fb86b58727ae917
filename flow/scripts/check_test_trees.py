"""Check that a level's test signal trees stayed as 8_test_trees planned them.

Usage: openroad -python -no_splash -exit check_test_trees.py --odb IN.odb --ports "scan_en test_mode" --fanout 8

From each port we follow the buffers (and the hold repair's delay cells) to
the loads. The check fails where a net of that cone drives more than the
fanout, not counting antenna diodes, or where a cell that the electrical or
timing repair adds (by the names that those commands give) sits in the cone.
It prints the planned cells and the hold cells that it found.
"""

import argparse
import collections
import re
import sys

import odb

REPAIR_NAME = r"(wire|fanout|max_length|max_cap|load_slew|split|rebuffer|clone)\d+"
PLANNED_NAME = r"((scan_en|test_mode)_tree_(buffer|repeater)|scan_enable_buffer)_\w+"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--ports", required=True)
parser.add_argument("--fanout", type=int, required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
if block is None:
    fail(f"{args.odb} has no block")

problems = []
for port in args.ports.split():
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        fail(f"{args.odb} has no connected port {port}")
    kinds = collections.Counter()
    loads = 0
    frontier = [term.getNet()]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            sinks = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"
                     and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]
            if len(sinks) > args.fanout:
                problems.append(f"{port}: net {net.getName()} drives {len(sinks)} loads")
            for iterm in sinks:
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if not re.fullmatch(r"sg13g2_(buf|dlygate)\w*", master):
                    loads += 1
                    continue
                name = inst.getName()
                if re.fullmatch(REPAIR_NAME, name.split("/")[-1]):
                    problems.append(f"{port}: repair cell {name} ({master}) on net {net.getName()}")
                    kind = "repair"
                elif re.fullmatch(PLANNED_NAME, name):
                    kind = "planned"
                elif master.startswith("sg13g2_dlygate") or name.startswith("hold"):
                    kind = "hold"
                else:
                    kind = "other buffers"
                kinds[kind] += 1
                output = inst.findITerm("X").getNet()
                if output is not None and output.getId() not in seen:
                    seen.add(output.getId())
                    following.append(output)
        frontier = following
    print(f"{port}: {loads} loads; " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

if problems:
    for problem in problems[:20]:
        print(problem)
    fail(f"{len(problems)} findings on the test signal trees of {args.odb}")
print(f"PASS the test signal trees of {args.odb} stay as planned")
