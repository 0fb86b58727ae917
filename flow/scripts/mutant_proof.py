#!/usr/bin/env python3
"""Prove that a mutant of one RTL module changes none of its outputs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="file of the mutated module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="*", default=[], help="files of its submodules")
    parser.add_argument("--harness", help="module that holds both copies and asserts what they share")
    parser.add_argument("--find", action="append", required=True, help="text of the original line")
    parser.add_argument("--replace", action="append", required=True, help="text of the mutated line")
    parser.add_argument("--steps", type=int, default=80, help="longest induction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if len(args.find) != len(args.replace):
        sys.exit("FAIL each --find needs its --replace")

    # Edits in order, each on the text that the one before left
    text = Path(args.rtl).read_text()
    mutated = text
    for find, replace in zip(args.find, args.replace):
        if mutated.count(find) != 1:
            sys.exit(f"FAIL '{find}' occurs {mutated.count(find)} times in {args.rtl}, not once")
        mutated = mutated.replace(find, replace)
    mutant_top = f"{args.top}_mutant"
    mutated, renamed = re.subn(rf"^module {re.escape(args.top)}\b", f"module {mutant_top}", mutated, flags=re.M)
    if renamed != 1:
        sys.exit(f"FAIL module {args.top} not found once in {args.rtl}")
    (out / "mutant.sv").write_text(mutated)
    sources = " ".join([args.rtl, *args.files, str(out / "mutant.sv")])

    # Asynchronous resets as synchronous ones, and induction from an all-zero
    # start. Without a harness both copies form a miter on their outputs.
    if args.harness:
        harness_top = Path(args.harness).stem
        steps = (f"read_slang {sources} {args.harness} --top {harness_top}\n"
                 "proc\n"
                 "async2sync\n"
                 "flatten\n"
                 "opt_clean\n"
                 "select -assert-min 1 t:$assert\n"
                 f"sat -verify -tempinduct -prove-asserts -set-init-zero -seq 1 -maxsteps {args.steps} {harness_top}\n")
    else:
        steps = (f"read_slang {sources} --top {args.top} --top {mutant_top}\n"
                 "proc\n"
                 "async2sync\n"
                 "opt_clean\n"
                 f"miter -equiv -flatten -make_outputs {args.top} {mutant_top} miter\n"
                 "hierarchy -top miter\n"
                 f"sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps {args.steps} miter\n")
    script = out / "proof.ys"
    script.write_text(steps)
    log = out / "proof.log"
    try:
        result = subprocess.run(["yosys", "-s", str(script)], stdout=log.open("w"), stderr=subprocess.STDOUT, timeout=1200)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL the proof of {args.top} timed out, log in {log}")
    proven = re.search(r"Induction step proven: SUCCESS!", log.read_text())
    if result.returncode != 0 or not proven:
        sys.exit(f"FAIL {args.top}: the mutant is not proved equivalent (exit {result.returncode}), log in {log}")
    print(f"PASS {args.top}: '{args.replace[-1]}' changes no output")


if __name__ == "__main__":
    main()
