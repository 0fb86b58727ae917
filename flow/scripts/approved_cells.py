#!/usr/bin/env python3
"""Derive the foundry-approved cell list from the kit's Liberty and write filtered copies."""

import argparse
import itertools
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\-+*/\[\]\']+|[(){}:;,]')


# Liberty reader

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []
        self.span = None

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def contains(self, kind):
        return any(child.kind == kind or child.contains(kind) for child in self.children)


def strip_comments(text):
    # Blank out comments in place so that offsets stay valid for the filtered copy.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/", blank, text, flags=re.S)


def tokens(text):
    for match in TOKEN.finditer(text.replace("\\\n", "  ")):
        yield match.group(0), match.start(), match.end()


def parse(text):
    stream = list(tokens(strip_comments(text)))
    position = 0

    def statement(parent):
        nonlocal position
        name, start, _ = stream[position]
        position += 1
        token = stream[position][0]
        if token == ":":
            value = []
            position += 1
            while stream[position][0] != ";":
                value.append(stream[position][0])
                position += 1
            position += 1
            parent.attrs[name] = " ".join(value).strip('"')
            return
        if token != "(":
            raise ValueError(f"unexpected '{token}' after '{name}' at offset {start}")
        position += 1
        args = []
        while stream[position][0] != ")":
            if stream[position][0] != ",":
                args.append(stream[position][0].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position][0] == "{":
            group = Group(name, args)
            position += 1
            while stream[position][0] != "}":
                statement(group)
            group.span = (start, stream[position][2])
            position += 1
            parent.children.append(group)
        elif position < len(stream) and stream[position][0] == ";":
            position += 1

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


# Boolean functions

def evaluate(function, values):
    expression = function.replace("'", " '")
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = orterm()
            if take() != ")":
                raise ValueError(f"unbalanced function '{function}'")
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def xorterm():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def andterm():
        value = xorterm()
        while peek() in ("&", "*") or (peek() not in (None, "|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            value = xorterm() and value
        return value

    def orterm():
        value = andterm()
        while peek() in ("|", "+"):
            take()
            value = andterm() or value
        return value

    result = orterm()
    if position != len(items):
        raise ValueError(f"cannot read function '{function}'")
    return result


def truth_table(function, inputs):
    return tuple(
        evaluate(function, dict(zip(inputs, bits)))
        for bits in itertools.product((False, True), repeat=len(inputs))
    )


def is_mux4(function, inputs):
    if len(inputs) != 6:
        return False
    for selects in itertools.combinations(inputs, 2):
        data = [pin for pin in inputs if pin not in selects]
        chosen = set()
        for select_bits in itertools.product((False, True), repeat=2):
            followers = []
            for pin in data:
                follows = True
                for bits in itertools.product((False, True), repeat=len(data)):
                    values = dict(zip(data, bits))
                    values.update(zip(selects, select_bits))
                    if evaluate(function, values) != values[pin]:
                        follows = False
                        break
                if follows:
                    followers.append(pin)
            if len(followers) != 1:
                break
            chosen.add(followers[0])
        else:
            if len(chosen) == 4:
                return True
    return False


# Classification

def pins(cell, direction):
    return [pin for pin in cell.find("pin") if pin.attrs.get("direction") == direction]


def removal_reason(cell):
    name = cell.args[0]
    if cell.contains("latch") and "clock_gating_integrated_cell" not in cell.attrs:
        return "latch"
    if any("three_state" in pin.attrs for pin in cell.find("pin")):
        return "tristate output"
    sequential = cell.contains("ff") or cell.contains("latch") or cell.contains("statetable")
    inputs = [pin.args[0] for pin in pins(cell, "input")]
    outputs = [pin for pin in pins(cell, "output") if "function" in pin.attrs]
    if sequential or len(outputs) != 1:
        return None
    function = outputs[0].attrs["function"]
    if len(inputs) == 4:
        table = truth_table(function, inputs)
        gates = {
            "four-input AND": lambda bits: all(bits),
            "four-input OR": lambda bits: any(bits),
            "four-input NAND": lambda bits: not all(bits),
            "four-input NOR": lambda bits: not any(bits),
        }
        for label, gate in gates.items():
            expected = tuple(gate(bits) for bits in itertools.product((False, True), repeat=4))
            if table == expected:
                return label
    if is_mux4(function, inputs):
        return "four-input mux"
    if len(inputs) == 1:
        table = truth_table(function, inputs)
        kind = {(False, True): "buffer", (True, False): "inverter"}.get(table)
        # The kit names every cell with its drive strength as the last field.
        drive = re.search(r"_(\d+)$", name)
        if kind and drive and int(drive.group(1)) >= 16:
            return f"16x {kind}"
    return None


def filtered_copy(text, library, removed, source):
    spans = sorted(cell.span for cell in library.find("cell") if cell.args[0] in removed)
    pieces = []
    last = 0
    for start, end in spans:
        line_start = text.rfind("\n", 0, start) + 1
        pieces.append(text[last:line_start])
        last = end
        if text.startswith("\n", last):
            last += 1
    pieces.append(text[last:])
    header = (
        f"/* Generated by flow/scripts/approved_cells.py from {source.name}.\n"
        f"   Cells off the approved list are removed: {' '.join(sorted(removed))} */\n"
    )
    return header + "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-lib", required=True, help="folder of the kit's sg13g2_stdcell Liberty")
    parser.add_argument("--out", required=True, help="output folder (build/kit)")
    options = parser.parse_args()

    kit = Path(options.kit_lib)
    out = Path(options.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    texts = {}
    libraries = {}
    verdicts = {}
    for corner, suffix in CORNERS.items():
        source = kit / f"sg13g2_stdcell_{suffix}.lib"
        texts[corner] = source.read_text()
        libraries[corner] = parse(texts[corner])
        verdicts[corner] = {cell.args[0]: removal_reason(cell) for cell in libraries[corner].find("cell")}

    # Every corner must agree, or a stage could see a cell that another stage lacks.
    reference = verdicts["slow"]
    for corner, verdict in verdicts.items():
        if verdict != reference:
            differ = sorted(set(verdict.items()) ^ set(reference.items()))
            sys.exit(f"error: {corner} Liberty disagrees with slow on {differ}")

    removed = {name: reason for name, reason in reference.items() if reason}
    approved = sorted(name for name, reason in reference.items() if not reason)
    kit_dont_use = sorted(
        cell.args[0] for cell in libraries["slow"].find("cell")
        if cell.attrs.get("dont_use") == "true" and cell.args[0] not in removed
    )

    expected = {"latch", "tristate output", "four-input AND", "four-input OR", "four-input NAND",
                "four-input NOR", "four-input mux", "16x buffer", "16x inverter"}
    missing = expected - set(removed.values())
    if missing:
        sys.exit(f"error: no cell of the kit was removed as {', '.join(sorted(missing))}")
    for gate in ("sg13g2_lgcp_1", "sg13g2_slgcp_1"):
        if gate not in approved:
            sys.exit(f"error: integrated clock gate {gate} is not on the approved list")

    print(f"Removed {len(removed)} of {len(reference)} cells:")
    for name in sorted(removed):
        print(f"  {name:20s} {removed[name]}")
    print(f"Approved {len(approved)} cells")

    (out / "approved_cells.txt").write_text("\n".join(approved) + "\n")
    (out / "removed_cells.txt").write_text(
        "".join(f"{name} {removed[name]}\n" for name in sorted(removed)))
    # Removed cells are gone from the filtered Liberty; these stay in it but only
    # the flow may place them (fill, decap, antenna, clock gates by wrapper).
    (out / "dont_use.txt").write_text("\n".join(kit_dont_use) + "\n")

    for corner, suffix in CORNERS.items():
        source = kit / f"sg13g2_stdcell_{suffix}.lib"
        copy = filtered_copy(texts[corner], libraries[corner], removed, source)
        target = out / "lib" / source.name
        target.write_text(copy)
        left = {cell.args[0] for cell in parse(copy).find("cell")}
        if left != set(approved):
            sys.exit(f"error: {target} holds {sorted(left ^ set(approved))} against the approved list")
        print(f"Wrote {target}")


if __name__ == "__main__":
    main()
