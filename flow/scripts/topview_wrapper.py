#!/usr/bin/env python3
"""Write a netlist that holds one instance of a Liberty cell, each pin on a port of its own name."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_cell(path, cell):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    widths = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        try:
            widths[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        except KeyError:
            fail(f"{path}: type {match.group(1)} has no bit_from or bit_to")

    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        fail(f"{path} has no cell {cell}")

    # Pins and buses straight under the cell
    pins = []
    depth = 1
    group = None
    position = start.end()
    for token in re.finditer(r'\{|\}|(pin|bus|bus_type|direction)\s*(?:\(\s*"?([^")]+)"?\s*\)|:\s*"?(\w+)"?\s*;)', text[position:]):
        word = token.group(0)
        if word == "{":
            depth += 1
            continue
        if word == "}":
            depth -= 1
            if depth == 1 and group is not None:
                pins.append(group)
                group = None
            if depth == 0:
                break
            continue
        kind, name, value = token.group(1), token.group(2), token.group(3)
        if depth == 1 and kind in ("pin", "bus") and name:
            group = {"name": name, "kind": kind, "direction": None, "type": None}
        elif depth == 2 and group is not None and kind == "direction":
            group["direction"] = value
        elif depth == 2 and group is not None and kind == "bus_type":
            group["type"] = value
    if not pins:
        fail(f"{path}: cell {cell} has no pins")
    for pin in pins:
        if pin["direction"] not in ("input", "output", "inout"):
            fail(f"{path}: pin {pin['name']} has no direction")
        if pin["kind"] == "bus" and pin["type"] not in widths:
            fail(f"{path}: bus {pin['name']} has no known bus_type")
    return pins, widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="u_view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins, widths = read_cell(args.lib, args.cell)
    names = [pin["name"] for pin in pins]
    lines = [f"// Written by flow/scripts/topview_wrapper.py from {args.lib}",
             f"module {args.module} ({', '.join(names)});"]
    for pin in pins:
        if pin["kind"] == "bus":
            high, low = widths[pin["type"]]
            lines.append(f"  {pin['direction']} [{high}:{low}] {pin['name']};")
        else:
            lines.append(f"  {pin['direction']} {pin['name']};")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.cell} {args.instance} (", connections, "  );", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {args.cell} with {len(pins)} pins and buses")


if __name__ == "__main__":
    main()
