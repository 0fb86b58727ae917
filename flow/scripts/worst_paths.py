#!/usr/bin/env python3
"""Worst setup and hold path per mode and corner from a sign-off report.

Reads the sign-off command's report.json and prints an RST list-table for a
run record: one row per setup and hold item of its slack check (register
paths, and output paths where the report has them), with the slack and the
path's two ends. A second table splits the scan mode's register paths into
those from scan_en, the shift paths into scan inputs, and the capture paths
(everything else), from the per-endpoint slacks beside the report. Fails
where the report has no slack check, a mode or corner lacks its setup or hold
item, an item's text or an endpoint line does not parse, or the scan mode has
no path from scan_en or no capture path at a corner.
"""

import argparse
import csv
import json
import os
import re
import sys

ITEM = re.compile(r"^(setup|hold|output_setup|output_hold)/([^/]+)/([^/]+)$")
KINDS = ("setup", "hold", "output_setup", "output_hold")
# A failing item adds how many endpoints miss ("; 9 of 10898 endpoints miss, ...").
TEXT = re.compile(r"^(-?[0-9.]+) ns \(at least [-0-9.]+\), (\S+) to (\S+?)(?:; \d+ of \d+ endpoints miss.*)?$")
CORNERS = {"slow": 0, "typ": 1, "fast": 2}


REGISTER_PINS = {"D", "Q", "QN", "CLK", "SCD", "SCE", "RESET_B", "SET_B"}


def pin_owner(pin):
    """A register's name for its own pins (without the synthesis suffix); a
    macro pin or a port as it stands."""
    owner, _, last = pin.rpartition("/")
    if owner and last in REGISTER_PINS:
        return re.sub(r"\$_[A-Z0-9_]+_$", "", owner)
    return pin


SCAN_KINDS = ("scan enable", "capture", "shift")


def scan_kind(endpoint, startpoint):
    if startpoint == "scan_en":
        return "scan enable"
    if endpoint.rpartition("/")[2] == "SCD":
        return "shift"
    return "capture"


def scan_paths(report, mode, corners):
    """Worst setup and hold slack of each scan kind at each corner, from the
    endpoint slacks that sign-off writes to timing/MODE/CORNER/sta.tsv."""
    worst = {}
    for corner in corners:
        path = os.path.join(os.path.dirname(os.path.abspath(report)), "timing", mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            sys.exit(f"error: no endpoint slacks for mode {mode} at {corner}: {path} is missing")
        with open(path, newline="") as handle:
            for number, row in enumerate(csv.reader(handle, delimiter="\t"), start=1):
                if not row or row[0] != "slack":
                    continue
                if len(row) != 7:
                    sys.exit(f"error: {path}:{number} does not parse: {row!r}")
                _, _, check, _, value, endpoint, startpoint = row
                if check not in ("setup", "hold"):
                    continue
                try:
                    slack = float(value)
                except ValueError:
                    sys.exit(f"error: {path}:{number} has no slack: {value!r}")
                key = (scan_kind(endpoint, startpoint), check, corner)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, startpoint, endpoint)
        for kind in ("scan enable", "capture"):
            for check in ("setup", "hold"):
                if (kind, check, corner) not in worst:
                    sys.exit(f"error: no {kind} {check} path in mode {mode} at {corner}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="build/signoff/NAME/report.json")
    parser.add_argument("--scan-mode", default="shift", help="the mode that times scan_en (default: shift)")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    slack = report.get("checks", {}).get("slack")
    if not isinstance(slack, dict) or not slack.get("items"):
        sys.exit(f"error: {args.report} has no slack check with items")
    rows = {}
    modes = set()
    corners = set()
    for item in slack["items"]:
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        kind, mode, corner = match.groups()
        text = TEXT.match(item.get("text", ""))
        if not text:
            sys.exit(f"error: cannot parse the text of {item['name']}: {item.get('text')!r}")
        value, start, end = text.groups()
        modes.add(mode)
        corners.add(corner)
        rows[(mode, corner, kind)] = (float(value), start, end, item.get("status"))
    if not rows:
        sys.exit(f"error: {args.report} has no setup or hold item")
    for mode in modes:
        for corner in corners:
            for kind in ("setup", "hold"):
                if (mode, corner, kind) not in rows:
                    sys.exit(f"error: no {kind} item for mode {mode} at {corner}")

    if args.scan_mode not in modes:
        sys.exit(f"error: {args.report} has no mode {args.scan_mode}")

    def corner_order(corner):
        return next((rank for key, rank in CORNERS.items() if corner.startswith(key)), 9)

    scan = scan_paths(args.report, args.scan_mode, sorted(corners, key=corner_order))

    print(f".. Generated by flow/scripts/worst_paths.py from {args.report}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Check")
    print("     - Slack, ns")
    print("     - Path")
    for mode in sorted(modes, key=lambda m: (m != "func", m)):
        for corner in sorted(corners, key=corner_order):
            for kind in KINDS:
                if (mode, corner, kind) not in rows:
                    continue
                value, start, end, status = rows[(mode, corner, kind)]
                short = corner.split("_")[0]
                flag = "" if status == "pass" else f" ({status})"
                print(f"   * - {kind.replace('_', ' ')}, {mode}, {short}")
                print(f"     - {value:+.3f}{flag}")
                print(f"     - ``{pin_owner(start)}`` to ``{pin_owner(end)}``")

    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - Check, {args.scan_mode} mode")
    print("     - Slack, ns")
    print("     - Path")
    for kind in SCAN_KINDS:
        for check in ("setup", "hold"):
            for corner in sorted(corners, key=corner_order):
                if (kind, check, corner) not in scan:
                    continue
                value, start, end = scan[(kind, check, corner)]
                flag = "" if value >= 0 else " (fail)"
                print(f"   * - {kind} {check}, {corner.split('_')[0]}")
                print(f"     - {value:+.3f}{flag}")
                print(f"     - ``{pin_owner(start)}`` to ``{end}``")


if __name__ == "__main__":
    main()
