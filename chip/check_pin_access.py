import re
import sys


def fail(message):
    print(f"FAIL check_pin_access: {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_pin_access.py DEF LEF MACRO COPIES")
def_path, lef_path, macro, expected = sys.argv[1:]
try:
    def_text = open(def_path).read()
    lef_text = open(lef_path).read()
except OSError as error:
    fail(str(error))

# signal pin shapes of the macro, in microns
body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", lef_text, re.M | re.S)
if not body:
    fail(f"no macro {macro} in {lef_path}")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1))
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.M | re.S):
    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
        continue
    layer = None
    for line in pin.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(pin.group(1), []).append((layer, *(float(word) for word in words[1:5])))
if not pins:
    fail(f"no signal pins in {macro}")

unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))

# placed copies; N and FN (mirrored about the y axis) only
copies = {}
for name, x, y, orient in re.findall(rf"^\s*- (\S+) {macro} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", def_text, re.M):
    if orient not in ("N", "FN"):
        fail(f"{name} has orientation {orient}, which is not read")
    copies[name] = (int(x), int(y), orient)
if len(copies) != int(expected):
    fail(f"{len(copies)} placed {macro} in {def_path}, {expected} expected")


def placed(rect, copy):
    layer, left, bottom, right, top = rect
    x, y, orient = copies[copy]
    if orient == "FN":
        left, right = width - right, width - left
    return layer, x + round(left * unit), y + round(bottom * unit), x + round(right * unit), y + round(top * unit)


# routed shapes of each net: wire segments as boxes and vias as points
nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.M | re.S)
if not nets_section:
    fail(f"no NETS in {def_path}")
pin_nets = {}
routes = {}
for statement in nets_section.group(1).split(";\n"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        continue
    net = words[1]
    for copy, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
        if copy in copies:
            pin_nets[(copy, pin)] = net
    shapes = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        tokens = re.findall(r"\( [^)]* \)|\S+", path)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        patch = False
        jump = False
        for token in tokens[1:]:
            if token in ("RECT", "VIRTUAL"):
                patch = token == "RECT"
                jump = token == "VIRTUAL"
            elif token.startswith("(") and patch:
                dx0, dy0, dx1, dy1 = (int(value) for value in token.strip("() ").split())
                shapes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                patch = False
            elif token.startswith("("):
                values = token.strip("() ").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and not jump:
                    shapes.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
                else:
                    shapes.append((layer, x, y, x, y))
                point = (x, y)
                jump = False
            elif token.startswith("VIA") and point is not None:
                digits = re.match(r"VIA(\d)(\d)", token)
                if digits:
                    for level in digits.groups():
                        shapes.append((f"M{level}", point[0], point[1], point[0], point[1]))
    routes[net] = shapes

# every signal pin of every copy must be met by a routed shape of its net on
# the pin's own layer
checked = 0
missed = []
for copy in sorted(copies):
    for pin, rects in sorted(pins.items()):
        net = pin_nets.get((copy, pin))
        if net is None:
            missed.append(f"{copy}/{pin} has no net")
            continue
        checked += 1
        reached = False
        for rect in rects:
            layer, left, bottom, right, top = placed(rect, copy)
            for shape_layer, x0, y0, x1, y1 in routes.get(net, []):
                if shape_layer == layer and x0 <= right and x1 >= left and y0 <= top and y1 >= bottom:
                    reached = True
                    break
            if reached:
                break
        if not reached:
            missed.append(f"{copy}/{pin} is not reached by a wire of {net}")

# no signal wire of the top may run over a copy beyond its pins' depth
depth = round(max(max(right - left, top - bottom) for rects in pins.values() for _, left, bottom, right, top in rects) * unit)
for copy, (x, y, orient) in sorted(copies.items()):
    inner = (x + depth, y + depth, x + round(width * unit) - depth, y + round(height * unit) - depth)
    over = [net for net, shapes in routes.items() for layer, x0, y0, x1, y1 in shapes
            if x0 < inner[2] and x1 > inner[0] and y0 < inner[3] and y1 > inner[1]]
    if over:
        missed.append(f"{copy} has {len(over)} wires over it, first of {sorted(over)[0]}")

print(f"FIGURE pin_access_checked {checked} pins of {len(copies)} copies")
for line in missed:
    print(f"FAIL pin_access {line}")
if missed:
    fail(f"{len(missed)} pins missed")
print("ok check_pin_access: every signal pin of every copy is reached on its own layer, and no wire runs over a copy")
