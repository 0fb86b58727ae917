# Hand-off inputs against sign-off's run, and the manifest of a level's hand-off folder

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL sign-off's report {path} does not read: {error}")


# Inputs
# Every input must exist, sign-off's run must have passed or be open, and each database,
# GDS and partition view that sign-off read must be the file that we hand
# off. The report names them as build/..., which we map to the build folder
# in use.
def check_inputs(args):
    missing = [path for path in args.files + [args.report] if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL missing input {path}")
    if missing:
        sys.exit(f"FAIL {len(missing)} hand-off inputs of {args.level} are missing")

    report = read_report(args.report)
    failures = []
    # An open run (every failure on the pending list) is handed off with its
    # verdict in the manifest, so that a release can be cut from the best
    # layout that is not signed off.
    if report.get("verdict") == "OPEN":
        print(f"NOTE sign-off's verdict for {args.level} is OPEN: the hand-off is not signed off")
    elif report.get("verdict") != "PASS":
        failures.append(f"sign-off's verdict is {report.get('verdict')!r}, not PASS or OPEN")
    judged = report.get("inputs", {})
    compared = 0
    for path in args.files:
        relative = os.path.relpath(path, args.build)
        key = f"build/{relative}"
        if key not in judged:
            continue
        compared += 1
        if sha256(path) != judged[key]:
            failures.append(f"{path} is not the file that sign-off judged as {key}")
    if compared == 0:
        failures.append(f"none of the inputs appears among sign-off's inputs in {args.report}")
    for spef in args.spef:
        with open(spef) as handle:
            header = handle.read(4096)
        if f'*DESIGN "{args.level}"' not in header:
            failures.append(f"{spef} is not an extraction of {args.level}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"FAIL the hand-off inputs of {args.level} do not match sign-off's run")
    print(f"PASS {len(args.files)} inputs of {args.level}, {compared} of them as sign-off judged them, "
          f"verdict {report['verdict']}")


def git_commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], check=True,
                              capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"FAIL no git commit: {error}")


def shown(path, build):
    relative = os.path.relpath(path, build)
    return path if relative.startswith("..") else f"build/{relative}"


def write_manifest(args):
    report = read_report(args.report)
    finished = datetime.datetime.fromtimestamp(os.path.getmtime(args.report), datetime.timezone.utc)
    run = (f"{shown(args.report, args.build)} {report.get('verdict')}, "
           f"signoff {report.get('version')}, {finished:%Y-%m-%d %H:%M} UTC, sha256 {sha256(args.report)[:16]}")
    commit = git_commit()

    sources = dict(pair.split("=", 1) for pair in args.source)
    names = sorted(name for name in os.listdir(args.folder)
                   if name != "manifest.tsv" and os.path.isfile(os.path.join(args.folder, name)))
    unlisted = [name for name in names if name not in sources]
    absent = [name for name in sources if name not in names]
    if unlisted or absent:
        sys.exit(f"FAIL manifest of {args.folder}: files without a source {unlisted}, sources without a file {absent}")

    with open(os.path.join(args.folder, "manifest.tsv"), "w") as handle:
        handle.write("file\tsha256\tbytes\tsource\tcommit\tsignoff_run\n")
        for name in names:
            path = os.path.join(args.folder, name)
            source = " ".join(shown(part, args.build) for part in sources[name].split("+"))
            handle.write(f"{name}\t{sha256(path)}\t{os.path.getsize(path)}\t{source}\t{commit}\t{run}\n")
    print(f"wrote {args.folder}/manifest.tsv: {len(names)} files, commit {commit}, {run}")


parser = argparse.ArgumentParser(description="Hand-off inputs and manifest.")
parser.add_argument("--level", required=True)
parser.add_argument("--build", required=True, help="the build folder that the report's build/ paths name")
parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
commands = parser.add_subparsers(dest="command", required=True)
inputs = commands.add_parser("inputs")
inputs.add_argument("--spef", nargs="*", default=[])
inputs.add_argument("files", nargs="+")
inputs.set_defaults(run=check_inputs)
manifest = commands.add_parser("manifest")
manifest.add_argument("--folder", required=True)
manifest.add_argument("source", nargs="+", help="FILE=SOURCE[+SOURCE...] for every file in the folder")
manifest.set_defaults(run=write_manifest)
args = parser.parse_args()
args.run(args)
