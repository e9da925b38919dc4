import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--end", choices=("south", "north"), default="south")
parser.add_argument("--layer", default="70/0")
parser.add_argument("--spacing", type=float, default=0.072)
args = parser.parse_args()


def fail(message):
    print(f"FAIL check_stub_columns: {message}")
    sys.exit(1)


try:
    lef = open(args.lef).read()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if not size:
    fail(f"no SIZE in {args.lef}")
height = float(size.group(2))

# M7 port rectangles of each supply pin
straps = {}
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
            straps.setdefault(net, []).append(tuple(float(word) for word in words[1:5]))
    if not straps.get(net):
        fail(f"pin {net} has no M7 shape")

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
if metal.is_empty():
    fail(f"layer {args.layer} of {args.gds} is empty")

# A strap and the column between its end and the outline, each widened by
# the spacing, must hold no metal but the strap's own and what touches it.
grow = round(args.spacing / layout.dbu)
blocked = 0
for net, rectangles in straps.items():
    for left, bottom, right, top in rectangles:
        if args.end == "south":
            column = db.DBox(left, 0.0, right, top)
        else:
            column = db.DBox(left, bottom, right, height)
        probe = db.Region(column.to_itype(layout.dbu)).sized(grow, 0)
        strap = db.Region(db.DBox(left, bottom, right, top).to_itype(layout.dbu))
        others = (metal - metal.interacting(strap)) & probe
        if not others.is_empty():
            blocked += 1
            shape = others.bbox().to_dtype(layout.dbu)
            print(f"blocked {net} strap at x {left:.3f}: {shape}")
    print(f"FIGURE stub_columns_{net}_{args.end} {len(rectangles)} straps")

if blocked:
    fail(f"{blocked} {args.end} strap ends have other M7 in their column")
print(f"ok check_stub_columns: every {args.end} strap end has a free column to the outline")
