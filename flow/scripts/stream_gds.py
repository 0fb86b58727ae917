#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and macros' own layouts."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The SRAM GDS carries empty placeholder cells of its bit kit.
PLACEHOLDERS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells to stream without layout, such as a partition that the run leaves out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths in a .lyt count from the DEF's folder, and a LEF that is not
    # found only costs a warning and every via of the DEF. We give the reader
    # absolute paths instead of the .lyt's.
    tech = db.Technology()
    tech.load(str(Path(args.tech).resolve()))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    for path in [args.map, *args.lef, *args.gds, args.def_file]:
        if not Path(path).is_file():
            sys.exit(f"error: {path} does not exist")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no cell {args.top}")

    # Cell views from LEF are cleared and replaced by their GDS. Vias that the
    # DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed_top = streamed.create_cell(args.top)
    streamed_top.copy_tree(top)

    errors = []
    for cell in streamed.each_cell():
        if cell.is_empty() and not PLACEHOLDERS.match(cell.name) and cell.name not in args.empty:
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")

    # A streamed design without signal vias is the symptom of lost LEF views.
    for name, number in VIA_LAYERS.items():
        index = streamed.find_layer(number, 0)
        if index is None or streamed_top.begin_shapes_rec(index).at_end():
            errors.append(f"no {name} shapes in {args.top}")

    for name in args.empty:
        cell = streamed.cell(name)
        if cell is None or not cell.is_empty():
            errors.append(f"cell {name}, to be left empty, is not an empty cell of the design")

    if errors:
        sys.exit("error: " + "\nerror: ".join(errors))
    streamed.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in streamed.each_cell())} cells")


if __name__ == "__main__":
    main()
