#!/usr/bin/env python3
"""Count the markers of a KLayout antenna run and fail on any.

Exit status 1 means a sound run with markers, 2 a run or report that cannot
be trusted; the flow's antenna stages tell the two apart.
"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="KLayout's log, with the exit status appended")
parser.add_argument("--rules", required=True, help="comma-separated rule names that the report must hold")
parser.add_argument("--markers", help="write each marker's rule, cell and box here")
parser.add_argument("report")
args = parser.parse_args()


def untrusted(problems):
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(2)


# Run status
run_problems = []
try:
    log = open(args.log, errors="replace").read().splitlines()
except OSError as error:
    untrusted([str(error)])
exits = [line for line in log if line.startswith("exit ")]
if not exits:
    run_problems.append("the log has no exit status")
elif exits[-1] != "exit 0":
    run_problems.append(f"KLayout ended with {exits[-1]} (124 is a time-out)")
for line in log:
    if "ERROR" in line or "Error" in line:
        run_problems.append(f"the log says {line.strip()!r}")

# Markers by rule
try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    untrusted(run_problems + [f"{args.report}: {error}"])
if root.tag != "report-database":
    untrusted(run_problems + [f"{args.report} is not a KLayout report database"])

categories = {category.findtext("name") for category in root.findall("categories/category")}
missing = [rule for rule in args.rules.split(",") if rule not in categories]
if missing:
    run_problems.append(f"the report has no category for {', '.join(missing)}")


def marker_box(item):
    """The bounding box of an item's polygon or box value, in um"""
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = re.fullmatch(r"(?:polygon|box): \(([-0-9.,; ]+)\)", text)
        if match:
            points = [tuple(float(number) for number in point.split(",")) for point in match.group(1).split(";")]
            return (min(x for x, _ in points), min(y for _, y in points),
                    max(x for x, _ in points), max(y for _, y in points))
    return None


markers = collections.Counter()
rows = []
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    markers[rule] += 1
    box = marker_box(item)
    if box is None:
        run_problems.append(f"a marker of {rule} has no polygon or box")
        continue
    rows.append("\t".join([rule, item.findtext("cell", "").strip()] + [f"{value:.3f}" for value in box]))
if args.markers:
    with open(args.markers, "w") as handle:
        handle.write("".join(row + "\n" for row in rows))

for rule, count in sorted(markers.items()):
    print(f"{rule}: {count} markers")
print(f"{sum(markers.values())} markers in {len(categories)} rule categories of {args.report}")

if run_problems:
    untrusted(run_problems)
if markers:
    for rule, count in sorted(markers.items()):
        print(f"FAIL {count} markers of {rule}")
    sys.exit(1)
print("PASS")
