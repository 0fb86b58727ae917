# Top pins by edge: AFE ports under their partitions, the display bus across the band

import csv
import fnmatch
import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["STAGE_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
track_x = 0.48
track_y = 0.42
edge_gap = float(os.environ["PIN_EDGE_GAP"])


def fail(message):
    print(f"[ERROR FLW-0030] {message}")
    sys.exit(1)


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def take(patterns):
    taken = []
    for pattern in patterns:
        matched = sorted((name for name in free if fnmatch.fnmatchcase(name, pattern)), key=bus_key)
        if not matched:
            fail(f"no port matches {pattern}")
        for name in matched:
            free.remove(name)
        taken += matched
    return taken


def spread(names, low, high, pitch):
    """Centers spread evenly over [low, high], on tracks and at least two tracks apart."""
    if len(names) == 1:
        return [round((low + high) / 2 / pitch) * pitch]
    step = (high - low) / (len(names) - 1)
    if step < 2 * pitch:
        fail(f"{len(names)} pins need {2 * pitch * (len(names) - 1):.1f} um, and {high - low:.1f} um is free")
    return [round((low + index * step) / pitch) * pitch for index in range(len(names))]


placed = []


def place(name, layer, x, y):
    size = "{0.26 0.78}" if layer == "Metal2" else "{0.78 0.26}"
    design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {size} -force_to_die_boundary")
    placed.append((name, layer, x, y))


free = {bterm.getName() for bterm in block.getBTerms()}
partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "channel_group"}
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "RM_IHPSG13_1P_256x64_c2_bm_bist"),
               key=lambda inst: inst.getBBox().xMin())
top = die.yMax() / dbu
bottom = die.yMin() / dbu

# AFE ports
# Each die pin sits right under the partition pin that it feeds, so the wire
# between them is one straight Metal2 run across the south band.
for group in range(4):
    inst = partitions[f"u_group{group}"]
    for name in take([f"afe{group}_*"]):
        iterm = inst.findITerm(name.replace(f"afe{group}_", "afe_", 1))
        if iterm is None:
            fail(f"u_group{group} has no pin for {name}")
        box = iterm.getBBox()
        x = round((box.xMin() + box.xMax()) / 2 / dbu / track_x) * track_x
        place(name, "Metal2", x, bottom)

# North ports
# The AXI gap also takes the test pins, and the report gap the core clock and
# reset.
gaps = [(left.getBBox().xMax() / dbu + edge_gap, right.getBBox().xMin() / dbu - edge_gap)
        for left, right in zip(srams, srams[1:])]
north = [["scan_in*", "scan_out*", "scan_en", "test_mode", "axi_aresetn", "axi_aclk", "s_axi_*"],
         ["clk", "rst_n", "rpt_*"]]
for (low, high), patterns in zip(gaps, north):
    names = take(patterns)
    for name, x in zip(names, spread(names, low, high, track_x)):
        place(name, "Metal2", x, top)

# Display ports
# Each bit leaves in the east at the height where it enters in the west, so
# the bus crosses the band straight.
band_low = max(inst.getBBox().yMax() for inst in partitions.values()) / dbu + edge_gap
band_high = min(inst.getBBox().yMin() for inst in srams) / dbu - edge_gap
west = take(["disp_pixel_in*", "disp_vsync", "disp_hsync", "disp_de", "disp_rst_n", "disp_clk"])
west_y = spread(west, band_low, band_high, track_y)
for name, y in zip(west, west_y):
    place(name, "Metal3", die.xMin() / dbu, y)
heights = dict(zip(west, west_y))
for name in take(["disp_pixel_out*"]):
    place(name, "Metal3", die.xMax() / dbu, heights[name.replace("disp_pixel_out", "disp_pixel_in")])

if free:
    fail(f"no edge for ports {sorted(free)}")

# Display pin order
# We read the pins back, so the file gives where the tool put them.
rows = []
for name, layer, _, _ in placed:
    if name.startswith("disp_"):
        box = block.findBTerm(name).getBPins()[0].getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        edge = "west" if x < (die.xMin() + die.xMax()) / 2 / dbu else "east"
        rows.append((edge, y, name, layer, x))
with open(os.environ["DISPLAY_PIN_FILE"], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["port", "edge", "layer", "x_um", "y_um"])
    for edge, y, name, layer, x in sorted(rows, key=lambda row: (row[0] != "west", row[1])):
        writer.writerow([name, edge, layer, f"{x:.3f}", f"{y:.3f}"])

design.writeDb(os.environ["STAGE_OUT"])
print(f"[INFO FLW-0031] placed {len(placed)} pins, display pin order in {os.environ['DISPLAY_PIN_FILE']}")
print(f"[INFO FLW-0003] wrote {os.environ['STAGE_OUT']}")
