#!/usr/bin/env python3
"""Fail on any instance whose master is off the approved cell list."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify"}


def netlist_instances(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    instances = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(",
                         statement, flags=re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        statement_head = statement.lstrip()
        if statement_head.startswith("module"):
            continue
        instances.append((match.group(2), match.group(1)))
    return [(name, master) for name, master in instances if master not in modules]


def database_instances(path):
    # OpenDB is only importable inside OpenROAD's Python, so this script runs
    # itself there to list the database.
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", __file__, "--list-database", path],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        sys.exit(f"error: OpenROAD could not read {path}:\n{result.stderr}")
    instances = []
    for line in result.stdout.splitlines():
        if line.startswith("instance "):
            _, name, master = line.split()
            instances.append((name, master))
    return instances


def list_database(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    for inst in db.getChip().getBlock().getInsts():
        print(f"instance {inst.getName()} {inst.getMaster().getName()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", metavar="NETLIST_OR_ODB")
    parser.add_argument("--approved", default="build/kit/approved_cells.txt")
    parser.add_argument("--allow", action="append", default=["RM_IHPSG13_*", "channel_group"],
                        help="masters allowed besides the list (SRAM macros, hardened blocks)")
    parser.add_argument("--list-database", action="store_true", help=argparse.SUPPRESS)
    options = parser.parse_args()
    if options.list_database:
        list_database(options.designs[0])
        return

    approved = set(Path(options.approved).read_text().split())
    if not approved:
        sys.exit(f"error: {options.approved} is empty")

    failed = False
    for design in options.designs:
        if design.endswith(".odb"):
            instances = database_instances(design)
        else:
            instances = netlist_instances(design)
        if not instances:
            sys.exit(f"error: no instance found in {design}")
        off_list = [(name, master) for name, master in instances
                    if master not in approved
                    and not any(fnmatch.fnmatchcase(master, pattern) for pattern in options.allow)]
        masters = Counter(master for _, master in instances)
        print(f"{design}: {len(instances)} instances of {len(masters)} masters")
        if off_list:
            failed = True
            print(f"FAIL {design}: {len(off_list)} instances off the approved list")
            for name, master in off_list:
                print(f"  {name} {master}")
    if failed:
        sys.exit(1)
    print("PASS every instance is on the approved list")


if __name__ == "__main__":
    main()
