#!/usr/bin/env python3
"""Count the markers of a KLayout antenna run and fail on any."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="KLayout's log, with the exit status appended")
parser.add_argument("--rules", required=True, help="comma-separated rule names that the report must hold")
parser.add_argument("report")
args = parser.parse_args()

problems = []

# Run status
try:
    log = open(args.log, errors="replace").read().splitlines()
except OSError as error:
    sys.exit(f"FAIL {error}")
exits = [line for line in log if line.startswith("exit ")]
if not exits:
    problems.append("the log has no exit status")
elif exits[-1] != "exit 0":
    problems.append(f"KLayout ended with {exits[-1]} (124 is a time-out)")
for line in log:
    if "ERROR" in line or "Error" in line:
        problems.append(f"the log says {line.strip()!r}")

# Markers by rule
try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL {args.report}: {error}")
if root.tag != "report-database":
    sys.exit(f"FAIL {args.report} is not a KLayout report database")

categories = {category.findtext("name") for category in root.iter("category")}
missing = [rule for rule in args.rules.split(",") if rule not in categories]
if missing:
    problems.append(f"the report has no category for {', '.join(missing)}")

markers = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
for rule, count in sorted(markers.items()):
    print(f"{rule}: {count} markers")
    problems.append(f"{count} markers of {rule}")
print(f"{sum(markers.values())} markers in {len(categories)} rule categories of {args.report}")

if problems:
    for problem in problems:
        print(f"FAIL {problem}")
    sys.exit(1)
print("PASS")
