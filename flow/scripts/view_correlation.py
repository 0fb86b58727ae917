#!/usr/bin/env python3
"""Compare the partition's Liberty views with flat timing, pin by pin."""

import argparse
import csv
import statistics
import sys


def load(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"FAIL {error}")
    needed = {"pin", "direction", "setup", "setup_from", "setup_to", "hold", "hold_from", "hold_to"}
    if not rows or not needed <= set(rows[0]):
        sys.exit(f"FAIL {path} has no rows with the columns {', '.join(sorted(needed))}")
    return {row["pin"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "VIEW"), required=True)
    parser.add_argument("--limit", type=float, required=True, help="most optimism allowed at a pin, ns")
    args = parser.parse_args()
    optimistic = []
    pessimistic = None

    print("| Corner | Check | Pin direction | Path ends | Pins | View minus flat, min / mean / max (ns) | Pins over the limit | Worst flat slack (ns) |")
    print("|---|---|---|---|---|---|---|---|")
    for name, flat_path, view_path in args.corner:
        flat = load(flat_path)
        view = load(view_path)
        # The view adds its supply pins, which have no timing.
        extra = sorted(pin for pin in set(view) - set(flat) if not pin.endswith(("/VDD", "/VSS")))
        missing = sorted(set(flat) - set(view))
        if extra or missing:
            sys.exit(f"FAIL {name}: pins only in the view: {extra[:5]}, only flat: {missing[:5]}")
        timed = sum(1 for row in flat.values() if row["setup"] or row["hold"])
        if timed == 0:
            sys.exit(f"FAIL {name}: no pin is timed")
        for check in ("setup", "hold"):
            for direction in ("input", "output"):
                groups = {"port": [], "register": []}
                for pin, row in flat.items():
                    if row["direction"] != direction:
                        continue
                    if (row[check] == "") != (view[pin][check] == ""):
                        sys.exit(f"FAIL {name}: {pin} has a {check} path on one side only")
                    if row[check] == "":
                        continue
                    ends = (row[f"{check}_from"], row[f"{check}_to"], view[pin][f"{check}_from"], view[pin][f"{check}_to"])
                    kind = "port" if any("/" not in end for end in ends) else "register"
                    groups[kind].append((float(view[pin][check]) - float(row[check]), float(row[check]), pin))
                # Budgets at top-level ports hang on a register that the SDC
                # picks by timing in each session, so those paths stand apart.
                for kind, rows in groups.items():
                    if not rows:
                        continue
                    diffs = [diff for diff, _, _ in rows]
                    worst = min(rows, key=lambda row: row[1])
                    for diff, _, pin in rows:
                        if diff > args.limit + 5e-5:
                            optimistic.append((diff, name, check, pin))
                        if pessimistic is None or diff < pessimistic[0]:
                            pessimistic = (diff, name, check, pin)
                    print(f"| {name} | {check} | {direction} | {kind} | {len(rows)} | "
                          f"{min(diffs):+.3f} / {statistics.mean(diffs):+.3f} / {max(diffs):+.3f} | "
                          f"{sum(1 for diff in diffs if diff > args.limit + 5e-5)} | {worst[1]:+.3f} ({worst[2]}) |")

    print()
    print(f"Largest pessimism: the view reads {-pessimistic[0] * 1000:.1f} ps less slack than flat "
          f"({pessimistic[1]} {pessimistic[2]}, {pessimistic[3]}).")
    if optimistic:
        diff, name, check, pin = max(optimistic)
        print(f"FAIL {len(optimistic)} pin checks read more than {args.limit * 1000:.0f} ps optimistic, "
              f"the worst {diff * 1000:.1f} ps ({name} {check}, {pin})")
        sys.exit(1)
    print(f"PASS no pin reads more than {args.limit * 1000:.0f} ps more slack on the view than flat")


if __name__ == "__main__":
    main()
