#!/usr/bin/env python3
"""Compare the port traces of two benches over every run of a design's bench."""

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run(bench, plusargs, period, trace, log, timeout):
    try:
        with log.open("w") as out:
            result = subprocess.run([bench, *plusargs.split(), f"+period_ns={period}", f"+trace={trace}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        return result.returncode
    except subprocess.TimeoutExpired:
        return "time-out"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True, help="bench of the RTL")
    parser.add_argument("--changed", required=True, help="bench of the changed copy")
    parser.add_argument("--period", default="7.27")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    runs = json.loads(Path(args.design).read_text())["bench"]["plusargs"]
    if not runs:
        sys.exit(f"FAIL {args.design} lists no runs")

    problems = []
    for number, plusargs in enumerate(runs, 1):
        name = plusargs.split()[0]
        traces = {side: out / f"{side}_{number}.trace" for side in ("reference", "changed")}
        logs = {side: out / f"{side}_{number}.log" for side in ("reference", "changed")}
        benches = {"reference": args.reference, "changed": args.changed}
        with ThreadPoolExecutor(2) as pool:
            status = dict(zip(benches, pool.map(
                lambda side: run(benches[side], plusargs, args.period, traces[side], logs[side], args.timeout), benches)))

        # The reference must pass. The changed copy may fail its checks, as
        # long as it leaves a trace to compare.
        if status["reference"] != 0 or "BENCH PASS" not in logs["reference"].read_text(errors="replace"):
            problems.append(f"run {number} ({name}): the reference did not pass (exit {status['reference']})")
            continue
        if status["changed"] == "time-out":
            problems.append(f"run {number} ({name}): the changed copy timed out")
            continue
        reference = traces["reference"].read_text().splitlines()
        changed = traces["changed"].read_text().splitlines() if traces["changed"].exists() else []
        if not reference:
            problems.append(f"run {number} ({name}): empty trace")
            continue
        for cycle, (left, right) in enumerate(zip(reference, changed)):
            if left != right:
                problems.append(f"run {number} ({name}): ports differ in cycle {cycle}: {left} against {right}")
                break
        else:
            if len(reference) != len(changed):
                problems.append(f"run {number} ({name}): the changed copy stopped after {len(changed)} of {len(reference)} cycles")
                continue
            print(f"run {number} ({name}): {len(reference)} cycles, every port equal")

    for problem in problems:
        print(problem)
    if problems:
        sys.exit(f"FAIL {len(problems)} of {len(runs)} runs")
    print(f"PASS every port equal in all {len(runs)} runs")


if __name__ == "__main__":
    main()
