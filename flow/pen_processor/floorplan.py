# Top outline, partitions along the south edge and SRAMs along the north edge

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return float(os.environ[name])


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def fail(message):
    print(f"[ERROR FLW-0020] {message}")
    sys.exit(1)


# Macros by master
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "channel_group"),
                    key=lambda inst: inst.getName())
# Synthesis may keep the hierarchy, so a name's levels part at a dot or a slash.
srams = {re.split(r"[./]", inst.getName())[-2]: inst for inst in block.getInsts()
         if inst.getMaster().getName() == "RM_IHPSG13_1P_256x64_c2_bm_bist"}
sram_order = os.environ["SRAM_ORDER"].split()
if [inst.getName() for inst in partitions] != [f"u_group{index}" for index in range(4)]:
    fail(f"expected partitions u_group0..3, found {[inst.getName() for inst in partitions]}")
if sorted(srams) != sorted(sram_order):
    fail(f"expected SRAMs {sram_order}, found {sorted(srams)}")

site = next(site for lib in design.getDb().getLibs() for site in lib.getSites() if site.getName() == "CoreSite")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
partition_width = partitions[0].getMaster().getWidth() / dbu
partition_height = partitions[0].getMaster().getHeight() / dbu
sram_width = srams[sram_order[0]].getMaster().getWidth() / dbu
sram_height = srams[sram_order[0]].getMaster().getHeight() / dbu

# Outline
# The width is the row of partitions with their channels and side margins. The
# height follows from the aspect ratio and leaves the band for the top's logic
# between the partitions and the SRAMs.
channel = snap_down(setting("PARTITION_CHANNEL"), site_width)
side = snap_up(setting("SIDE_MARGIN"), site_width)
south_band = snap_up(setting("SOUTH_BAND"), row_height)
margin_x = snap_up(setting("CORE_MARGIN"), site_width)
margin_y = snap_up(setting("CORE_MARGIN"), row_height)
core_width = snap_up(2 * side + 4 * partition_width + 3 * channel, site_width)
die_width = core_width + 2 * margin_x
core_height = snap_up(die_width / setting("ASPECT") - 2 * margin_y, row_height)
die_height = core_height + 2 * margin_y
band = core_height - south_band - partition_height - sram_height
print(f"[INFO FLW-0021] die {die_width:.2f} x {die_height:.2f} um (aspect {die_width / die_height:.3f}), "
      f"core {core_width:.2f} x {core_height:.2f} um")
print(f"[INFO FLW-0022] partitions {partition_width:.2f} x {partition_height:.2f} um, channels {channel:.2f} um, "
      f"band {band:.2f} um high")
if band < 20 * row_height:
    fail(f"the band between partitions and SRAMs is only {band:.2f} um high")

design.evalTclString(
    f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{margin_x} {margin_y} {margin_x + core_width} {margin_y + core_height}}}")

# Tracks
# The kit's own pitches miss the cells' grid, so every routing layer gets the
# site width across and the track height along the rows.
for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]:
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1")
design.evalTclString("make_tracks TopMetal2")


def place(inst, x, y):
    inst.setOrient("R0")
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


def blockage(x1, y1, x2, y2):
    if x2 > x1 and y2 > y1:
        odb.dbBlockage_create(block, to_dbu(x1), to_dbu(y1), to_dbu(x2), to_dbu(y2))


core_left = margin_x
core_right = margin_x + core_width
core_bottom = margin_y
core_top = margin_y + core_height

# Partitions
# Their origins sit on the site and row grid, so that their pins meet the
# top's tracks.
partition_bottom = core_bottom + south_band
partition_top = partition_bottom + partition_height
for index, inst in enumerate(partitions):
    place(inst, core_left + side + index * (partition_width + channel), partition_bottom)

# Channels and side margins
# They carry wires only, so no cell may stand in them. A halo of rows above and
# below each partition keeps its pins reachable.
halo = setting("PARTITION_HALO")
edges = [core_left] + [core_left + side + index * (partition_width + channel) + edge
                       for index in range(4) for edge in (0, partition_width)] + [core_right]
for left, right in zip(edges[0::2], edges[1::2]):
    blockage(left, partition_bottom - halo, right, partition_top + halo)
for inst in partitions:
    box = inst.getBBox()
    blockage(box.xMin() / dbu, partition_bottom - halo, box.xMax() / dbu, partition_bottom)
    blockage(box.xMin() / dbu, partition_top, box.xMax() / dbu, partition_top + halo)

# SRAMs
# The outer two are flush with the core's corners and the middle one is
# centered, which leaves two equal gaps for the north ports.
sram_bottom = core_top - sram_height
sram_x = [core_left,
          snap_down((core_left + core_right - sram_width) / 2, site_width),
          snap_down(core_right - sram_width, site_width)]
sram_halo = setting("SRAM_HALO")
pin_halo = setting("SRAM_PIN_HALO")
for name, x in zip(sram_order, sram_x):
    place(srams[name], x, sram_bottom)
    blockage(x - sram_halo, sram_bottom - pin_halo, x + sram_width + sram_halo, core_top)

design.evalTclString("cut_rows")

design.writeDb(os.environ["STAGE_OUT"])
print(f"[INFO FLW-0003] wrote {os.environ['STAGE_OUT']}")
