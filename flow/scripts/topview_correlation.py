#!/usr/bin/env python3
"""Compare the top's hand-off view with flat timing, port by port."""

import argparse
import statistics
import sys

COLUMNS = ["port", "direction", "setup", "setup_clock", "hold", "hold_clock"]
BOUND = 0.010


def load(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(str(error))
        return {}
    if not lines or lines[0].split("\t") != COLUMNS:
        problems.append(f"{path} has no header {' '.join(COLUMNS)}")
        return {}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output") or fields[0] in rows:
                raise ValueError
            row = dict(zip(COLUMNS, fields))
            for check in ("setup", "hold"):
                row[check] = float(row[check]) if row[check] else None
        except ValueError:
            problems.append(f"{path}:{number}: cannot read '{line}'")
            continue
        rows[row["port"]] = row
    if not rows:
        problems.append(f"{path} holds no ports")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "FLAT", "VIEW"), required=True)
    parser.add_argument("--supplies", nargs="*", default=[], help="pins of the view that the netlist has no port for")
    args = parser.parse_args()

    problems = []
    optimistic = []
    table = []
    for name, flat_path, view_path in args.corner:
        flat = load(flat_path, problems)
        view = load(view_path, problems)
        if not flat or not view:
            continue
        # write_timing_model keeps the supply pins as untimed inputs.
        for port in args.supplies:
            if port in flat or port not in view or view[port]["setup"] is not None or view[port]["hold"] is not None:
                problems.append(f"{name}: supply {port} is flat, missing in the view or timed")
            view.pop(port, None)
        for port in sorted(set(flat) ^ set(view)):
            problems.append(f"{name}: {port} is only {'flat' if port in flat else 'in the view'}")
        for check in ("setup", "hold"):
            for direction in ("input", "output"):
                rows = []
                for port in sorted(set(flat) & set(view)):
                    if flat[port]["direction"] != direction:
                        continue
                    if view[port]["direction"] != direction:
                        problems.append(f"{name}: {port} is an {direction} flat, an {view[port]['direction']} in the view")
                        continue
                    flat_slack, view_slack = flat[port][check], view[port][check]
                    if (flat_slack is None) != (view_slack is None):
                        problems.append(f"{name}: {port} has a {check} path {'flat' if view_slack is None else 'in the view'} only")
                        continue
                    if flat_slack is None:
                        continue
                    rows.append((view_slack - flat_slack, port, flat_slack, view_slack))
                if not rows:
                    table.append(f"| {name} | {check} | {direction} | 0 | | | | |")
                    continue
                differences = [row[0] for row in rows]
                over = [row for row in rows if row[0] > BOUND]
                optimistic += [(name, check) + row for row in over]
                worst = max(rows)
                pessimistic = min(rows)
                table.append(f"| {name} | {check} | {direction} | {len(rows)} | {min(differences):+.3f} / "
                             f"{statistics.mean(differences):+.3f} / {max(differences):+.3f} | {len(over)} | "
                             f"{pessimistic[1]} ({pessimistic[0]:+.3f}) | {worst[1]} ({worst[0]:+.3f}) |")

    print("| Corner | Check | Direction | Ports | View minus flat, min / mean / max (ns) | Over 10 ps optimistic "
          "| Most pessimistic | Most optimistic |")
    print("|---|---|---|---|---|---|---|---|")
    print("\n".join(table))
    for name, check, difference, port, flat_slack, view_slack in sorted(optimistic, key=lambda row: -row[2])[:20]:
        print(f"optimistic {name} {check} {port}: view {view_slack:+.4f} ns, flat {flat_slack:+.4f} ns")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    if optimistic:
        print(f"FAIL {len(optimistic)} port checks read more than {BOUND * 1000:.0f} ps more slack in the view than flat")
        sys.exit(1)
    print(f"PASS no port reads more than {BOUND * 1000:.0f} ps more slack in the view than flat")


if __name__ == "__main__":
    main()
