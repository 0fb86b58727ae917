# A written SDC stands alone and keeps every kind of constraint of the one that it came from

import argparse
import re
import sys

CONSTRAINTS = ["create_clock", "set_clock_uncertainty", "set_clock_latency", "set_propagated_clock",
               "set_timing_derate", "set_case_analysis", "set_driving_cell", "set_load",
               "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
               "set_false_path", "set_multicycle_path", "set_clock_groups"]
EXCEPTIONS = ["set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"]

parser = argparse.ArgumentParser(description="Check a hand-off SDC against its source.")
parser.add_argument("--source", required=True)
parser.add_argument("--written", required=True)
args = parser.parse_args()


def commands(path):
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


source = commands(args.source)
written = commands(args.written)
failures = []
if not written:
    sys.exit(f"FAIL {args.written} holds no commands")


def first_word(line):
    return line.split()[0]


def clocks(lines):
    found = {}
    for line in lines:
        if first_word(line) == "create_clock":
            name = re.search(r"-name\s+\{?(\w+)", line)
            period = re.search(r"-period\s+([0-9.]+)", line)
            if not name or not period:
                failures.append(f"create_clock line does not parse: {line}")
                continue
            found[name.group(1)] = float(period.group(1))
    return found


# Nothing from outside
# Object names may hold a '$' inside braces (yosys register names), so only
# the text outside braces is searched for variables.
for number, line in enumerate(written, start=1):
    bare = re.sub(r"\{[^{}]*\}", "{}", line)
    if first_word(line) in ("source", "read_sdc", "exec", "proc", "set", "foreach", "if"):
        failures.append(f"command {number} is {first_word(line)}: {line[:80]}")
    if "::env" in line or "env(" in line or "$" in bare:
        failures.append(f"command {number} reads a variable: {line[:80]}")
    if re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival::", line):
        failures.append(f"command {number} calls a helper: {line[:80]}")

# Clocks
source_clocks = clocks(source)
written_clocks = clocks(written)
for name, period in source_clocks.items():
    if name not in written_clocks:
        failures.append(f"clock {name} is not created")
    elif abs(written_clocks[name] - period) > 1e-4:
        failures.append(f"clock {name} has period {written_clocks[name]}, the source {period}")
for name in set(written_clocks) - set(source_clocks):
    failures.append(f"clock {name} is created and not in the source")

# Constraint kinds and exceptions
source_kinds = {first_word(line) for line in source}
written_kinds = {first_word(line) for line in written}
for kind in CONSTRAINTS:
    if kind in source_kinds and kind not in written_kinds:
        failures.append(f"the source has {kind} and the written file none")
for kind in EXCEPTIONS:
    before = sum(first_word(line) == kind for line in source)
    after = sum(first_word(line) == kind for line in written)
    if after < before:
        failures.append(f"{kind}: {before} in the source, {after} written")
if "set_propagated_clock" not in written_kinds:
    failures.append("no set_propagated_clock, so the clocks were written ideal")

unknown = sorted(written_kinds - set(CONSTRAINTS) - {"current_design"})
if unknown:
    failures.append(f"commands that this check does not know: {', '.join(unknown)}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"FAIL {args.written}: {len(failures)} problems")
counts = {kind: sum(first_word(line) == kind for line in written) for kind in CONSTRAINTS}
print(f"PASS {args.written} stands alone: clocks {', '.join(sorted(written_clocks))}, "
      + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count))
