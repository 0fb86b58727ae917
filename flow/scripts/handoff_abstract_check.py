# A level's LEF abstract against its routed database: size, and every pin's name, direction, layer and shapes

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Compare a LEF abstract with the database that it stands for.")
parser.add_argument("--lef", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--supply-layers", help="layers that the power and ground pins must lie on, comma-separated")
parser.add_argument("--obstruction-layers", help="layers that must each carry an obstruction, comma-separated")
args = parser.parse_args()
for path in (args.lef, args.odb):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} does not exist")


# LEF
# Only the macro's SIZE and its PIN blocks are read. Every line inside a pin
# must be one that we know, so that a shape that we cannot parse fails the
# check instead of dropping out of the comparison.
def read_lef(path):
    text = open(path).read()
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"FAIL {path} has no DATABASE MICRONS line")
    scale = int(units.group(1))
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL {path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"FAIL {path} has no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        pin = {"direction": None, "use": None, "shapes": set()}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words or words[0] in ("PORT", "END"):
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6:
                box = tuple(round(float(value) * scale) for value in words[1:5])
                pin["shapes"].add((layer, *box))
            else:
                sys.exit(f"FAIL {path}: pin {name} has a line that this check does not read: {line.strip()!r}")
        pins[name] = pin
    pin_count = len(re.findall(r"^\s*PIN \S+\s*$", text, re.M))
    if pin_count != len(pins):
        sys.exit(f"FAIL {path} has {pin_count} PIN lines, of which {len(pins)} parse")
    obstructions = set()
    for body in re.findall(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S):
        obstructions.update(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
    size = (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale))
    return macros[0], scale, size, pins, obstructions


macro, lef_scale, lef_size, lef_pins, lef_obstructions = read_lef(args.lef)

# Database
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
if dbu != lef_scale:
    sys.exit(f"FAIL the LEF counts {lef_scale} units a micron and the database {dbu}")
die = block.getDieArea()
failures = []

if macro != block.getName():
    failures.append(f"the LEF's macro is {macro}, the database's block {block.getName()}")
die_size = (die.xMax() - die.xMin(), die.yMax() - die.yMin())
if lef_size != die_size:
    failures.append(f"SIZE {lef_size[0] / dbu:.3f} BY {lef_size[1] / dbu:.3f} against a die of "
                    f"{die_size[0] / dbu:.3f} by {die_size[1] / dbu:.3f} um")

db_pins = {}
for term in block.getBTerms():
    shapes = set()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes.add((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                        box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    db_pins[term.getName()] = {"direction": term.getIoType(), "shapes": shapes}

for name in sorted(set(db_pins) - set(lef_pins)):
    failures.append(f"{name} is a port of the database and no pin of the LEF")
for name in sorted(set(lef_pins) - set(db_pins)):
    failures.append(f"{name} is a pin of the LEF and no port of the database")


def describe(shapes):
    return ", ".join(f"{layer} ({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f})"
                     for layer, x0, y0, x1, y1 in sorted(shapes)[:2])


for name in sorted(set(lef_pins) & set(db_pins)):
    lef_pin, db_pin = lef_pins[name], db_pins[name]
    if lef_pin["direction"] != db_pin["direction"]:
        failures.append(f"{name} is {lef_pin['direction']} in the LEF and {db_pin['direction']} in the database")
    if lef_pin["shapes"] != db_pin["shapes"]:
        only_lef = lef_pin["shapes"] - db_pin["shapes"]
        only_db = db_pin["shapes"] - lef_pin["shapes"]
        failures.append(f"{name}: {len(only_lef)} shapes only in the LEF [{describe(only_lef)}], "
                        f"{len(only_db)} only in the database [{describe(only_db)}]")

# Supply pins and obstructions of a hand-off abstract
if args.supply_layers:
    allowed = set(args.supply_layers.split(","))
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef_pins.items() if pin["use"] == use]
        if not supplies:
            failures.append(f"the LEF has no pin with USE {use}")
        for name in supplies:
            layers = {shape[0] for shape in lef_pins[name]["shapes"]}
            if not layers or not layers <= allowed:
                failures.append(f"supply pin {name} lies on {sorted(layers)}, not only on {sorted(allowed)}")
if args.obstruction_layers:
    for layer in args.obstruction_layers.split(","):
        if layer not in lef_obstructions:
            failures.append(f"the LEF has no obstruction on {layer}")

shape_count = sum(len(pin["shapes"]) for pin in lef_pins.values())
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"FAIL {args.lef} differs from {args.odb} in {len(failures)} items")
if not lef_pins or shape_count == 0:
    sys.exit(f"FAIL {args.lef} has no pin shapes to compare")
print(f"PASS {args.lef} matches {args.odb}: SIZE {lef_size[0] / dbu:.3f} BY {lef_size[1] / dbu:.3f}, "
      f"{len(lef_pins)} pins with {shape_count} shapes, names, directions and layers equal"
      + (f", supply pins on {args.supply_layers}" if args.supply_layers else "")
      + (f", obstructions on {args.obstruction_layers}" if args.obstruction_layers else ""))
