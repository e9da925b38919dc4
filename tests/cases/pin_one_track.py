import re
import sys

if len(sys.argv) != 5:
    print("usage: pin_one_track.py GOOD.lef TECH.lef PIN BAD.lef", file=sys.stderr)
    sys.exit(2)
good, tech, pin, bad = sys.argv[1:]

# direction and pitch of each routing layer
layers = {}
name = None
for line in open(tech):
    words = line.replace(";", " ").split()
    if words[:1] == ["LAYER"] and len(words) == 2:
        name = words[1]
        layers.setdefault(name, {})
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
        name = None
    elif name and words[:1] in (["DIRECTION"], ["PITCH"]) and words[0] not in layers[name]:
        layers[name][words[0]] = words[1]

# the pin's shapes one track over, across the direction of their layer
lines = open(good).read().split("\n")
inside = False
layer = None
moved = 0
for index, line in enumerate(lines):
    words = line.replace(";", " ").split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif words[:2] == ["END", pin]:
        inside = False
    elif inside and words[:1] == ["LAYER"]:
        layer = layers.get(words[1], {})
    elif inside and words[:1] == ["RECT"]:
        if "PITCH" not in layer or "DIRECTION" not in layer:
            sys.exit("no pitch or direction of the layer of pin %s in %s" % (pin, tech))
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        pitch = float(layer["PITCH"])
        if layer["DIRECTION"] == "HORIZONTAL":
            y0, y1 = y0 + pitch, y1 + pitch
        else:
            x0, x1 = x0 + pitch, x1 + pitch
        indent = re.match(r"\s*", line).group()
        numbers = " ".join(("%.4f" % value).rstrip("0").rstrip(".") for value in (x0, y0, x1, y1))
        lines[index] = "%sRECT  %s ;" % (indent, numbers)
        moved += 1
if moved == 0:
    sys.exit("no shape of pin %s in %s" % (pin, good))

with open(bad, "w") as out:
    out.write("\n".join(lines))
print("moved %d shapes of %s by one track" % (moved, pin))
