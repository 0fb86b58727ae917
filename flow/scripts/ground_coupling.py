#!/usr/bin/env python3
"""Copy a SPEF with every coupling capacitance grounded at its own net's node.

The flat sessions read the partition's SPEF under each partition instance
(read_spef -path). There the timer joins a net that crosses the partition's
boundary from the top's part and the partition's part, and of the partition's
part it keeps the ground capacitance only: in a probe on run 017 at the slow
corner, u_group0/res_magnitude[0] read 8.9 fF of wire flat, where the top's
net holds 3.9 fF and the partition's 15.3 fF (4.96 fF of it to ground). Nets
inside the partition keep their coupling. The timer grounds coupling
capacitance at full value anyway (read_spef's coupling reduction factor is 1),
so grounding it in the file gives every net the capacitance that the timer
gives it when it reads the level's SPEF alone.

Each coupling capacitor of a net's *CAP section goes to the node of that net:
an internal node of the net, or a pin or port of its *CONN section. A
capacitor with neither node on the net is an error, as is a file without
nets or with a net section that does not end.
"""

import argparse
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    out = []
    nets = grounded = 0
    net = None
    section = None
    own_pins = set()
    with open(args.spef) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                if net is not None:
                    fail(f"{args.spef}:{number}: net {fields[1]} starts before {net} ends")
                net, section, own_pins = fields[1], None, set()
                nets += 1
            elif net is not None and fields[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = fields[0]
            elif fields[:1] == ["*END"]:
                if net is None:
                    fail(f"{args.spef}:{number}: *END outside a net")
                net = None
            elif net is not None and section == "*CONN" and fields[:1] in (["*P"], ["*I"]):
                own_pins.add(fields[1])
            elif net is not None and section == "*CAP" and len(fields) == 4:
                index, first, second, value = fields
                own = [node for node in (first, second)
                       if node in own_pins or node.rsplit(":", 1)[0] == net]
                if not own:
                    fail(f"{args.spef}:{number}: coupling capacitor {index} of net {net} has no node on it")
                line = f"{index} {own[0]} {value}\n"
                grounded += 1
            out.append(line)
    if net is not None:
        fail(f"{args.spef}: net {net} has no *END")
    if nets == 0:
        fail(f"{args.spef} holds no nets")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"{args.out}: {grounded} coupling capacitors grounded on {nets} nets")


if __name__ == "__main__":
    main()
