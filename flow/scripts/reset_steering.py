#!/usr/bin/env python3
"""Flops whose inputs an asynchronously asserting reset steers, from the flattened RTL."""

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$meminit", "$meminit_v2", "$print", "$check", "$assert", "$assume",
           "$cover", "$scopeinfo"}
CARRY = {"$add", "$sub", "$neg"}
LOGIC_OUT = {"$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or",
             "$reduce_bool", "$reduce_xor", "$reduce_xnor", "$eq", "$ne", "$eqx", "$nex"}
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


class CheckError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        if value and set(value) <= set("01xz"):
            return int(value.replace("x", "0").replace("z", "0"), 2)
        return value
    return value


def design_inputs(design_path, replacements):
    design = json.load(open(design_path))
    files = []
    for entry in design["files"]:
        matches = sorted(glob.glob(entry))
        if not matches:
            raise CheckError(f"{entry} in {design_path} matches no file")
        files.extend(matches)
    files = list(dict.fromkeys(files))
    for original, replacement in replacements:
        if original not in files:
            raise CheckError(f"{original} is not in the file list of {design_path}")
        if not os.path.exists(replacement):
            raise CheckError(f"{replacement} does not exist")
        files[files.index(original)] = replacement
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{key}={value}" for key, value in defines.items()]
    sdc = (design.get("flow") or {}).get("sdc") or []
    return design["top"], files, defines, sdc


def held_ports(sdc_files):
    held = {}
    pattern = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\]")
    for path in sdc_files:
        for line in open(path):
            match = pattern.match(line)
            if match:
                held[match.group(2)] = int(match.group(1))
    return held


def run_yosys(top, files, defines, libs, out_dir):
    netlist = os.path.join(out_dir, "netlist.json")
    log = os.path.join(out_dir, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    env = dict(os.environ, TOP=top, RTL_FILES=" ".join(files), RTL_DEFINES=" ".join(defines),
               LIBS=" ".join(libs), JSON=netlist)
    try:
        with open(log, "w") as log_file:
            status = subprocess.call(["yosys", "-q", "-c", os.path.join(SCRIPT_DIR, "reset_steering.tcl")],
                                     env=env, stdout=log_file, stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckError(f"yosys did not start: {error}")
    if status != 0:
        tail = open(log).read().strip().splitlines()[-5:]
        raise CheckError(f"yosys ended with status {status}, log in {log}:\n  " + "\n  ".join(tail))
    try:
        modules = json.load(open(netlist))["modules"]
        return modules, modules[top]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"the netlist {netlist} could not be read: {error}")


class Netlist:
    """Bit-level view of the flattened module: constants, combinational dependencies, sequential cells."""

    def __init__(self, modules, module, held):
        self.modules = modules
        self.module = module
        self.names = defaultdict(list)
        self.wire_bits = {}
        self.value = {}
        self.deps = {}
        self.clock_alias = {}
        self.flops = []
        self.endpoints = []
        self.latches = []
        self.clock_gates = []
        self.macros = []
        self.inputs = {}
        self.comb = []
        self.inverted = {}
        self.labels = None

        for name, net in module["netnames"].items():
            bits = net["bits"]
            self.wire_bits[name] = (bits, net.get("offset", 0), net.get("upto", 0))
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].append((name, position))

        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for position, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.inputs[bit] = self.bit_name(name, position)
        for port, level in held.items():
            if port not in module["ports"] or module["ports"][port]["direction"] != "input":
                raise CheckError(f"{port}, held in functional mode, is not an input of the design")
            for bit in module["ports"][port]["bits"]:
                self.value[bit] = level
                self.inputs.pop(bit, None)

        for name, cell in module["cells"].items():
            self.add_cell(name, cell)
        self.propagate()

    # Names
    def bit_name(self, wire, position):
        bits, offset, upto = self.wire_bits[wire]
        if len(bits) == 1:
            return wire, None
        index = offset + (len(bits) - 1 - position if upto else position)
        return wire, index

    def best_name(self, bit, prefer=None):
        candidates = self.names.get(bit, [])
        if prefer:
            for wire, position in candidates:
                if wire == prefer:
                    return self.bit_name(wire, position)
        public = [entry for entry in candidates if not entry[0].startswith("$")]
        pool = public or candidates
        if not pool:
            return f"${bit}", None
        wire, position = min(pool, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))
        return self.bit_name(wire, position)

    # Cells
    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in IGNORED:
            return
        if kind in FLOPS:
            self.add_flop(name, cell)
        elif kind in LATCHES:
            self.latches.append(name)
            self.comb.append((name, cell))
        elif kind == "$memrd_v2" or kind == "$memrd":
            if parameter(cell, "CLK_ENABLE"):
                raise CheckError(f"{name}: a clocked memory read port is not modelled")
            self.comb.append((name, cell))
        elif kind.startswith("$mem") or kind in ("$ff", "$sr", "$anyinit", "$fsm"):
            raise CheckError(f"{name}: cell type {kind} is not modelled")
        elif kind.startswith("$"):
            self.comb.append((name, cell))
        elif CLOCK_GATE.match(kind):
            self.clock_gates.append(name)
            self.clock_alias[connections["GCLK"][0]] = connections["CLK"][0]
            self.endpoints.append({"name": (name, None), "kind": "clock gate",
                                   "inputs": connections["GATE"] + connections.get("SCE", []),
                                   "clock": connections["CLK"][0], "async": []})
        elif kind in self.modules and self.modules[kind].get("attributes", {}).get("blackbox"):
            self.add_macro(name, cell, self.modules[kind]["ports"])
        else:
            raise CheckError(f"{name}: cell type {kind} is not modelled")

    def add_flop(self, name, cell):
        connections = cell["connections"]
        wire = name[len("$driver$"):] if name.startswith("$driver$") else None
        if wire not in self.wire_bits:
            wire = None
        shared = [bit for port in ("EN", "SRST") for bit in connections.get(port, [])]
        for position, q in enumerate(connections["Q"]):
            control = []
            for port in ("ARST", "ALOAD"):
                control += connections.get(port, [])
            for port in ("SET", "CLR"):
                if port in connections:
                    control.append(connections[port][position])
            flop = {"name": self.best_name(q, wire), "kind": "flop", "q": q,
                    "inputs": [connections["D"][position]] + shared,
                    "clock": connections["CLK"][0], "async": control}
            self.flops.append(flop)
            self.endpoints.append(flop)

    def add_macro(self, name, cell, ports):
        self.macros.append(name)
        clocks = [port for port in ports if port.endswith("CLK") and ports[port]["direction"] == "input"]
        if not clocks:
            raise CheckError(f"{name}: the blackbox {cell['type']} has no clock pin")
        for port, bits in cell["connections"].items():
            if ports[port]["direction"] != "input" or port in clocks:
                continue
            clock = next((pin for pin in clocks if pin[:-3] and port.startswith(pin[:-3])), clocks[0])
            self.endpoints.append({"name": (f"{name}/{port}", None), "kind": "macro pin", "inputs": bits,
                                   "clock": cell["connections"][clock][0], "async": []})

    # Constants and dependencies
    def level(self, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return self.value.get(bit)

    def evaluate(self, cell):
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        outputs = [port for port in connections if directions.get(port) == "output"]
        inputs = [port for port in connections if directions.get(port) == "input"]
        level = self.level
        live = lambda bits: [bit for bit in bits if isinstance(bit, int) and level(bit) is None]
        result = {}

        if kind in ("$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor", "$bwmux", "$mux"):
            width = len(connections["Y"])
            a = self.operand(cell, "A", width)
            b = self.operand(cell, "B", width) if "B" in connections else None
            for i, y in enumerate(connections["Y"]):
                if kind in ("$buf", "$pos"):
                    result[y] = (level(a[i]), live([a[i]]))
                elif kind == "$not":
                    value = level(a[i])
                    result[y] = (None if value is None else 1 - value, live([a[i]]))
                elif kind in ("$and", "$or"):
                    control = 0 if kind == "$and" else 1
                    values = (level(a[i]), level(b[i]))
                    if control in values:
                        result[y] = (control, [])
                    elif None not in values:
                        result[y] = (1 - control, [])
                    else:
                        result[y] = (None, live([a[i], b[i]]))
                elif kind in ("$xor", "$xnor"):
                    values = (level(a[i]), level(b[i]))
                    if None in values:
                        result[y] = (None, live([a[i], b[i]]))
                    else:
                        result[y] = ((values[0] ^ values[1]) ^ (kind == "$xnor"), [])
                else:
                    select = connections["S"][i] if kind == "$bwmux" else connections["S"][0]
                    chosen = level(select)
                    if chosen is not None:
                        source = b[i] if chosen else a[i]
                        result[y] = (level(source), live([source]))
                    elif level(a[i]) is not None and level(a[i]) == level(b[i]):
                        result[y] = (level(a[i]), [])
                    else:
                        result[y] = (None, live([a[i], b[i], select]))
        elif kind == "$pmux":
            width = len(connections["Y"])
            a, b, s = connections["A"], connections["B"], connections["S"]
            selects = [level(bit) for bit in s]
            active = [k for k, value in enumerate(selects) if value != 0]
            for i, y in enumerate(connections["Y"]):
                if not active:
                    result[y] = (level(a[i]), live([a[i]]))
                elif len(active) == 1 and selects[active[0]] == 1:
                    source = b[active[0] * width + i]
                    result[y] = (level(source), live([source]))
                else:
                    sources = [a[i]] + [b[k * width + i] for k in active] + [s[k] for k in active]
                    result[y] = (None, live(sources))
        elif kind in LOGIC_OUT:
            y = connections["Y"]
            bits = [bit for port in inputs for bit in connections[port]]
            value = self.logic_value(kind, connections)
            result[y[0]] = (value, [] if value is not None else live(bits))
            for bit in y[1:]:
                result[bit] = (0, [])
        elif kind in CARRY:
            width = len(connections["Y"])
            a = self.operand(cell, "A", width)
            b = self.operand(cell, "B", width) if "B" in connections else []
            for i, y in enumerate(connections["Y"]):
                result[y] = (None, live(a[:i + 1] + b[:i + 1]))
        else:
            bits = [bit for port in inputs for bit in connections[port]]
            for port in outputs:
                for y in connections[port]:
                    result[y] = (None, live(bits))
        return {bit: entry for bit, entry in result.items() if isinstance(bit, int)}

    def operand(self, cell, port, width):
        bits = list(cell["connections"][port])
        if len(bits) >= width:
            return bits[:width]
        fill = bits[-1] if parameter(cell, port + "_SIGNED") and bits else "0"
        return bits + [fill] * (width - len(bits))

    def logic_value(self, kind, connections):
        level = self.level
        a = [level(bit) for bit in connections["A"]]
        b = [level(bit) for bit in connections.get("B", [])]
        truth = lambda values: 1 if 1 in values else (0 if all(value == 0 for value in values) else None)
        if kind == "$logic_not":
            value = truth(a)
            return None if value is None else 1 - value
        if kind in ("$logic_and", "$logic_or"):
            left, right = truth(a), truth(b)
            control = 0 if kind == "$logic_and" else 1
            if control in (left, right):
                return control
            return None if None in (left, right) else 1 - control
        if kind in ("$reduce_or", "$reduce_bool"):
            return truth(a)
        if kind == "$reduce_and":
            return 0 if 0 in a else (1 if None not in a else None)
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            width = max(len(a), len(b))
            a, b = a + [0] * (width - len(a)), b + [0] * (width - len(b))
            equal = None
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif None not in a + b:
                equal = 1
            if equal is None:
                return None
            return equal if kind in ("$eq", "$eqx") else 1 - equal
        if None in a:
            return None
        parity = sum(a) & 1
        return parity if kind == "$reduce_xor" else 1 - parity

    def propagate(self):
        readers = defaultdict(list)
        for index, (name, cell) in enumerate(self.comb):
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            readers[bit].append(index)
        pending = list(range(len(self.comb)))
        queued = set(pending)
        while pending:
            index = pending.pop()
            queued.discard(index)
            for bit, (value, _) in self.evaluate(self.comb[index][1]).items():
                if value is not None and bit not in self.value:
                    self.value[bit] = value
                    for reader in readers[bit]:
                        if reader not in queued:
                            queued.add(reader)
                            pending.append(reader)
        for name, cell in self.comb:
            single = defaultdict(list)
            for bit, (value, deps) in self.evaluate(cell).items():
                if bit in self.deps:
                    raise CheckError(f"net {self.best_name(bit)[0]} has more than one driver")
                self.deps[bit] = deps
                if len(deps) == 1:
                    single[deps[0]].append(bit)

            # A function of one net is that net or its inverse, and a 0 on the net tells which.
            for dep, bits in single.items():
                self.value[dep] = 0
                outputs = self.evaluate(cell)
                del self.value[dep]
                for bit in bits:
                    self.inverted[bit] = outputs[bit][0] == 1

    def root(self, bit, clock=False):
        seen = set()
        while True:
            if clock and bit in self.clock_alias:
                bit = self.clock_alias[bit]
            elif len(self.deps.get(bit, ())) == 1:
                bit = self.deps[bit][0]
            else:
                return bit
            if bit in seen:
                raise CheckError(f"combinational loop at {self.best_name(bit)[0]}")
            seen.add(bit)

    def label(self, bit):
        """The shallowest public name of a net or of a buffered copy of it."""
        if self.labels is None:
            self.labels = defaultdict(list)
            for start in self.inverted:
                current, parity, seen = start, False, set()
                while len(self.deps.get(current, ())) == 1 and current not in seen:
                    seen.add(current)
                    parity ^= self.inverted.get(current, False)
                    current = self.deps[current][0]
                if not parity:
                    self.labels[current].append(start)
        candidates = [(wire, position) for copy in [bit] + self.labels.get(bit, [])
                      for wire, position in self.names.get(copy, [])]
        public = [entry for entry in candidates if not entry[0].startswith("$")]
        if not public:
            wire, position = self.best_name(bit)
            return format_name(wire, [position])
        wire, position = min(public, key=lambda entry: (entry[0].count("."), len(entry[0]), entry[0]))
        wire, index = self.bit_name(wire, position)
        return format_name(wire, [index])

    def cone(self, bit):
        sources, stack, seen = set(), [bit], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            deps = self.deps.get(current)
            if deps is None:
                sources.add(current)
            else:
                stack.extend(deps)
        return sources


def format_name(wire, indices):
    indices = sorted(index for index in indices if index is not None)
    if not indices:
        return wire
    ranges, start = [], indices[0]
    for previous, current in zip(indices, indices[1:] + [None]):
        if current != previous + 1:
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if current is not None:
                start = current
    return f"{wire}[{','.join(reversed(ranges))}]"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))


def read_exemptions(path):
    exemptions = []
    if not path:
        return exemptions
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 3)
        if len(fields) < 4:
            raise CheckError(f"{path}:{number}: an exemption needs a reset, a source, a destination and a reason")
        exemptions.append({"line": number, "reset": fields[0], "source": fields[1],
                           "destination": fields[2], "reason": fields[3], "used": 0})
    return exemptions


def analyse(netlist):
    # Async controls in functional mode
    for flop in netlist.flops:
        flop["controls"] = {netlist.root(bit) for bit in flop["async"] if isinstance(bit, int) and netlist.level(bit) is None}
        flop["clock_root"] = netlist.root(flop["clock"], clock=True)
    for endpoint in netlist.endpoints:
        if endpoint["kind"] != "flop":
            endpoint["controls"] = set()
            endpoint["clock_root"] = netlist.root(endpoint["clock"], clock=True)

    # Asynchronously asserting resets
    flop_of_q = {flop["q"]: flop for flop in netlist.flops}
    control_nets = {bit for flop in netlist.flops for bit in flop["controls"]}
    cones = {bit: netlist.cone(bit) for bit in control_nets}
    asserting = set()
    changed = True
    while changed:
        changed = False
        for bit, sources in cones.items():
            if bit in asserting:
                continue
            for source in sources:
                if source in netlist.inputs or (source in flop_of_q and flop_of_q[source]["controls"] & asserting):
                    asserting.add(bit)
                    changed = True
                    break
    reset_clocks = {bit: {flop_of_q[source]["clock_root"] for source in cones[bit] if source in flop_of_q}
                    for bit in asserting}
    members = defaultdict(list)
    for flop in netlist.flops:
        flop["resets"] = flop["controls"] & asserting
        for bit in flop["resets"]:
            members[bit].append(flop)

    # Sources of interest, as bit positions of one integer per net
    index = {}
    for flop in netlist.flops:
        if flop["resets"]:
            index.setdefault(flop["q"], len(index))
    for bit in asserting:
        index.setdefault(bit, len(index))
    by_index = {position: bit for bit, position in index.items()}
    fanin = {}

    def reach(bit):
        if isinstance(bit, str):
            return 0
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in fanin:
                continue
            deps = netlist.deps.get(current, ())
            if not expanded:
                stack.append((current, True))
                stack.extend((dep, False) for dep in deps if dep not in fanin)
                continue
            mask = 1 << index[current] if current in index else 0
            for dep in deps:
                mask |= fanin.get(dep, 0)
            fanin[current] = mask
        return fanin[bit]

    findings = defaultdict(lambda: {"source": set(), "destination": set()})
    for endpoint in netlist.endpoints:
        clock = endpoint["clock_root"]
        mask = 0
        for bit in endpoint["inputs"]:
            mask |= reach(bit)
        while mask:
            low = mask & -mask
            mask ^= low
            source = by_index[low.bit_length() - 1]
            destination = endpoint["name"]
            if source in asserting:
                if clock in reset_clocks[source] and source not in endpoint["controls"]:
                    key = (source, None, destination[0], clock, endpoint["kind"])
                    findings[key]["destination"].add(destination[1])
                continue
            flop = flop_of_q[source]
            if flop["clock_root"] != clock:
                continue
            for reset in flop["resets"] - endpoint["controls"]:
                key = (reset, flop["name"][0], destination[0], clock, endpoint["kind"])
                findings[key]["source"].add(flop["name"][1])
                findings[key]["destination"].add(destination[1])
    return asserting, members, reset_clocks, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files of the kit cells and macros")
    parser.add_argument("--sdc", nargs="*", help="functional constraints, whose case analysis holds the test pins")
    parser.add_argument("--exemptions", help="one exemption a line: reset source destination reason")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("ORIGINAL", "REPLACEMENT"),
                        help="read REPLACEMENT in place of ORIGINAL from the file list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = open(os.path.join(args.out, "report.txt"), "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    try:
        top, files, defines, design_sdc = design_inputs(args.design, args.replace)
        held = held_ports(args.sdc if args.sdc is not None else design_sdc)
        if not held:
            raise CheckError("no case analysis on an input port in the functional constraints")
        exemptions = read_exemptions(args.exemptions)
        modules, module = run_yosys(top, files, defines, args.libs, args.out)
        netlist = Netlist(modules, module, held)
        if not netlist.flops:
            raise CheckError("the design has no flops")
        asserting, members, reset_clocks, findings = analyse(netlist)
        if not asserting:
            raise CheckError("no asynchronously asserting reset found")
    except CheckError as error:
        say(f"error: {error}")
        say("reset-steering: FAIL")
        return 1

    net_name = netlist.label

    for replaced in args.replace:
        say(f"read {replaced[1]} in place of {replaced[0]}")
    say("held in functional mode: " + ", ".join(f"{port}={level}" for port, level in sorted(held.items())))
    say(f"{len(netlist.latches)} latches, traced as combinational logic")
    say(f"{len(netlist.clock_gates)} clock gates, whose enables are checked on the clock they gate")
    say(f"{len(netlist.macros)} macros, whose inputs are checked on their clocks")
    say()
    say("Asynchronously asserting resets")
    for bit in sorted(asserting, key=net_name):
        clocks = sorted(net_name(clock) for clock in {flop["clock_root"] for flop in members[bit]})
        origin = " and ".join(sorted(net_name(clock) for clock in reset_clocks[bit]))
        origin = f"from {origin} flops" if origin else "from the port"
        say(f"  {net_name(bit)}: clears {len(members[bit])} flops on {', '.join(clocks)}, {origin}")

    rows = []
    for (reset, source, destination, clock, kind), bits in findings.items():
        reset_name = net_name(reset)
        source_name = reset_name if source is None else source
        rows.append((net_name(clock), reset_name, source_name, destination,
                     reset_name if source is None else format_name(source, bits["source"]),
                     format_name(destination, bits["destination"]) + ("" if kind == "flop" else f" ({kind})")))
    rows.sort()

    open_rows, exempt_rows = [], []
    for row in rows:
        clock, reset_name, source_name, destination_name = row[:4]
        match = next((exemption for exemption in exemptions
                      if matches(reset_name, exemption["reset"]) and matches(source_name, exemption["source"])
                      and matches(destination_name, exemption["destination"])), None)
        if match:
            match["used"] += 1
            exempt_rows.append((row, match))
        else:
            open_rows.append(row)

    say()
    say("Findings")
    for row in open_rows:
        say(f"  {row[0]}  {row[1]}: {row[4]} -> {row[5]}")
    if not open_rows:
        say("  none")
    say()
    say("Exempt")
    for row, exemption in exempt_rows:
        say(f"  {row[0]}  {row[1]}: {row[4]} -> {row[5]}  (line {exemption['line']})")
    if not exempt_rows:
        say("  none")
    unused = [exemption for exemption in exemptions if not exemption["used"]]
    for exemption in unused:
        say(f"error: exemption on line {exemption['line']} of {args.exemptions} matches nothing: "
            f"{exemption['reset']} {exemption['source']} {exemption['destination']}")

    flop_count = len(netlist.flops)
    say()
    say(f"reset-steering: {len(asserting)} resets, {flop_count} flops, {len(rows)} findings, {len(exempt_rows)} exempt")
    status = 1 if open_rows or unused else 0
    say("reset-steering: " + ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
