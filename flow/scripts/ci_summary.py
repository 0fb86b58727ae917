#!/usr/bin/env python3
"""Summarize the CI steps' exit codes and fail on any miss."""

import sys
from pathlib import Path

folder = Path(sys.argv[1])
expected = sys.argv[2:]
codes = {}
for line in (folder / "tally").read_text().splitlines() if (folder / "tally").exists() else []:
    name, code = line.split()
    codes[name] = int(code)

passed = failed = 0
for name in expected:
    code = codes.get(name)
    if code == 0:
        passed += 1
        print(f"PASS {name}")
        continue
    failed += 1
    print(f"FAIL {name}: " + ("no result" if code is None else f"exit {code}, see {folder}/{name}.log"))
    log = folder / f"{name}.log"
    if log.exists():
        print("\n".join("    " + line for line in log.read_text(errors="replace").splitlines()[-15:]))

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
