import re
import sys

# Writes a copy of the abstract whose M7 obstruction leaves out every M7
# supply strap and the column below it down to the outline, each widened by
# the M7 spacing of wide metal, so that a top can join the straps from below
# on M7 without touching the obstruction. The opening holds only where
# chip/check_stub_columns.py finds no other metal in it.
source, target = sys.argv[1:3]
margin = float(sys.argv[3]) if len(sys.argv) > 3 else 0.072
text = open(source).read()

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))

columns = []
for net in ("VDD", "VSS"):
    pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
    layer = None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            left, bottom, right, top = (float(word) for word in words[1:5])
            columns.append((left, right, top))
columns.sort()
if not columns:
    sys.exit(f"no M7 supply straps in {source}")

# the abstract leaves the straps open already; the columns below them are
# opened too, so its M7 obstruction is written anew
obstruction = re.search(r"^    LAYER M7 ;\n(     RECT  .*;\n)+", text, re.M)
if not obstruction:
    sys.exit(f"{source} has no M7 obstruction")

# strips between the columns, and over each column above its strap
rectangles = []
edge = 0.0
for left, right, top in columns:
    left, right = left - margin, right + margin
    if left > edge:
        rectangles.append((edge, 0.0, left, height))
    rectangles.append((left, top, right, height))
    edge = right
if edge < width:
    rectangles.append((edge, 0.0, width, height))

lines = "".join(f"     RECT  {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;\n" for left, bottom, right, top in rectangles)
text = text[:obstruction.start()] + "    LAYER M7 ;\n" + lines + text[obstruction.end():]
open(target, "w").write(text)
print(f"{len(columns)} supply columns opened in the M7 obstruction, {len(rectangles)} rectangles")
