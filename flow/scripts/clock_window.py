#!/usr/bin/env python3
"""Tolerated lag of axi_aclk behind clk, by run, against the required window."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--required", nargs=2, type=float, metavar=("EARLY", "LATE"), required=True)
parser.add_argument("--run", action="append", default=[], help="REVISION:MODE:CORNER=result.tsv")
parser.add_argument("--source", default="", help="what was timed, for the table's heading")
parser.add_argument("--out", required=True)
args = parser.parse_args()

early_required, late_required = args.required
if early_required > late_required:
    sys.exit(f"FAIL the required window {early_required} to {late_required} ns is empty")
if not args.run:
    sys.exit("FAIL no run was given")

# Results
runs = {}
for entry in args.run:
    name, _, path = entry.partition("=")
    runs[name] = path

rows = []
problems = []
for name, path in runs.items():
    if name.count(":") != 2:
        problems.append(f"{name}: not REVISION:MODE:CORNER")
        continue
    revision, mode, corner = name.split(":")
    edges = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        lines = None
    if lines is None:
        problems.append(f"{name}: no result in {path}")
        rows.append([revision, mode, corner, "", "", "", "", "incomplete"])
        continue
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("early", "late"):
            problems.append(f"{name}: unparsed line {line!r} in {path}")
            continue
        try:
            edges[fields[0]] = (float(fields[1]), fields[2])
        except ValueError:
            problems.append(f"{name}: unparsed edge {fields[1]!r} in {path}")
    if set(edges) != {"early", "late"}:
        problems.append(f"{name}: no result for the {' and '.join(sorted({'early', 'late'} - set(edges)))} edge in {path}")
        rows.append([revision, mode, corner, "", "", "", "", "incomplete"])
        continue
    (early, early_path), (late, late_path) = edges["early"], edges["late"]
    holds = early <= early_required and late >= late_required
    if not holds:
        problems.append(f"{name}: the tolerated window {early:.3f} to {late:.3f} ns does not hold "
                        f"the required {early_required:.3f} to {late_required:.3f} ns")
    rows.append([revision, mode, corner, f"{early:.3f}", early_path, f"{late:.3f}", late_path, "holds" if holds else "too narrow"])

# Table
header = ["liberty", "mode", "corner", "earliest_lag_ns", "limited_by", "latest_lag_ns", "limited_by", "required_window"]
with open(args.out, "w") as out:
    out.write(f"# lag of axi_aclk behind clk at the ports, required {early_required:.3f} to {late_required:.3f} ns"
              + (f", {args.source}" if args.source else "") + "\n")
    out.write("\t".join(header) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")

for row in rows:
    print(f"{row[0]:9} {row[1]:6} {row[2]:16} {row[3] or '-':>7} .. {row[5] or '-':>7} ns  {row[7]}")
    for label, path in (("early", row[4]), ("late", row[6])):
        if path:
            print(f"    {label}: {path}")
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(1)
print(f"PASS every run tolerates {early_required:.3f} to {late_required:.3f} ns")
