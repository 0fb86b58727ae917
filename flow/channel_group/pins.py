# Partition pins: AFE ports on the south edge, the rest on the north edge
import fnmatch
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["STAGE_IN"])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# Pin shapes
# Pins sit on Metal2 tracks, which run north-south at the site pitch, with
# one free track between neighbours.
layer = tech.findLayer("Metal2")
track = layer.getPitchX()
pitch = track * int(os.environ["PIN_PITCH_TRACKS"])
half_width = layer.getWidth() // 2
depth = 4 * layer.getWidth()

# Groups, west to east
# Commands and configuration arrive from the top's sequencer and register file
# on the west, results and status leave on the east. The chains enter on the
# west and leave on the east, so that the top runs each chain through the
# partitions in their west-to-east order. clk and rst_n sit in the middle.
groups = {
    "south": ["afe_sample*", "afe_channel*", "afe_frame", "afe_valid", "afe_ctrl_*"],
    "north_west": ["scan_en", "test_mode", "scan_in*", "cfg_*", "seq_*"],
    "north_middle": ["clk", "rst_n"],
    "north_east": ["res_ready", "res_valid", "res_*", "stat_*", "scan_out*"],
}


def bit_order(name):
    base, _, index = name.partition("[")
    return base, int(index.rstrip("]")) if index else 0


terms = {term.getName(): term for term in block.getBTerms()}
placed = set()
ordered = {}
for group, patterns in groups.items():
    names = []
    for pattern in patterns:
        matches = sorted((name for name in terms if fnmatch.fnmatchcase(name, pattern)
                          and name not in placed), key=bit_order)
        if not matches:
            raise SystemExit(f"error: no port matches {pattern}")
        names += matches
        placed.update(matches)
    ordered[group] = names

missing = sorted(set(terms) - placed)
if missing:
    raise SystemExit(f"error: ports without an edge: {missing}")


def place(name, x, north):
    x = (x // track) * track
    term = terms[name]
    for pin in term.getBPins():
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(term)
    if north:
        odb.dbBox.create(pin, layer, x - half_width, die.yMax() - depth, x + half_width, die.yMax())
    else:
        odb.dbBox.create(pin, layer, x - half_width, die.yMin(), x + half_width, die.yMin() + depth)
    pin.setPlacementStatus("FIRM")
    return x


def span(names):
    return (len(names) - 1) * pitch


# Edges
middle = (die.xMin() + die.xMax()) // 2
start = middle - span(ordered["south"]) // 2
for index, name in enumerate(ordered["south"]):
    place(name, start + index * pitch, north=False)

start = core.xMin() + pitch
for index, name in enumerate(ordered["north_west"]):
    place(name, start + index * pitch, north=True)
west_end = start + span(ordered["north_west"])

start = middle - span(ordered["north_middle"]) // 2
for index, name in enumerate(ordered["north_middle"]):
    place(name, start + index * pitch, north=True)

start = core.xMax() - pitch - span(ordered["north_east"])
for index, name in enumerate(ordered["north_east"]):
    place(name, start + index * pitch, north=True)

if west_end >= middle - pitch or start <= middle + pitch:
    raise SystemExit("error: the north pin groups overlap")

for group, names in ordered.items():
    first = terms[names[0]].getBPins()[0].getBBox()
    last = terms[names[-1]].getBPins()[0].getBBox()
    print(f"{group}: {len(names)} pins from x {first.xMin() / dbu:.2f} to {last.xMax() / dbu:.2f} um")

odb.write_db(db, os.environ["STAGE_OUT"])
