# Accumulator SRAMs stacked in the northern half around a shared channel
import fnmatch
import os
import re

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()

# Channel units
# The accumulators write and read the SRAMs on their pin edges, and the CORDIC
# engines drain them, so all four sit in the channel with the wrappers' ties.
# The result link takes a result in the cycle that an engine offers it, so it
# sits beside the engines and drives the result pins across the east margin.
CHANNEL_UNITS = ["u_accumulator_even/*", "u_accumulator_odd/*", "u_cordic_even/*",
                 "u_cordic_odd/*", "u_acc_even/*", "u_acc_odd/*", "u_link/*"]


def microns(value):
    return int(round(float(os.environ[value]) * dbu))


def snap(value, grid):
    return (value // grid) * grid


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


# Macros by master
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
by_role = {}
for inst in macros:
    for role in ("u_acc_odd", "u_acc_even"):
        if role in re.split(r"[./]", inst.getName()):
            by_role[role] = inst
if sorted(by_role) != ["u_acc_even", "u_acc_odd"] or len(macros) != 2:
    raise SystemExit(f"error: expected u_acc_even and u_acc_odd, found {[m.getName() for m in macros]}")
odd = by_role["u_acc_odd"]
even = by_role["u_acc_even"]
width = odd.getMaster().getWidth()
height = odd.getMaster().getHeight()
halo = microns("MACRO_HALO")

# Channel height
# The channel holds its units at the channel utilization once they have grown
# by the same allowance as the whole partition, plus a halo on each side:
#   height = allowance * unit area / (utilization * core width) + 2 * halo
members = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
           and any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in CHANNEL_UNITS)]
unit_area = sum(area(inst) for inst in members)
allowance = float(os.environ["CELL_ALLOWANCE"])
utilization = float(os.environ["CHANNEL_UTILIZATION"])
needed = allowance * unit_area / (utilization * core.dx()) + 2 * halo
channel = -(-int(needed) // row_height) * row_height
print(f"channel units: {len(members)} cells, {unit_area / dbu / dbu:.0f} um2")
print(f"channel height {channel / dbu:.2f} um = {allowance:.2f} * {unit_area / dbu / dbu:.0f} / "
      f"({utilization:.2f} * {core.dx() / dbu:.2f}) + 2 * {halo / dbu:.1f}, rounded up to rows")

# Positions
# Both macros share one x, so that data bit i of each lies at the same x.
# u_acc_odd sits below the north band with its pins facing down into the
# channel, and u_acc_even is mirrored below the channel with its pins up.
x = core.xMin() + snap((core.dx() - width) // 2, site_width)
odd_y = core.yMin() + snap(core.yMax() - microns("NORTH_BAND") - height - core.yMin(), row_height)
even_y = core.yMin() + snap(odd_y - channel - height - core.yMin(), row_height)
if even_y < core.yMin():
    raise SystemExit("error: the macro stack is taller than the core")
if even_y < core.yMin() + core.dy() // 2:
    print("note: u_acc_even reaches below the middle of the core")

for inst, y, orient in ((odd, odd_y, "R0"), (even, even_y, "MX")):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) "
          f"to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")

# Pin alignment
for bit in range(32):
    odd_pin = odd.findITerm(f"A_DOUT[{bit}]").getBBox()
    even_pin = even.findITerm(f"A_DOUT[{bit}]").getBBox()
    if odd_pin.xMin() != even_pin.xMin():
        raise SystemExit(f"error: A_DOUT[{bit}] of the two macros differ in x")

# Channel fence
# Nothing can cross the macros below Metal5, so a unit that the placer pulls
# to the far side of an SRAM costs two detours through the side margins.
region = odb.dbRegion.create(block, "channel")
region.setRegionType("INCLUSIVE")
top = odd.getBBox().yMin() - halo
bottom = even.getBBox().yMax() + halo
odb.dbBox.create(region, core.xMin(), bottom, core.xMax(), top)
group = odb.dbGroup.create(region, "channel_units")
for inst in members:
    group.addInst(inst)
print(f"channel fence ({core.xMin() / dbu:.3f}, {bottom / dbu:.3f}) to ({core.xMax() / dbu:.3f}, {top / dbu:.3f})"
      f" holds {len(members)} cells at {100 * unit_area / ((top - bottom) * core.dx()):.0f}% before growth")

odb.write_db(db, os.environ["STAGE_OUT"])
