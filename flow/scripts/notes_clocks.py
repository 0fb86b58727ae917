#!/usr/bin/env python3
"""Clock balance points and the measured axi_aclk window, rewritten into the integration notes."""

import argparse
import json
import re
import sys
import textwrap

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
CLOCKS = ["clk", "axi_aclk", "disp_clk"]
GENERATOR = "flow/scripts/notes_clocks.py"

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="the run that made the build, as the notes name it")
parser.add_argument("--report", required=True, help="sign-off's report.json of the top")
parser.add_argument("--timing", required=True, help="sign-off's timing folder of the top in functional mode")
parser.add_argument("--handoff-sdc", required=True)
parser.add_argument("--window", required=True, help="the table of make clock-window")
parser.add_argument("--liberty", required=True, help="the top's hand-off Liberty views, with CORNER for slow, typ or fast")
parser.add_argument("--liberty-run", required=True, help="what wrote the Liberty views, as the notes name it")
parser.add_argument("--rst", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


# Sign-off's register latencies
# Each sink line holds one register's clock latency midway between early and
# late, source latency included, as the SDC's mean_clock_arrival counts it.
latencies = {}
source = {}
for label, corner in CORNERS:
    path = f"{args.timing}/{corner}/sta.tsv"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"unparsed sink line {line!r} in {path}")
            latencies.setdefault(fields[1], {}).setdefault(label, {})[fields[2]] = float(fields[3])
        elif fields[:3] == ["sdc", "set_clock_latency", "-source"]:
            if len(fields) != 6 or fields[3] not in ("-early", "-late") or not fields[5].startswith("clocks:"):
                fail(f"unparsed source latency {line!r} in {path}")
            source.setdefault(fields[5][len("clocks:"):], {}).setdefault(label, {})[fields[3]] = float(fields[4])

means = {}
for clock in CLOCKS:
    for label, corner in CORNERS:
        pins = latencies.get(clock, {}).get(label)
        if not pins:
            fail(f"sign-off's timing at {corner} has no register on {clock}")
        sides = source.get(clock, {}).get(label, {})
        if sides and set(sides) != {"-early", "-late"}:
            fail(f"{clock} has only a {' '.join(sides)} source latency at {corner}")
        middle = (sides["-early"] + sides["-late"]) / 2 if sides else 0.0
        means[clock, label] = (sum(pins.values()) / len(pins), middle, len(pins))

# The same means as sign-off's clocks check reports them
try:
    figures = json.load(open(args.report))["checks"]["clocks"]["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no clocks figures in {args.report}: {error}")
for clock in CLOCKS:
    for label, corner in CORNERS:
        key = f"clock_arrival_{clock}_func_{corner}_ns"
        if key not in figures:
            fail(f"{args.report} has no {key}")
        if abs(figures[key]["value"] - means[clock, label][0]) > 0.0005:
            fail(f"{key} is {figures[key]['value']:.4f} in {args.report}, the registers' mean {means[clock, label][0]:.4f}")

# Hand-off SDC references
try:
    handoff = open(args.handoff_sdc).read()
except OSError as error:
    fail(f"{error}")
references = {}
for clock, pin in re.findall(r"-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{(\S+)\}\]", handoff):
    references.setdefault(clock, set()).add(pin)
for clock in CLOCKS:
    if len(references.get(clock, ())) != 1:
        fail(f"the hand-off SDC hangs {clock}'s budgets on {len(references.get(clock, ()))} registers, not one")

# Hand-off Liberty clock tree paths
# Each clock pin must give one figure for both paths, the balance point.
views = {}
for label, corner in CORNERS:
    path = args.liberty.replace("CORNER", corner.split("_")[0])
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{error}")
    for clock in CLOCKS:
        block = re.search(r'pin\("' + clock + r'"\) \{(.*?)\n    \}', text, re.S)
        if not block:
            fail(f"{path} has no pin {clock}")
        found = re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)", block.group(1))
        values = {kind: float(value) for kind, value in found}
        if len(found) != 2 or set(values) != {"min", "max"}:
            fail(f"{path} has no min and max clock tree path on {clock}")
        if values["min"] != values["max"]:
            fail(f"{path} gives {clock} a min clock tree path of {values['min']} and a max of {values['max']}, not one balance point")
        views[clock, label] = values["max"]

# Window
try:
    window = [line.split("\t") for line in open(args.window).read().splitlines() if not line.startswith("#")]
except OSError as error:
    fail(f"{error}")
if not window or window[0][:4] != ["liberty", "mode", "corner", "earliest_lag_ns"]:
    fail(f"{args.window} has no table heading")
rows = window[1:]
if not rows or any(len(row) != 8 or row[7] not in ("holds", "too narrow") for row in rows):
    fail(f"{args.window} has an incomplete run")


def ns(value):
    return f"{value:.3f}"


def instance(path):
    return re.sub(r"\$_\w+$", "", path.rsplit("/", 1)[0])


def limit(text):
    match = re.fullmatch(r"(\S+) to (\S+) (setup|hold), (\S+) to (\S+)", text)
    if not match:
        fail(f"unparsed path {text!r} in {args.window}")
    launch, capture, check, start, end = match.groups()
    return f"{check} ``{launch}`` to ``{capture}``, ``{instance(start)}`` to ``{instance(end)}``"


def list_table(header, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


# Balance table
balance = []
for clock in CLOCKS:
    count = means[clock, "slow"][2]
    balance.append([f"``{clock}``", f"{count:,}"] + [ns(means[clock, label][0] - means[clock, label][1]) for label, _ in CORNERS])
balance.append(["``axi_aclk`` behind ``clk`` at the ports, both delivered by these figures", ""]
               + [ns((means["clk", label][0] - means["clk", label][1]) - (means["axi_aclk", label][0] - means["axi_aclk", label][1]))
                  for label, _ in CORNERS])
for clock in CLOCKS:
    balance.append([f"``{clock}`` in the hand-off Liberty view, from the pin", ""] + [ns(views[clock, label]) for label, _ in CORNERS])
for clock in CLOCKS:
    pin = next(iter(references[clock]))
    offsets = []
    for label, corner in CORNERS:
        if pin not in latencies[clock][label]:
            fail(f"the hand-off SDC's reference {pin} is no register of {clock} at {corner}")
        offsets.append(f"{round((latencies[clock][label][pin] - means[clock, label][0]) * 1000, 1) + 0.0:+.1f} ps")
    balance.append([f"hand-off SDC reference of ``{clock}``, ``{instance(pin)}``, off the point", ""] + offsets)

middle = means["axi_aclk", "slow"][1]
drivers = [means[clock, label][0] - means[clock, label][1] - views[clock, label] for clock in CLOCKS for label, _ in CORNERS]
balance_block = textwrap.wrap(
    f"Measured on {args.run}, from sign-off's timing of the top in functional mode with its own "
    "extraction. Each figure is the mean clock arrival over every register of the tree "
    "(partitions and SRAMs left out), counted from the clock's own port as the SDC defines "
    "it, at the input of its ``sg13g2_buf_4``. Sign-off and the SDC count ``axi_aclk`` from "
    f"the ``clk`` edge, so their figure is {ns(middle)} ns higher (the middle of the window). "
    f"The Liberty rows come from the hand-off views written by {args.liberty_run}. They count "
    f"from the pin, without the buffer, and are {ns(min(drivers))} to {ns(max(drivers))} ns lower.", 78) + [
    "",
] + list_table(["Clock", "Registers", "Slow (ns)", "Typical (ns)", "Fast (ns)"], balance, "40 12 16 16 16")

# Window table
window_block = textwrap.wrap(
    f"Measured flat on {args.run} (``make clock-window``), both levels' netlists with "
    "sign-off's extraction. Each edge is the lag at which the first "
    "path fails, and was confirmed by timing the whole design 1 ps inside and 1 ps outside it.", 78) + [
    "",
] + list_table(["Liberty", "Mode", "Corner", "Tolerated lag (ns)", "Earliest limited by", "Latest limited by"],
               [[row[0], row[1], row[2], f"{float(row[3]):+.3f} to {float(row[5]):+.3f}", limit(row[4]), limit(row[6])] for row in rows],
               "10 8 16 14 26 26")
narrowest = min(rows, key=lambda row: float(row[5]) - float(row[3]))
window_block += [""] + textwrap.wrap(
    f"The narrowest window is {float(narrowest[3]):+.3f} to {float(narrowest[5]):+.3f} ns ({narrowest[0]} Liberty, "
    f"{narrowest[1]} mode, {narrowest[2]}). Every run {'holds' if all(row[7] == 'holds' for row in rows) else 'does not hold'} "
    "the required window.", 78)

# Rewrite in place
try:
    text = open(args.rst).read()
except OSError as error:
    fail(f"{error}")
for name, block in (("clock balance", balance_block), ("axi_aclk window", window_block)):
    begin = f".. begin generated table: {name} ({GENERATOR}, do not edit by hand)"
    end = f".. end generated table: {name}"
    pattern = re.compile(re.escape(begin) + r"\n(?:.*?\n)?" + re.escape(end) + r"\n", re.S)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.rst} has no single pair of markers for the {name} table")
    text = pattern.sub(lambda _: "\n".join([begin, ""] + block + ["", end]) + "\n", text)
open(args.rst, "w").write(text)
print(f"wrote the clock balance and axi_aclk window tables of {args.rst} from {args.run}")
