import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--layer", default="70/0")
args = parser.parse_args()


def fail(message):
    print(f"FAIL check_openings: {message}")
    sys.exit(1)


try:
    lef = open(args.lef).read()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
width, height = float(size.group(1)), float(size.group(2))

straps = []
for net in ("VDD", "VSS"):
    pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", lef, re.M | re.S)
    if not pin:
        fail(f"no pin {net} in {args.lef}")
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            straps.append(tuple(float(word) for word in words[1:5]))
if not straps:
    fail("no M7 supply straps in the abstract")

obstruction = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.M | re.S)
if not obstruction:
    fail(f"no OBS in {args.lef}")
blocked = []
layer = None
for line in obstruction.group(1).splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer == "M7":
        blocked.append(tuple(float(word) for word in words[1:5]))
if not blocked:
    fail("no M7 obstruction in the abstract")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
number, datatype = (int(word) for word in args.layer.split("/"))
index = layout.find_layer(number, datatype)
if index is None:
    fail(f"no layer {args.layer} in {args.gds}")
metal = db.Region(layout.top_cell().begin_shapes_rec(index))
metal.merge()


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(db.DBox(*box).to_itype(layout.dbu))
    result.merge()
    return result


# openings: the outline less the obstruction, one for each strap
outline = region([(0.0, 0.0, width, height)])
openings = outline - region(blocked)
strap_metal = region(straps)
holding = openings.interacting(strap_metal)
print(f"FIGURE openings {openings.count()} straps {len(straps)}")
if openings.count() != len(straps) or holding.count() != openings.count():
    fail(f"{openings.count()} openings in the M7 obstruction for {len(straps)} supply straps")

# no metal in an opening but the straps and what touches them
others = (metal - metal.interacting(strap_metal)) & openings
if not others.is_empty():
    for polygon in list(others.each())[:5]:
        print(f"     other M7 at {polygon.bbox().to_dtype(layout.dbu)}")
    fail(f"{others.count()} M7 shapes of other nets inside the openings")
uncovered = strap_metal - metal
if not uncovered.is_empty():
    fail("a supply strap of the abstract is not drawn in the GDS")
print(f"ok check_openings: {len(straps)} M7 supply straps open in the obstruction, no other M7 inside")
