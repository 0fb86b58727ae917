#!/usr/bin/env python3
"""Write the port arcs that view_arcs.tcl timed into a timing view."""

import argparse
import re
import sys
from collections import defaultdict

CHECKS = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
# The two clock-to-output arcs of a pin differ only in a condition on their
# clock pin, which is never constant, so that the timer keeps both and takes
# the latest for setup and the earliest for hold. Without a condition it keeps
# one arc of a kind between two pins.

TABLES = {
    "rise_constraint": "rise",
    "fall_constraint": "fall",
    "cell_rise": "rise",
    "cell_fall": "fall",
    "rise_transition": "rise",
    "fall_transition": "fall",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_arcs(path):
    arcs = defaultdict(dict)
    clock_slews, check_slews, loads = set(), set(), set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["pin", "arc", "edge", "clock_slew", "index", "value"]:
            fail(f"{path} has no arc table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, not 7")
            pin, arc, edge, clock_slew, index, value, clock_pin = fields
            clock_slew, index, value = float(clock_slew), float(index), float(value)
            arcs[(pin, arc, edge, clock_pin)][(clock_slew, index)] = value
            clock_slews.add(clock_slew)
            (loads if arc.startswith(("delay", "slew")) else check_slews).add(index)
    if not arcs:
        fail(f"{path} holds no arcs")
    return arcs, sorted(clock_slews), sorted(check_slews), sorted(loads)


def grid(values, rows, columns, name):
    lines = []
    for row in rows:
        try:
            lines.append(", ".join(f"{values[(row, column)]:.5f}" for column in columns))
        except KeyError:
            fail(f"{name} has no value at clock transition {row} for every index")
    return lines


def group_lines(lines, index):
    """The lines of the group that opens at lines[index], and the index after it."""
    depth = 0
    block = []
    while True:
        block.append(lines[index])
        depth += lines[index].count("{") - lines[index].count("}")
        index += 1
        if depth == 0:
            return block, index


def timing_block(block, pin, capacitance, arcs, clock_slews, check_slews, loads, replaced):
    """A timing group with its arcs as timed. A clock-to-output group comes out
    twice, with the latest and with the earliest delays, and the timer takes
    the larger of the two for setup and the smaller for hold.

    The model gives an output pin the capacitance of the level's own wire
    behind it, and the parent's timer counts that capacitance in the load at
    which it reads the pin's delay and transition tables. The session timed
    the same wire from its own parasitics, with the parent's load set on the
    port, so each output table is indexed by that load plus the pin's
    capacitance; indexed by the load alone, the parent would count the wire
    twice."""
    timing_type = None
    related = None
    for line in block:
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
    if timing_type in CHECKS:
        versions = [(CHECKS[timing_type], "view_check", check_slews)]
    elif timing_type == "rising_edge":
        versions = [("delay_max", "view_delay", loads), ("delay_min", "view_delay", loads)]
    else:
        return block
    out = []
    for arc, template, columns in versions:
        index = 0
        while index < len(block):
            line = block[index]
            if arc.startswith("delay") and re.match(r"\s*timing_type\s*:", line):
                out.append(line)
                indent = line[: len(line) - len(line.lstrip())]
                out.append(f'{indent}when : "{"!" if arc == "delay_min" else ""}{related}";')
                index += 1
                continue
            match = re.match(r"\s*(\w+)\((\w+)\)\s*\{", line)
            if match and match.group(1) in TABLES and (template == "view_check") == match.group(1).endswith("constraint"):
                group, edge = match.group(1), TABLES[match.group(1)]
                kind = arc.replace("delay", "slew") if group.endswith("transition") else arc
                key = (pin, kind, edge, related)
                if key not in arcs:
                    fail(f"the view has a {group} arc on {pin} from {related} that the session did not time")
                _, index = group_lines(block, index)
                indent = line[: len(line) - len(line.lstrip())]
                values = arcs[key]
                if kind in ("delay_min", "slew_min"):
                    values = earliest(values, columns)
                index_columns = columns if template == "view_check" else [load + capacitance for load in columns]
                out += table(indent, group, template, clock_slews, index_columns,
                             grid(values, clock_slews, columns, f"{pin} {kind} {edge}"))
                replaced.add(key)
                continue
            out.append(line)
            index += 1
    return out


def earliest(values, loads):
    """The earliest arc at each load takes the delay at half that load.

    The session lumps the parent's load at the pin, where a parent's
    distributed wire shields part of it. Half the load keeps the arc early
    for any net whose driver sees at least half of its capacitance. The
    0.03 ns by which earliest arcs at the full load first read late against
    flat timing came mostly from the pin's capacitance counted twice and from
    loads timed on parasitics reduced for another load, both now fixed; the
    half load stays as margin for hold."""
    def at(slew, load):
        for low, high in zip(loads, loads[1:]):
            if load <= high:
                break
        low = min(low, load)
        if load <= loads[0]:
            return values[(slew, loads[0])]
        share = (load - low) / (high - low)
        return values[(slew, low)] + share * (values[(slew, high)] - values[(slew, low)])
    return {(slew, load): at(slew, load / 2) for (slew, load) in values}


def table(indent, group, template, rows, columns, lines):
    body = [
        f"{indent}{group}({template}) {{",
        f'{indent}  index_1("{", ".join(f"{value:.5f}" for value in rows)}");',
        f'{indent}  index_2("{", ".join(f"{value:.5f}" for value in columns)}");',
        f'{indent}  values("{lines[0]}", \\',
    ]
    body += [f'{indent}         "{line}", \\' for line in lines[1:-1]]
    if len(lines) > 1:
        body.append(f'{indent}         "{lines[-1]}");')
    else:
        body[-1] = body[-1].replace(", \\", ");")
    body.append(f"{indent}}}")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    arcs, clock_slews, check_slews, loads = read_arcs(args.arcs)
    templates = [
        "  lu_table_template(view_check) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{", ".join(f"{value:.5f}" for value in clock_slews)}");',
        f'    index_2("{", ".join(f"{value:.5f}" for value in check_slews)}");',
        "  }",
        "  lu_table_template(view_delay) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{", ".join(f"{value:.5f}" for value in clock_slews)}");',
        f'    index_2("{", ".join(f"{value:.5f}" for value in loads)}");',
        "  }",
    ]

    lines = open(args.lib).read().split("\n")
    out = []
    pin = None
    capacitance = {}
    replaced = set()
    templates_written = False
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        match = re.match(r"capacitance\s*:\s*([-+0-9.eE]+)\s*;", stripped)
        if match and pin is not None:
            capacitance[pin] = float(match.group(1))
        if stripped.startswith("timing()") and pin is not None:
            block, index = group_lines(lines, index)
            if pin not in capacitance and any(re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line) for line in block):
                fail(f"{args.lib}: output {pin} has no capacitance before its timing groups")
            out += timing_block(block, pin, capacitance.get(pin, 0.0), arcs, clock_slews, check_slews, loads, replaced)
            continue
        out.append(line)
        if not templates_written and stripped.startswith("lu_table_template("):
            block, index = group_lines(lines, index)
            out += block[1:] + templates
            templates_written = True
            continue
        index += 1

    if not templates_written:
        fail(f"{args.lib} has no lu_table_template to follow")
    checks = {key for key in replaced if key[1] in ("setup", "hold")}
    delays = {key for key in replaced if key[1].startswith("delay")}
    if not checks or not delays:
        fail(f"{args.lib}: {len(checks)} check arcs and {len(delays)} delay arcs replaced")

    # Spread between the two clock-to-output arcs
    spread = 0.0
    for (name, arc, edge, clock_pin), values in arcs.items():
        if arc != "delay_min":
            continue
        latest = arcs.get((name, "delay_max", edge, clock_pin))
        if latest is None:
            fail(f"{name} has an earliest {edge} delay without a latest one")
        spread = max(spread, max(latest[point] - values[point] for point in values))
    # A clock that reaches a pin without a timing group in the model has no
    # arc in the view, so the parent does not see those paths.
    unused = sorted({(key[0], key[3]) for key in arcs} - {(key[0], key[3]) for key in replaced})
    for name, clock_pin in unused:
        print(f"note: {name} has paths from or to {clock_pin} that the model has no arc for")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"{args.out}: {len(checks)} check arcs and {len(delays)} delay arcs from {args.arcs}, "
          f"latest output delay over earliest by up to {spread * 1000:.1f} ps")


if __name__ == "__main__":
    main()
