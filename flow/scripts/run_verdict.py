#!/usr/bin/env python3
"""Pass or fail one run of a bench or of a timing script from its log."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--expect", required=True, help="the bench's last line when it passes")
parser.add_argument("--require", action="append", default=[], help="a pattern that some line must match")
parser.add_argument("log")
args = parser.parse_args()

try:
    lines = open(args.log, errors="replace").read().splitlines()
except OSError as error:
    sys.exit(f"FAIL {error}")

# Simulator lines
# Verilator closes a run with lines that start with "- ", Icarus with its
# $finish line, and the make rule appends the exit status. We skip all three
# to find the bench's own last line.
status = re.compile(r"exit \d+")
simulator = re.compile(r"- |\S+: \$finish called at ")
problems = []

exits = [line for line in lines if status.fullmatch(line)]
if not exits:
    problems.append("the log has no exit status")
elif exits[-1] != "exit 0":
    problems.append(f"the run ended with {exits[-1]} (124 is a time-out)")

for line in lines:
    if re.search(r"\bFAIL\b|%Error|%Fatal|Assertion failed|failed assertion|^ERROR|^Error|^FATAL|\bsorry\b", line):
        problems.append(f"the log says {line.strip()!r}")

words = [line.strip() for line in lines if line.strip() and not status.fullmatch(line) and not simulator.match(line)]
if not words or words[-1] != args.expect:
    problems.append(f"the last line is {words[-1] if words else 'missing'!r}, not {args.expect}")

for pattern in args.require:
    if not any(re.search(pattern, line) for line in lines):
        problems.append(f"no line matches {pattern!r}")

for line in lines:
    if line.startswith("FIGURE "):
        print(line)

if problems:
    for problem in problems[:12]:
        print(f"FAIL {args.log}: {problem}")
    sys.exit(1)
print(f"PASS {args.log}: {args.expect}")
