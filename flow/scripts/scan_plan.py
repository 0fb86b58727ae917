#!/usr/bin/env python3
"""Expected scan chain lengths of a level, as plusargs for the shift bench."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--partition-chains", required=True, help="the partition's scan_chains.txt")
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-chains", help="the top's scan_chains.txt, or the log of its stitch stage")
parser.add_argument("--top-netlist")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def chain_file(path):
    """{chain: flops} from lines of 'CHAIN INSTANCE', in chain order."""
    counts = Counter()
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path}:{number} is not 'CHAIN INSTANCE': {line!r}")
        counts[int(fields[0])] += 1
    if not counts:
        fail(f"{path} lists no flop")
    return counts


def stitch_log(path):
    """{chain: flops} from the top stitch stage's report of each segment."""
    counts = {}
    for line in read(path).splitlines():
        found = re.search(r"FLW-0051\] chain (\d+): (\d+) top flops", line)
        if found:
            counts[int(found[1])] = int(found[2])
    if not counts:
        fail(f"{path} reports no chain")
    return counts


def scan_flops(path):
    text = read(path)
    # Latches are dlh and dll; the dlygate cells are delay buffers.
    plain = re.findall(r"^\s*(sg13g2_(?:df|dl[hl])\w*)\s", text, re.M)
    if plain:
        fail(f"{path} holds {len(plain)} flops or latches without a scan input, such as {plain[0]}")
    return len(re.findall(r"^\s*sg13g2_sdf\w*\s", text, re.M))


# Partition
partition = chain_file(args.partition_chains)
partition_flops = scan_flops(args.partition_netlist)
lengths = dict(partition)
flops = partition_flops
chains = len(partition)

# Top
# A core chain runs through chain c of every partition and then the top's
# own segment of chain c. The top's remaining chains hold top flops only.
if args.top_chains:
    if not args.top_netlist:
        fail("--top-chains needs --top-netlist")
    top = chain_file(args.top_chains) if args.top_chains.endswith(".txt") else stitch_log(args.top_chains)
    copies = len(re.findall(r"^\s*channel_group\s", read(args.top_netlist), re.M))
    if copies != args.partitions:
        fail(f"{args.top_netlist} places {copies} partitions, not {args.partitions}")
    lengths = {chain: top.get(chain, 0) + copies * partition.get(chain, 0) for chain in set(top) | set(partition)}
    flops = scan_flops(args.top_netlist) + copies * partition_flops
    chains = len(lengths)

if sorted(lengths) != list(range(chains)):
    fail(f"the chains are numbered {sorted(lengths)}, not 0 to {chains - 1}")
if sum(lengths.values()) != flops:
    fail(f"the chains hold {sum(lengths.values())} flops and the netlists {flops}")

with open(args.out, "w") as handle:
    handle.write(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(chains)) + "\n")
print(f"{chains} chains of {', '.join(str(lengths[chain]) for chain in range(chains))} flops, "
      f"{flops} scan flops in the netlists")
