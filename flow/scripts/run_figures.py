#!/usr/bin/env python3
"""Collect the figures that the README and the integration notes quote from one build."""

import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("channel_group", "pen_processor")
PARTITION, TOP = LEVELS
FLAT_REVISIONS = ("kit", "platform")
FLAT_MODES = ("func", "shift")
FLAT_CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
CLOCK_REPORT_CORNERS = ("slow", "fast")
DISPLAY_PORTS = ("disp_pixel_in[0]", "disp_pixel_in[1]", "disp_pixel_in[99]",
                 "disp_pixel_out[0]", "disp_pixel_out[1]", "disp_pixel_out[99]",
                 "disp_vsync", "disp_hsync", "disp_de", "disp_rst_n", "disp_clk")
NUMBER = r"[-+]?\d+(?:\.\d+)?"
SCRIPTS = Path(__file__).resolve().parent


class Missing(Exception):
    pass


def need(value, message):
    if value is None or value == [] or value == {}:
        raise Missing(message)
    return value


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def search(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    return need(match, f"{where}: no line matches {pattern!r}")


def number(text):
    return float(text.replace(",", ""))


# Sign-off report of one level
def signoff_figures(build, level):
    path = build / "signoff" / level / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not JSON ({error})")
    figures = need(report.get("figures"), f"{path}: no figures")
    checks = need(report.get("checks"), f"{path}: no checks")

    def figure(name):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Missing(f"{path}: figure {name} is missing or not a number")
        return value

    def check(name):
        return need(checks.get(name), f"{path}: no {name} check")

    def item(check_name, item_name):
        for entry in check(check_name).get("items", []):
            if entry.get("name") == item_name:
                return entry
        raise Missing(f"{path}: the {check_name} check has no item {item_name}")

    statuses = [entry.get("status") for entry in checks.values()]
    result = {
        "report": f"signoff/{level}/report.json",
        "verdict": need(report.get("verdict"), f"{path}: no verdict"),
        "checks_passed": statuses.count("pass"),
        "checks_failed": statuses.count("fail"),
        "not_run": report.get("not_run", []),
    }
    for name in ("setup_slack_ns", "hold_slack_ns", "clock_slew_ps", "clock_skew_ns", "die_area_um2",
                 "die_width_um", "die_height_um", "synth_cells", "placed_cells", "registers",
                 "bench_frame_cycles", "power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"):
        result[name] = figure(name)

    # Static drop by supply
    for supply in ("VDD", "VSS"):
        text = item("ir", f"drop/{supply}").get("text", "")
        match = search(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at ", text, f"{path}: ir drop/{supply}")
        result[f"ir_drop_{supply}_pct"] = number(match.group(1))
        result[f"ir_drop_{supply}_mv"] = number(match.group(3))
        result["ir_drop_limit_pct"] = number(match.group(2))
    notes = " ".join(check("ir").get("notes", []))
    for supply in ("VDD", "VSS"):
        match = search(rf"{supply} over its (\d+) pin shapes on (\w+)", notes, f"{path}: ir notes")
        result[f"{supply}_pin_shapes"] = int(match.group(1))
        result[f"{supply}_pin_layer"] = match.group(2)

    # Pass or fail of the physical checks
    for name in ("drc", "lvs", "antenna", "ir", "power", "clocks", "mutants"):
        result[f"{name}_status"] = need(check(name).get("status"), f"{path}: the {name} check has no status")

    # Mutants caught of those drawn
    for kind in ("all", "control"):
        text = item("mutants", kind).get("text", "")
        match = search(r"(\d+) of (\d+) caught", text, f"{path}: mutants {kind}")
        result[f"mutants_{kind}_caught"] = int(match.group(1))
        result[f"mutants_{kind}_drawn"] = int(match.group(2))

    power_notes = " ".join(check("power").get("notes", []))
    match = re.search(rf"each {PARTITION} counts with the ({NUMBER}) mW of its own run", power_notes)
    if match:
        result["partition_power_counted_mw"] = number(match.group(1))
    return result


# Flat timing of both levels
def flat_figures(build, revision):
    result = {"setup_slack_ns": None, "hold_slack_ns": None, "verdict": "PASS", "corners": {}}
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            path = build / "checks" / "flat" / revision / f"{mode}_{corner}.log"
            text = read_text(path)
            exits = re.findall(r"^exit (\d+)$", text, re.M)
            need(exits, f"{path}: no exit status, so the run did not finish")
            verdicts = re.findall(r"^(PASS|FAIL)\b", text, re.M)
            need(verdicts, f"{path}: no PASS or FAIL line")
            if exits[-1] != "0" or verdicts[-1] != "PASS":
                result["verdict"] = "FAIL"
            match = search(rf"^worst setup slack ({NUMBER}) ns, worst hold slack ({NUMBER}) ns$", text,
                           str(path), re.M)
            setup, hold = number(match.group(1)), number(match.group(2))
            result["setup_slack_ns"] = setup if result["setup_slack_ns"] is None else min(result["setup_slack_ns"], setup)
            result["hold_slack_ns"] = hold if result["hold_slack_ns"] is None else min(result["hold_slack_ns"], hold)
            if mode != "func":
                continue

            # Partition port registers against the core registers
            match = search(rf"^core registers: (\d+), clock at ({NUMBER}) to ({NUMBER}) ns, mean ({NUMBER}) ns$",
                           text, str(path), re.M)
            corner_figures = {"core_registers": int(match.group(1)), "core_mean_ns": number(match.group(4))}
            offsets = re.findall(rf"^(u_group\d+) port registers: \d+, clock at .* ns, ({NUMBER}) ns from the core's mean$",
                                 text, re.M)
            corner_figures["port_register_offsets_ns"] = {name: number(value) for name, value in
                                                          need(offsets, f"{path}: no partition port register lines")}

            # AXI window, hold at each end
            holds = re.findall(rf"^axi_aclk ({NUMBER}) ns after clk: hold slack ({NUMBER}) ns from (\w+) to (\w+)$",
                               text, re.M)
            need(len(holds) == 4 or None, f"{path}: expected four AXI window hold lines, found {len(holds)}")
            corner_figures["axi_window_hold_ns"] = {f"{late} late, {start} to {end}": number(slack)
                                                    for late, slack, start, end in holds}
            result["corners"][corner] = corner_figures
    return result


# The top's clock report after the clock tree stage
def clock_report_figures(build):
    result = {}
    for corner in CLOCK_REPORT_CORNERS:
        path = build / TOP / "reports" / f"clock_{corner}.rpt"
        text = read_text(path)
        trees = {}
        for clock, registers, low, mean, high, skew in re.findall(
                rf"^(\w+)\s+{corner}\s+(\d+) registers\s+latency min ({NUMBER}) mean ({NUMBER}) max ({NUMBER})\s+skew ({NUMBER}) ns$",
                text, re.M):
            trees[clock] = {"registers": int(registers), "min_ns": number(low), "mean_ns": number(mean),
                            "max_ns": number(high), "skew_ns": number(skew)}
        for clock in ("clk", "axi_aclk", "disp_clk"):
            need(trees.get(clock), f"{path}: no latency line for {clock}")
        partitions = {}
        for pin, arrival, port_registers, offset in re.findall(
                rf"^(u_group\d+)/clk\s+pin ({NUMBER}) \+ port registers ({NUMBER}) = {NUMBER} ns, ({NUMBER}) ns from",
                text, re.M):
            partitions[pin] = {"pin_ns": number(arrival), "port_registers_ns": number(port_registers),
                               "offset_ns": number(offset)}
        need(partitions, f"{path}: no partition clock lines")
        result[corner] = {"trees": trees, "partitions": partitions}
    return result


# Antennas by process step, and the antenna stage's diodes
def antenna_figures(build, level, rules):
    log = build / "checks" / "antenna" / level / "antenna.log"
    report = build / "checks" / "antenna" / level / "antenna.lyrdb"
    run = subprocess.run([sys.executable, str(SCRIPTS / "antenna_report.py"), "--log", str(log), "--rules", rules,
                          str(report)], capture_output=True, text=True, timeout=600)
    if run.returncode not in (0, 1):
        raise Missing(f"antenna_report.py cannot judge {report}: {run.stdout.strip()} {run.stderr.strip()}")
    match = search(r"^(\d+) markers in \d+ rule categories", run.stdout, f"antenna_report.py on {report}", re.M)
    stage_log = build / level / "logs" / {"channel_group": "15_antenna.log", "pen_processor": "15_antenna.log"}[level]
    stage = read_text(stage_log)
    search(r"the strict antenna deck passes after \d+ rounds", stage, str(stage_log))
    return {"strict_antenna_markers": int(match.group(1)),
            "antenna_stage_diodes": len(re.findall(r"\bstrict_diode_\d+ on ", stage))}


# Approved cell list on the final netlists
# make own-checks keeps no log of this check, so it is run again here on the
# build's netlists, which takes about a second.
def approved_figures(build):
    log = build / "kit" / "approved_cells.log"
    text = read_text(log)
    removed = search(r"^Removed (\d+) of (\d+) cells", text, str(log), re.M)
    approved = search(r"^Approved (\d+) cells", text, str(log), re.M)
    result = {"checked_by": "check_cells.py, run by run_figures.py on the final netlists",
              "kit": {"approved": int(approved.group(1)), "removed": int(removed.group(1)),
                      "total": int(removed.group(2))}}
    netlists = [build / level / "final.v" for level in LEVELS]
    run = subprocess.run([sys.executable, str(SCRIPTS / "check_cells.py"), "--approved",
                          str(build / "kit" / "approved_cells.txt")] + [str(path) for path in netlists],
                         capture_output=True, text=True, timeout=600)
    for level, path in zip(LEVELS, netlists):
        match = search(rf"^{re.escape(str(path))}: (\d+) instances of \d+ masters$", run.stdout,
                       f"check_cells.py on {path} ({run.stderr.strip()})", re.M)
        off = re.search(rf"^FAIL {re.escape(str(path))}: (\d+) instances off", run.stdout, re.M)
        result[level] = {"instances": int(match.group(1)), "off_list": int(off.group(1)) if off else 0}
    if run.returncode not in (0, 1):
        raise Missing(f"check_cells.py ended with status {run.returncode}: {run.stderr.strip()}")
    return result


def instance_count(build, level, master_pattern):
    path = build / level / "final.v"
    return len(re.findall(rf"^\s*{master_pattern}\s+\S+\s*\(", read_text(path), re.M))


# Clock tree path arcs of the slow hand-off views
def clock_arc_figures(build, level):
    path = build / "handoff" / level / f"{level}_slow.lib"
    text = read_text(path)
    arcs = {}
    for pin, body in re.findall(r'pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
        for kind, rise, fall in re.findall(
                rf"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"({NUMBER})\"\);\s*\}}"
                rf"\s*cell_fall\(scalar\) \{{\s*values\(\"({NUMBER})\"\);", body):
            arcs.setdefault(pin, {})[f"{kind}_rise_ns"] = number(rise)
            arcs[pin][f"{kind}_fall_ns"] = number(fall)
    need(arcs.get("clk") and len(arcs["clk"]) == 4 or None, f"{path}: no min and max clock tree path arcs on clk")
    return {"liberty": str(path.relative_to(build)), "arcs": arcs}


# Scan chains: flops of the partition's chains, the top's flops after them
def scan_figures(build):
    path = build / PARTITION / "scan_chains.txt"
    partition = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            raise Missing(f"{path}: unparsed line {line!r}")
        partition[int(fields[0])] = partition.get(int(fields[0]), 0) + 1
    need(partition, f"{path}: no chain")
    log = build / TOP / "logs" / "7_scan_stitch.log"
    top = {int(chain): int(flops) for chain, flops in
           re.findall(r"chain (\d+): (\d+) top flops after ", read_text(log))}
    need(top, f"{log}: no chain lines")
    return {"partition_chain_flops": [partition[chain] for chain in sorted(partition)],
            "top_chain_flops": [top[chain] for chain in sorted(top)]}


# Display bus pins of the top
def display_pin_figures(build):
    path = build / "handoff" / TOP / "pins.csv"
    lines = [line for line in read_text(path).splitlines() if not line.startswith("#")]
    rows = {row["port"]: row for row in csv.DictReader(lines)}
    result = {}
    for port in DISPLAY_PORTS:
        row = need(rows.get(port), f"{path}: no row for {port}")
        try:
            result[port] = {"edge": row["edge"], "layer": row["layer"], "position_um": number(row["position_um"])}
        except (KeyError, ValueError):
            raise Missing(f"{path}: unparsed row for {port}")
    return result


def handoff_commit(build):
    commits = set()
    for level in LEVELS:
        path = build / "handoff" / level / "manifest.tsv"
        rows = list(csv.DictReader(read_text(path).splitlines(), delimiter="\t"))
        need(rows, f"{path}: no rows")
        commits |= {row.get("commit") for row in rows}
    if len(commits) != 1 or None in commits or "" in commits:
        raise Missing(f"the hand-off manifests name {len(commits)} commits, not one")
    return commits.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--run", required=True, help="run number of the records, e.g. 016")
    parser.add_argument("--release", required=True, help="release that the run made, e.g. 1.2")
    parser.add_argument("--antenna-rules", required=True, help="rule names that the antenna report must hold")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    if not re.fullmatch(r"\d{3}", options.run):
        sys.exit(f"error: run {options.run!r} is not a three-digit run number")
    build = options.build.resolve()

    figures = {
        "generated": f"by flow/scripts/run_figures.py from the build of run {options.run}; do not edit",
        "run": options.run,
        "release": options.release,
        "levels": {level: {} for level in LEVELS},
    }
    problems = []

    def collect(label, step):
        try:
            return step()
        except Missing as error:
            problems.append(f"{label}: {error}")
        except (OSError, subprocess.SubprocessError) as error:
            problems.append(f"{label}: {error}")
        return None

    figures["commit"] = collect("commit", lambda: handoff_commit(build))
    for level in LEVELS:
        for label, step in (("sign-off", lambda: signoff_figures(build, level)),
                            ("antennas", lambda: antenna_figures(build, level, options.antenna_rules)),
                            ("clock arcs", lambda: {"clock_tree_arcs_slow": clock_arc_figures(build, level)}),
                            ("SRAMs", lambda: {"srams": instance_count(build, level, r"RM_IHPSG13_\w+")})):
            part = collect(f"{level} {label}", step)
            if part:
                figures["levels"][level].update(part)
    figures["flat"] = {revision: collect(f"flat timing, {revision}", lambda: flat_figures(build, revision))
                       for revision in FLAT_REVISIONS}
    figures["clock_report"] = collect("clock report", lambda: clock_report_figures(build))
    figures["approved_cells"] = collect("approved cells", lambda: approved_figures(build))
    figures["scan"] = collect("scan chains", lambda: scan_figures(build))
    figures["display_pins"] = collect("display pins", lambda: display_pin_figures(build))
    partitions = collect("partitions", lambda: need(instance_count(build, TOP, PARTITION) or None,
                                                    f"{build / TOP / 'final.v'}: no {PARTITION} instance"))
    figures["partitions"] = partitions

    # SRAM share of the top's power
    # Sign-off counts each partition as a macro with its own run's power, so the
    # top's macro power less the partitions' is that of the top's own SRAMs.
    if not problems:
        top, partition = figures["levels"][TOP], figures["levels"][PARTITION]
        counted = top.get("partition_power_counted_mw")
        if counted is None:
            problems.append(f"{TOP} sign-off: the power check does not say what each {PARTITION} counts with")
        elif round(counted, 2) != round(partition["power_mw"], 2):
            problems.append(f"{TOP} sign-off counts each {PARTITION} with {counted} mW, "
                            f"but the partition's run gave {partition['power_mw']:.2f} mW")
        else:
            figures["top_sram_power_mw"] = top["macro_power_mw"] - partitions * partition["power_mw"]
        if figures["flat"]["kit"]["corners"].keys() != set(FLAT_CORNERS):
            problems.append("flat timing: a corner is missing")

    if problems:
        for text in problems:
            print(f"FAIL {text}", file=sys.stderr)
        sys.exit(f"error: {options.out} not written, {len(problems)} figures or reports missing")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(json.dumps(figures, indent=1) + "\n")
    print(f"wrote {options.out} from {build}")


if __name__ == "__main__":
    main()
