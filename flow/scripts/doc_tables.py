#!/usr/bin/env python3
"""Write the README's and the integration notes' tables of run figures from runs/figures."""

import argparse
import difflib
import json
import re
import sys
import textwrap
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
GENERATOR = "flow/scripts/doc_tables.py"
PARTITION, TOP = "channel_group", "pen_processor"
PARTITION_CLOCK_BOUND_NS = 0.3
NUMBER_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six"}
BEGIN = re.compile(r"^(?:<!-- |\.\. )begin generated table: (\S+) \((\S+) from (.*?)\)(?: -->)?$")
END = re.compile(r"^(?:<!-- |\.\. )end generated table: (\S+)(?: -->)?$")

# Tables of each document, and how many figures files each renders from
TABLES = {"README.md": {"status": 2},
          "doc/integration.rst": {"power": 1, "display-pins": 1, "scan-chains": 1}}


class Missing(Exception):
    pass


def figures_path(run):
    return f"runs/figures/run{run}.json"


def load(path):
    try:
        figures = json.loads((REPOSITORY / path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise Missing(f"cannot read {path}: {error}")
    return Figures(figures, path)


class Figures:
    """A figures file, where a missing key is an error that names the file"""

    def __init__(self, data, path):
        self.data, self.path = data, path

    def __call__(self, *keys):
        value = self.data
        for key in keys:
            if not isinstance(value, dict) or key not in value:
                raise Missing(f"{self.path} has no {'/'.join(str(key) for key in keys)}")
            value = value[key]
        return value

    def run_name(self):
        return f"run {self('run')}"


def word(count):
    return NUMBER_WORDS.get(count, str(count))


def signed(value):
    return f"{value:+.3f}"


def position(value):
    return f"{value:,.3f}"


# Markdown and RST tables
def markdown_table(header, rows):
    line = lambda cells: "|" + "|".join(f" {cell} " if cell else " " for cell in cells) + "|"
    return [line(header), "|" + "---|" * len(header)] + [line(row) for row in rows]


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            wrapped = textwrap.wrap(cell, width=79 - len(lead)) if cell else [""]
            lines.append((lead + wrapped[0]).rstrip())
            lines += ["       " + line for line in wrapped[1:]]
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=79)


# README status, one column per release run
def status_column(figures):
    level = lambda name, *keys: figures("levels", name, *keys)
    flat = lambda revision, *keys: figures("flat", revision, *keys)

    def both(key, unit, form):
        return f"partition {form(level(PARTITION, key))} {unit}, top {form(level(TOP, key))} {unit}"

    def offsets(corner):
        values = flat("kit", "corners", corner, "port_register_offsets_ns").values()
        text = f"{signed(min(values))} to {signed(max(values))} ns"
        return text + (" (missed)" if max(abs(value) for value in values) > PARTITION_CLOCK_BOUND_NS else "")

    def cells(name):
        return f"{level(name, 'synth_cells'):,} synthesized, {level(name, 'placed_cells'):,} placed"

    def area(name):
        return (f"{level(name, 'die_area_um2'):,.0f} um2 "
                f"({level(name, 'die_width_um'):,.0f} x {level(name, 'die_height_um'):,.0f} um)")

    physical = [f"{label} {check}" for name, label in ((PARTITION, "partition"), (TOP, "top"))
                for check in ("drc", "lvs", "antenna") if level(name, f"{check}_status") != "pass"]
    markers = [level(name, "strict_antenna_markers") for name in (PARTITION, TOP)]
    diodes = [level(name, "antenna_stage_diodes") for name in (PARTITION, TOP)]
    marker_text = (f"both levels {markers[0]} markers" if markers[0] == markers[1]
                   else f"partition {markers[0]} markers, top {markers[1]} markers")
    diode_text = (f"{word(diodes[0])} diode{'s' if diodes[0] != 1 else ''} each" if diodes[0] == diodes[1]
                  else f"partition {diodes[0]}, top {diodes[1]} diodes")
    off_list = [figures("approved_cells", name, "off_list") for name in (PARTITION, TOP)]
    mutants = "; ".join(f"{label} {level(name, 'mutants_all_caught')} and {level(name, 'mutants_control_caught')}"
                        for name, label in ((PARTITION, "partition"), (TOP, "top")))
    return [
        both("setup_slack_ns", "ns", signed),
        both("hold_slack_ns", "ns", signed),
        f"setup {signed(flat('kit', 'setup_slack_ns'))} ns, hold {signed(flat('kit', 'hold_slack_ns'))} ns",
        f"setup {signed(flat('platform', 'setup_slack_ns'))} ns, hold {signed(flat('platform', 'hold_slack_ns'))} ns",
        f"{offsets('slow_1p08V_125C')} slow, {offsets('fast_1p32V_m40C')} fast",
        both("clock_slew_ps", "ps", lambda value: f"{value:.1f}"),
        f"{level(TOP, 'bench_frame_cycles'):.0f} cycles",
        f"{area(PARTITION)}, {area(TOP)}",
        cells(PARTITION),
        cells(TOP),
        f"partition {level(PARTITION, 'ir_drop_pct'):.3f}%, top {level(TOP, 'ir_drop_pct'):.3f}%",
        both("power_mw", "mW", lambda value: f"{value:.2f}"),
        "both levels clean" if not physical else "not clean: " + ", ".join(physical),
        f"{marker_text} ({diode_text} from the antenna stage)",
        mutants,
        "both levels pass" if off_list == [0, 0] else f"partition {off_list[0]}, top {off_list[1]} instances off the list",
    ]


STATUS_ROWS = [
    ("core clock, slow corner, sign-off", "7.27 ns, slack >= 0"),
    ("hold, worst mode and corner, sign-off", ">= 0"),
    ("flat timing, kit Liberty 0.1.4 (own check)", ">= 0"),
    ("flat timing, platform Liberty 0.1.3 (own check)", ">= 0"),
    ("partitions' port registers against the top's core registers, flat (own check)", "within 0.3 ns"),
    ("clock-pin slew, typical corner", "at most 150 ps"),
    ("frame time", "64 cycles"),
    ("die area", "partition at most 656,000 um2, top at most 5,320,000 um2"),
    ("partition cells", "about 15,000"),
    ("top cells of its own", "about 14,000"),
    ("static IR drop", "1.5% a level"),
    ("power, workload, typical", ""),
    ("DRC, LVS, antennas (sign-off)", "clean"),
    ("antennas by process step (own check)", "no marker"),
    ("mutants", "26 of 30, 14 of 20 in control"),
    ("approved cell list", "no instance off the list"),
]


def status_table(previous, release):
    header = ["Target", "Specification"] + [
        f"Release {figures('release')}, run {figures('run')} (`{figures('commit')[:7]}`)" for figures in (previous, release)]
    columns = [status_column(previous), status_column(release)]
    rows = [[target, specification, columns[0][index], columns[1][index]]
            for index, (target, specification) in enumerate(STATUS_ROWS)]
    return markdown_table(header, rows)


# Integration notes, Power section
def power_table(figures):
    level = lambda name, *keys: figures("levels", name, *keys)

    def pins(name):
        layers = {level(name, "VDD_pin_layer"), level(name, "VSS_pin_layer")}
        return f"{level(name, 'VDD_pin_shapes')} VDD, {level(name, 'VSS_pin_shapes')} VSS, {', '.join(sorted(layers))}"

    def drop(name):
        return (f"{level(name, 'ir_drop_VDD_pct'):.3f}% / {level(name, 'ir_drop_VSS_pct'):.3f}% "
                f"({level(name, 'ir_drop_mv'):.2f} mV)")

    def share(name):
        return f"{100 * level(name, 'ir_drop_pct') / level(name, 'ir_drop_limit_pct'):.0f}%"

    partitions = figures("partitions")
    partition_power = level(PARTITION, "power_mw")
    rows = [
        ["supply pin shapes", pins(PARTITION), pins(TOP)],
        ["worst static drop, VDD / VSS", drop(PARTITION), drop(TOP)],
        [f"share of the {level(PARTITION, 'ir_drop_limit_pct'):g}% budget used", share(PARTITION), share(TOP)],
        ["power, bench workload, typical corner (estimate)", f"{partition_power:.2f} mW",
         f"{level(TOP, 'power_mw'):.2f} mW with the {word(partitions)} partitions at {partition_power:.2f} mW each, "
         f"and {figures('top_sram_power_mw'):.2f} mW of it in the {word(level(TOP, 'srams'))} SRAMs "
         "(sign-off's macro power less the partitions)"],
    ]
    total_pct = level(PARTITION, "ir_drop_pct") + level(TOP, "ir_drop_pct")
    total_mv = level(PARTITION, "ir_drop_mv") + level(TOP, "ir_drop_mv")
    return (paragraph(f"Measured in {figures.run_name()} (release {figures('release')}), from sign-off's ``ir`` "
                      "and ``power`` checks of both levels, static, with ideal supplies at the pins:")
            + [""] + rst_table(["Item", "Partition", "Top"], rows) + [""]
            + paragraph(f"The two levels together drop at most {total_pct:.2f}% of the supply ({total_mv:.2f} mV), "
                        "against the 3% that they share."))


# Integration notes, display bus pin order
DISPLAY_ROWS = [("disp_pixel_in[0]", "disp_pixel_out[0]"), ("disp_pixel_in[1]", "disp_pixel_out[1]"),
                ("disp_pixel_in[99]", "disp_pixel_out[99]"), ("disp_vsync", "disp_hsync", "disp_de"),
                ("disp_rst_n", "disp_clk")]


def display_pins_table(figures):
    rows = []
    for ports in DISPLAY_ROWS:
        cells = []
        for edge in ("west", "east"):
            cells.append(", ".join(position(figures("display_pins", port, "position_um")) for port in ports
                                   if figures("display_pins", port, "edge") == edge))
        rows.append([", ".join(f"``{port}``" for port in ports)] + cells)
    return (paragraph(f"Measured, from the pin table of {figures.run_name()} (positions in um from the south edge):")
            + [""] + rst_table(["Port", "West edge", "East edge"], rows))


# Integration notes, scan chains
def scan_chains_table(figures):
    partition = figures("scan", "partition_chain_flops")
    top = figures("scan", "top_chain_flops")
    partitions = figures("partitions")
    chains = [(partition[chain] if chain < len(partition) else 0, flops) for chain, flops in enumerate(top)]
    rows, start = [], 0
    for chain in range(1, len(chains) + 1):
        if chain < len(chains) and chains[chain] == chains[start]:
            continue
        inside, own = chains[start]
        names = ", ".join(str(number) for number in range(start, chain))
        rows.append([names, f"{partitions} x {inside}" if inside else "", str(own), f"{partitions * inside + own:,}"])
        start = chain
    total = partitions * sum(partition) + sum(top)
    registers = (figures("levels", TOP, "registers"), figures("levels", PARTITION, "registers"))
    equal = "equal" if total == registers[0] + partitions * registers[1] else "differ from"
    return (paragraph(f"Measured, from the partition's scan chain list and the top's scan stitching log of "
                      f"{figures.run_name()}:")
            + [""] + rst_table(["Chain", "Flops in the partitions", "Flops in the top", "Length"], rows) + [""]
            + paragraph(f"The {total:,} flops {equal} the registers that sign-off counts ({registers[0]:,} in the top, "
                        f"{registers[1]:,} in each partition)."))


RENDERERS = {"power": power_table, "display-pins": display_pins_table, "scan-chains": scan_chains_table}


def render(name, sources):
    files = [load(source) for source in sources]
    if name == "status":
        return status_table(*files)
    return RENDERERS[name](files[0])


def markers(document, name, sources):
    source_text = " and ".join(sources)
    if document.endswith(".md"):
        return (f"<!-- begin generated table: {name} ({GENERATOR} from {source_text}) -->",
                f"<!-- end generated table: {name} -->")
    return (f".. begin generated table: {name} ({GENERATOR} from {source_text})",
            f".. end generated table: {name}")


def rewrite(document, text, release_run, previous_run):
    """The document with each of its tables rendered, and the tables' names"""
    expected = TABLES[document]
    lines = text.split("\n")
    output, seen, index = [], [], 0
    while index < len(lines):
        begin = BEGIN.match(lines[index])
        if not begin:
            if END.match(lines[index]):
                raise Missing(f"{document}:{index + 1}: end marker without a begin marker")
            output.append(lines[index])
            index += 1
            continue
        name, generator, named = begin.groups()
        if name not in expected:
            raise Missing(f"{document}:{index + 1}: unknown table {name}")
        if name in seen:
            raise Missing(f"{document}:{index + 1}: table {name} appears twice")
        end = next((line for line in range(index + 1, len(lines)) if END.match(lines[line])), None)
        if end is None or END.match(lines[end]).group(1) != name:
            raise Missing(f"{document}:{index + 1}: table {name} has no end marker of its own")
        if release_run:
            sources = [figures_path(previous_run), figures_path(release_run)][-expected[name]:]
        else:
            sources = named.split(" and ")
            if len(sources) != expected[name]:
                raise Missing(f"{document}:{index + 1}: table {name} names {len(sources)} figures files, "
                              f"not {expected[name]}")
        first, last = markers(document, name, sources)
        body = render(name, sources)
        output += [first, ""] + body + ["", last]
        seen.append(name)
        index = end + 1
    missing = [name for name in expected if name not in seen]
    if missing:
        raise Missing(f"{document}: no markers for table {', '.join(missing)}")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-run", help="run whose figures the tables take (e.g. 016); "
                                              "without it, the files that each table's marker names")
    parser.add_argument("--previous-run", default="016", help="older release of the README's status table")
    parser.add_argument("--check", action="store_true", help="fail where a document differs, and change none")
    parser.add_argument("--root", type=Path, default=REPOSITORY, help="folder that the documents are read from")
    parser.add_argument("documents", nargs="*", default=list(TABLES))
    options = parser.parse_args()

    failed = False
    for document in options.documents:
        if document not in TABLES:
            sys.exit(f"error: {document} has no generated tables")
        path = options.root / document
        try:
            text = path.read_text()
            rendered = rewrite(document, text, options.release_run, options.previous_run)
        except (OSError, Missing) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if rendered == text:
            print(f"{document}: tables as rendered")
        elif options.check:
            failed = True
            print(f"FAIL {path} differs from what {GENERATOR} renders from runs/figures:")
            sys.stdout.writelines(difflib.unified_diff(text.splitlines(True), rendered.splitlines(True),
                                                       str(path), "rendered", n=1))
        else:
            path.write_text(rendered)
            print(f"{document}: tables rewritten")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
