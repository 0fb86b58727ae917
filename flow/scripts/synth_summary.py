#!/usr/bin/env python3
"""Print a level's cell count and standard-cell area from Yosys's stat -json."""

import json
import sys


def main():
    stat = json.load(open(sys.argv[1]))
    design = stat["design"]
    cells = design["num_cells_by_type"]
    # A module of the hierarchy is counted through its cells, a black box as a block.
    modules = {name.lstrip("\\") for name in stat["modules"]}
    total = sum(cells.values())
    macros = sum(count for name, count in cells.items() if name.startswith("RM_IHPSG13_"))
    blocks = sum(count for name, count in cells.items()
                 if not name.startswith(("sg13g2_", "RM_IHPSG13_")) and name not in modules)
    submodules = sum(count for name, count in cells.items() if name in modules)
    buffers = sum(count for name, count in cells.items() if name.startswith("sg13g2_buf_"))
    flops = sum(count for name, count in cells.items() if "dfrbp" in name)
    cells_only = total - macros - blocks - submodules
    print(f"cells {cells_only}")
    print(f"cells_without_buffers {cells_only - buffers}")
    print(f"buffers {buffers}")
    print(f"flops {flops}")
    print(f"macros {macros}")
    print(f"blocks {blocks}")
    print(f"stdcell_area_um2 {design['area']:.0f}")


if __name__ == "__main__":
    main()
