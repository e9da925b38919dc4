import re
import sys

import klayout.db as db

# a copy of the block's GDS with one M7 box beside the first supply strap of
# the abstract, inside the opening of its obstruction
lef, source, target = sys.argv[1:4]
text = open(lef).read()
pin = re.search(r"^  PIN VDD\n(.*?)^  END VDD\n", text, re.M | re.S)
strap = re.search(r"LAYER M7 ;\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(1))
left, bottom, right, top = (float(word) for word in strap.groups())

layout = db.Layout()
layout.read(source)
index = layout.layer(70, 0)
middle = (bottom + top) / 2
layout.top_cell().shapes(index).insert(db.DBox(right + 0.040, middle, right + 0.064, middle + 1.0))
layout.write(target)
