"""Render a DEF or GDS to a PNG with KLayout, for run records and the README.

Usage: klayout -zz -r layout_picture.py -rd input=X.def -rd output=X.png
       -rd lefs="tech.lef cells.lef ..." [-rd width=1200]
"""

import pya

source = input  # noqa: F821 (set by -rd)
target = output  # noqa: F821
width = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
if source.endswith(".def"):
    config = options.lefdef_config
    config.lef_files = globals().get("lefs", "").split()
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-3)))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(target, width, height)
