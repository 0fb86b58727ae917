#!/usr/bin/env python3
"""Prove that a mutant of one RTL module changes none of its outputs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--find", required=True, help="text of the original line")
    parser.add_argument("--replace", required=True, help="text of the mutated line")
    parser.add_argument("--steps", type=int, default=80, help="longest induction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.rtl).read_text()
    if text.count(args.find) != 1:
        sys.exit(f"FAIL '{args.find}' occurs {text.count(args.find)} times in {args.rtl}, not once")
    mutant_top = f"{args.top}_mutant"
    mutated, renamed = re.subn(rf"^module {re.escape(args.top)}\b", f"module {mutant_top}", text.replace(args.find, args.replace), flags=re.M)
    if renamed != 1:
        sys.exit(f"FAIL module {args.top} not found once in {args.rtl}")
    (out / "mutant.sv").write_text(mutated)

    # Both designs as one miter, asynchronous resets as synchronous ones, and
    # induction from an all-zero start
    script = out / "proof.ys"
    script.write_text(
        f"read_slang {args.rtl} {out / 'mutant.sv'} --top {args.top} --top {mutant_top}\n"
        "proc\n"
        "async2sync\n"
        "opt_clean\n"
        f"miter -equiv -flatten -make_outputs {args.top} {mutant_top} miter\n"
        "hierarchy -top miter\n"
        f"sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps {args.steps} miter\n")
    log = out / "proof.log"
    try:
        result = subprocess.run(["yosys", "-s", str(script)], stdout=log.open("w"), stderr=subprocess.STDOUT, timeout=1200)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL the proof of {args.top} timed out, log in {log}")
    proven = re.search(r"Induction step proven: SUCCESS!", log.read_text())
    if result.returncode != 0 or not proven:
        sys.exit(f"FAIL {args.top}: the mutant is not proved equivalent (exit {result.returncode}), log in {log}")
    print(f"PASS {args.top}: '{args.replace}' changes no output")


if __name__ == "__main__":
    main()
