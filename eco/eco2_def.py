#!/usr/bin/env python3
"""DEF reading, editing and writing for the metal-only ECO 2.

Commands:
  edit    apply the plan's pin moves to the ECO 1 DEF, take the M2 to M4
          pieces beside each moved pin off its old net, and write the edited
          DEF and a routing DEF in which only the changed connections are
          nets and every other shape is a blockage
  splice  add the routed connections to the edited DEF
"""

import argparse
import json
import re
import sys

CHANGEABLE = {"M2", "M3", "M4", "V1", "V2", "V3"}
ROUTING = ("M2", "M3", "M4")


def fail(message):
    print(f"eco2_def: {message}")
    print("eco2_def: FAIL")
    sys.exit(1)


# technology and cells
def read_lef(paths, units):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M)
            layers[match.group(1)] = {"width": round(float(width.group(1)) * units) if width else 0,
                                      "type": kind.group(1) if kind else None}
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            rects = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                    rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            vias[match.group(1)] = rects
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                        rects.append((layer, x1, y1, x2, y2))
                pins[pin.group(1)] = rects
            if size:
                macros[match.group(1)] = {"size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)),
                                          "pins": pins}
    return layers, vias, macros


def orient_rect(rect, orient, width, height, x, y):
    layer, x1, y1, x2, y2 = rect
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    else:
        fail(f"orientation {orient} not handled")
    (a, b), (c, d) = points
    return (layer, x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d))


# DEF
class Def:
    def __init__(self, path):
        self.text = open(path).read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", self.text, re.M).group(1))
        self.components = {}
        body = self.section("COMPONENTS")
        for statement in body.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if match:
                self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        self.def_vias = {}
        for statement in self.section("VIAS", required=False).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                self.def_vias[match.group(1)] = match.group(2)
        self.nets = {}
        self.net_order = []
        for statement in split_statements(self.section("NETS")):
            name = statement.split()[1]
            self.nets[name] = statement
            self.net_order.append(name)

    def section(self, name, required=True):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", self.text, re.S | re.M)
        if not match:
            if required:
                fail(f"no {name} section")
            return ""
        return match.group(1)


def split_statements(body):
    statements = []
    current = []
    for line in body.splitlines(keepends=True):
        if re.match(r"\s*-\s", line) and current:
            statements.append("".join(current))
            current = []
        if line.strip():
            current.append(line)
    if current:
        statements.append("".join(current))
    return statements


def via_rects(name, tech_vias, def_vias):
    if name in tech_vias:
        return tech_vias[name]
    text = def_vias.get(name)
    if text is None:
        fail(f"via {name} not defined")
    if "VIARULE" in text:
        cut = [int(word) for word in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", text).groups()]
        bottom, cut_layer, top = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text).groups()
        spacing = [int(word) for word in re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", text).groups()]
        enclosure = [int(word) for word in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text).groups()]
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", text)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        rects = [(bottom, -width // 2 - enclosure[0], -height // 2 - enclosure[1], width // 2 + enclosure[0], height // 2 + enclosure[1]),
                 (top, -width // 2 - enclosure[2], -height // 2 - enclosure[3], width // 2 + enclosure[2], height // 2 + enclosure[3])]
        for row in range(rows):
            for column in range(columns):
                x = -width // 2 + column * (cut[0] + spacing[0])
                y = -height // 2 + row * (cut[1] + spacing[1])
                rects.append((cut_layer, x, y, x + cut[0], y + cut[1]))
        return rects
    rects = []
    for layer, x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


class Element:
    """One piece of a net's wiring: a segment, a via or a patch."""

    def __init__(self, kind, layer, points=None, via=None, rect=None, taper=False):
        self.kind = kind
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect
        self.taper = taper

    def shapes(self, context):
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            width = context.width(self.layer, self.taper)
            half = width // 2
            return [(self.layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]
        if self.kind == "via":
            x, y = self.points[0]
            return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in context.via(self.via)]
        x, y = self.points[0]
        a, b, c, d = self.rect
        return [(self.layer, x + a, y + b, x + c, y + d)]

    def layers(self, context):
        return {shape[0] for shape in self.shapes(context)}

    def text(self):
        taper = " TAPER" if self.taper else ""
        if self.kind == "segment":
            (x1, y1), (x2, y2) = self.points
            return f"{self.layer}{taper} ( {x1} {y1} ) ( {x2 if x2 != x1 else '*'} {y2 if y2 != y1 else '*'} )"
        if self.kind == "via":
            x, y = self.points[0]
            return f"{self.layer}{taper} ( {x} {y} ) {self.via}"
        x, y = self.points[0]
        return f"{self.layer}{taper} ( {x} {y} ) RECT ( {' '.join(str(value) for value in self.rect)} )"


class Context:
    def __init__(self, layers, tech_vias, design, ndr_width=None):
        self.layers = layers
        self.tech_vias = tech_vias
        self.design = design
        self.ndr_width = ndr_width or {}
        self.cache = {}

    def width(self, layer, taper):
        if not taper and layer in self.ndr_width:
            return self.ndr_width[layer]
        return self.layers[layer]["width"]

    def via(self, name):
        if name not in self.cache:
            self.cache[name] = via_rects(name, self.tech_vias, self.design.def_vias)
        return self.cache[name]

    def via_layers(self, name):
        rects = self.via(name)
        metals = sorted({rect[0] for rect in rects if self.layers.get(rect[0], {}).get("type") == "ROUTING"},
                        key=lambda layer: list(self.layers).index(layer))
        return metals


def parse_net(statement, context):
    """Connections, attributes and wiring elements of one NETS statement."""
    head, _, rest = statement.partition("+ ROUTED")
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("\n+", 1)[0] if False else head)
    connections = [(instance, pin) for instance, pin in connections
                   if not re.fullmatch(r"-?\d+", instance)]
    attributes = re.findall(r"\+\s+(USE\s+\S+|NONDEFAULTRULE\s+\S+|SOURCE\s+\S+|WEIGHT\s+\S+)", head)
    elements = []
    if rest:
        wiring = "+ ROUTED" + rest.rstrip().rstrip(";")
        wiring = re.split(r"\+\s+(?=USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)", wiring)[0]
        for path in re.split(r"\+ ROUTED|\bNEW\b", wiring):
            tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path)
            if not tokens:
                continue
            layer = tokens[0]
            taper = False
            index = 1
            point = None
            while index < len(tokens):
                token = tokens[index]
                if token == "TAPER":
                    taper = True
                elif token.startswith("("):
                    values = token.strip("()").split()
                    if token.strip("() ").count(" ") >= 3 and point is not None and tokens[index - 1] == "RECT":
                        pass
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if len(values) > 2:
                        fail(f"point with extension in {statement[:60]}")
                    if point is not None:
                        elements.append(Element("segment", layer, points=[point, (x, y)], taper=taper))
                    point = (x, y)
                elif token == "RECT":
                    values = [int(value) for value in tokens[index + 1].strip("()").split()]
                    elements.append(Element("rect", layer, points=[point], rect=values, taper=taper))
                    index += 1
                elif token in ("MASK", "STYLE"):
                    fail(f"{token} in net wiring not handled")
                else:
                    elements.append(Element("via", layer, points=[point], via=token, taper=taper))
                    metals = context.via_layers(token)
                    if layer in metals and len(metals) == 2:
                        layer = metals[1] if metals[0] == layer else metals[0]
                index += 1
    return connections, attributes, elements


def touching(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def prune(elements, anchors, removed_pins, context):
    """Split a net's wiring into what stays and what served only removed pins.

    The vias on removed pins go first, then every piece on M2 to M4 or V1 to
    V3 that joins at most one other piece and no remaining pin, until none
    is left. Held layers are never touched. The pieces taken off are
    returned in connected groups, each with the removed pins it reached.
    """
    shapes = [element.shapes(context) for element in elements]
    alive = [True] * len(elements)
    pin_of = {}
    for index, element in enumerate(elements):
        touched = [key for key, pin_shapes in removed_pins.items()
                   if element.kind == "via" and any(touching(shape, pin) for shape in shapes[index] for pin in pin_shapes)]
        if touched and not any(touching(shape, pin) for shape in shapes[index] for pin in anchors) \
                and element.layers(context) <= CHANGEABLE | {"M1"}:
            alive[index] = False
            pin_of[index] = touched[0]
    # every piece whose removal leaves the remaining pins as connected as before
    adjacent = [[other for other in range(len(elements)) if other != index
                 and any(touching(a, b) for a in shapes[index] for b in shapes[other])] for index in range(len(elements))]
    # wiring on a held layer cannot go, so the pieces that join it to the net
    # stay too and it ends as a stated stub rather than as floating metal
    terminal = [any(touching(shape, pin) for shape in shapes[index] for pin in anchors)
                or (alive[index] and not elements[index].layers(context) <= CHANGEABLE | {"M1"})
                or (alive[index] and elements[index].kind != "via" and "M1" in elements[index].layers(context))
                for index in range(len(elements))]

    def terminal_groups():
        seen = set()
        count = 0
        for start in range(len(elements)):
            if not (alive[start] and terminal[start]) or start in seen:
                continue
            count += 1
            stack = [start]
            seen.add(start)
            while stack:
                index = stack.pop()
                for other in adjacent[index]:
                    if alive[other] and other not in seen:
                        seen.add(other)
                        stack.append(other)
        return count

    groups_before = terminal_groups()
    changed = True
    while changed:
        changed = False
        for index in sorted(range(len(elements)), key=lambda index: len(adjacent[index])):
            if not alive[index] or terminal[index] or not elements[index].layers(context) <= CHANGEABLE:
                continue
            alive[index] = False
            if terminal_groups() > groups_before:
                alive[index] = True
            else:
                changed = True
    # the stub: what stays only to hold the wiring on held layers
    pin_terminal = [any(touching(shape, pin) for shape in shapes[index] for pin in anchors) for index in range(len(elements))]
    stub = []
    if any(pin_terminal[index] and alive[index] for index in range(len(elements))):
        reach = set()
        stack = [index for index in range(len(elements)) if pin_terminal[index] and alive[index]]
        # pieces on a path between two pins are needed; a piece that only a
        # held-layer terminal needs is stub
        keep = list(alive)
        changed = True
        while changed:
            changed = False
            for index in range(len(elements)):
                if not keep[index] or pin_terminal[index]:
                    continue
                neighbours = [other for other in adjacent[index] if keep[other]]
                if len(neighbours) <= 1:
                    keep[index] = False
                    stub.append(elements[index])
                    changed = True
    gone = [index for index in range(len(elements)) if not alive[index]]
    group = {index: index for index in gone}

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for position, first in enumerate(gone):
        for second in gone[position + 1:]:
            if any(touching(a, b) for a in shapes[first] for b in shapes[second]):
                group[root(first)] = root(second)
    groups = {}
    for index in gone:
        groups.setdefault(root(index), []).append(index)
    taken = [({pin_of[index] for index in members if index in pin_of}, [elements[index] for index in members])
             for members in groups.values()]
    prune.stub = stub
    return [element for index, element in enumerate(elements) if alive[index]], taken


def near(a, b, clearance):
    return a[0] == b[0] and a[1] < b[3] + clearance and b[1] < a[3] + clearance \
        and a[2] < b[4] + clearance and b[2] < a[4] + clearance


def pieces(elements, context):
    """Connected groups of wiring elements."""
    shapes = [element.shapes(context) for element in elements]
    result = []
    left = list(range(len(elements)))
    while left:
        members = [left.pop(0)]
        grown = True
        while grown:
            grown = False
            for index in list(left):
                if any(touching(a, b) for a in shapes[index] for member in members for b in shapes[member]):
                    members.append(index)
                    left.remove(index)
                    grown = True
        result.append([elements[index] for index in members])
    return result


def pin_shapes(design, macros, instance, pin):
    master, x, y, orient = design.components[instance]
    macro = macros.get(master)
    if macro is None or pin not in macro["pins"]:
        fail(f"no pin {pin} on {master}")
    width, height = macro["size"]
    return [orient_rect(rect, orient, width, height, x, y) for rect in macro["pins"][pin]]


def net_text(name, connections, attributes, elements):
    lines = [f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in connections)]
    for attribute in attributes:
        lines.append(f"      + {attribute}")
    for index, element in enumerate(elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text())
    return "\n".join(lines) + " ;\n"


def write_nets(design, replaced, added, path, header_only=False):
    order = [name for name in design.net_order] + [name for name in added if name not in design.nets]
    body = []
    for name in order:
        body.append(replaced.get(name) or added.get(name) or design.nets[name])
    text = design.text
    match = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
    nets = f"NETS {len(order)} ;\n" + "".join(body) + "END NETS"
    with open(path, "w") as handle:
        handle.write(text[:match.start()] + nets + text[match.end():])


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]") if False else name


AVOID_REACH = 600


def edit(args):
    plan = json.load(open(args.plan))
    design = Def(args.def_file)
    avoid = []
    for path in args.avoid or []:
        for line in open(path):
            match = re.search(r"route fault: .* at \(([\d.]+), ([\d.]+)\)", line)
            if match:
                avoid.append((float(match.group(1)) * design.units, float(match.group(2)) * design.units))
    avoid_reach = AVOID_REACH
    layers, tech_vias, macros = read_lef(args.lef, design.units)
    context = Context(layers, tech_vias, design)
    report = []

    # connections after the edit
    nets = {}
    def net(name):
        if name not in nets:
            if name in design.nets:
                connections, attributes, elements = parse_net(design.nets[name], context)
                nets[name] = {"connections": connections, "attributes": attributes, "elements": elements,
                              "removed_pins": [], "added_pins": [], "new": False}
            else:
                nets[name] = {"connections": [], "attributes": ["USE SIGNAL"], "elements": [],
                              "removed_pins": [], "added_pins": [], "new": True}
        return nets[name]

    def key(instance):
        return instance.replace("[", "\\[").replace("]", "\\]")

    def find(entry, instance, pin):
        for candidate in (instance, key(instance)):
            if (candidate, pin) in entry["connections"]:
                return candidate
        return None

    def net_name(name):
        return key(name) if key(name) in design.nets else name

    for new_net in plan["new_nets"]:
        instance, pin = new_net["driver"]
        entry = net(new_net["name"])
        name = key(instance) if key(instance) in design.components else instance
        entry["connections"].append((name, pin))
        entry["added_pins"].append((name, pin))
    for move in plan["moves"]:
        name = key(move["instance"]) if key(move["instance"]) in design.components else move["instance"]
        if name not in design.components:
            fail(f"no component {move['instance']}")
        if move["from"] is not None:
            old = net(net_name(move["from"]))
            if (name, move["pin"]) not in old["connections"]:
                fail(f"{move['instance']}/{move['pin']} not on {move['from']} in the DEF")
            old["connections"].remove((name, move["pin"]))
            old["removed_pins"].append((name, move["pin"]))
        if move["to"] is not None:
            new = net(net_name(move["to"]))
            new["connections"].append((name, move["pin"]))
            new["added_pins"].append((name, move["pin"]))

    # wiring beside the moved pins
    stubs = []
    replaced = {}
    added = {}
    # Wiring that served only moved pins bound for one new net goes with them,
    # less the pieces that touch or crowd the old net's remaining wiring, so
    # that the new connection reaches the pins where the old one did.
    destination = {}
    for name, entry in nets.items():
        entry["transferred"] = []
        for pin in entry["added_pins"]:
            destination[pin] = name
    clearance = int(args.clearance * design.units)
    for name, entry in nets.items():
        if not (entry["removed_pins"] and entry["elements"]):
            continue
        removed_shapes = {(instance, pin): pin_shapes(design, macros, instance, pin)
                          for instance, pin in entry["removed_pins"]}
        anchors = [shape for instance, pin in entry["connections"]
                   if (instance, pin) not in entry["added_pins"] and instance != "PIN"
                   for shape in pin_shapes(design, macros, instance, pin)]
        kept, taken = prune(entry["elements"], anchors, removed_shapes, context)
        if prune.stub:
            held_layers = sorted({layer for element in prune.stub for layer in element.layers(context)} - CHANGEABLE)
            report.append(f"net {name}: unloaded stub of {len(prune.stub)} pieces left, held layers {held_layers}: "
                          + "; ".join(element.text() for element in prune.stub))

        # Where an earlier routing attempt failed beside a moved pin, the
        # net's own M2 to M4 pieces beside that pin go too, and the net is
        # joined again around it.
        crowded = [pin for pin, pin_geometry in removed_shapes.items()
                   if any(abs((shape[1] + shape[3]) / 2 - point[0]) < avoid_reach and abs((shape[2] + shape[4]) / 2 - point[1]) < avoid_reach
                          for shape in pin_geometry for point in avoid)]
        if crowded and args.beside > 0:
            crowded_shapes = [shape for pin in crowded for shape in removed_shapes[pin]]
            beside = int(args.beside * design.units)
            cleared = [element for element in kept if element.layers(context) <= CHANGEABLE
                       and any(shape[1] < pin[3] + beside and pin[1] < shape[3] + beside
                               and shape[2] < pin[4] + beside and pin[2] < shape[4] + beside
                               for shape in element.shapes(context) for pin in crowded_shapes)]
            kept = [element for element in kept if element not in cleared]
            kept, dead = prune(kept, anchors, {}, context)
            taken.append((set(), cleared + [element for _, elements in dead for element in elements]))
            if cleared:
                entry["reconnect"] = [shape for pin in crowded for shape in removed_shapes[pin]]
                entry["anchors"] = anchors
            report.append(f"net {name}: {len(cleared)} pieces beside {', '.join(pin[0] + '/' + pin[1] for pin in crowded)} cleared")
        entry["elements"] = kept
        kept_shapes = [shape for element in kept for shape in element.shapes(context)]
        for pins_reached, elements in taken:
            targets = {destination.get(pin) for pin in pins_reached}
            if len(targets) == 1 and None not in targets:
                target = targets.pop()
                moved = [element for element in elements
                         if not any(near(shape, other, clearance) for shape in element.shapes(context) for other in kept_shapes)
                         and not ({"M1"} & element.layers(context) and element.kind != "via")]
                for element in moved:
                    report.append(f"net {name}: {element.text()} goes to {target}")
                nets[target]["transferred"].extend(moved)
                elements = [element for element in elements if element not in moved]
            for element in elements:
                report.append(f"net {name}: removed {element.text()}")

    for name, entry in nets.items():
        elements = entry["elements"] + entry["transferred"]
        text = net_text(name, entry["connections"], entry["attributes"], elements)
        (added if entry["new"] else replaced)[name] = text
    write_nets(design, replaced, added, args.edited)

    # routing DEF: the added connections as nets, every other shape a blockage
    routed = [name for name, entry in nets.items() if entry["added_pins"] or entry.get("reconnect")]
    window_points = []
    taps = {name: [] for name in routed}
    for name in routed:
        entry = nets[name]
        entry["reached"] = set()
        for piece in pieces(entry["transferred"], context):
            piece_shapes = [shape for element in piece for shape in element.shapes(context)]
            entry["reached"].update(pin for pin in entry["added_pins"]
                                    if any(touching(shape, other) for shape in pin_shapes(design, macros, *pin)
                                           for other in piece_shapes if other[0] in ("M1", "V1")))
            tap = pick_tap(piece, entry["added_pins"], design, macros, context, avoid=avoid)
            if tap is None:
                tap = pick_tap(piece, entry["added_pins"], design, macros, context)
            if tap is None:
                fail(f"net {name} has a moved piece with nothing on M2 to M4")
            taps[name].append((tap[0], f"moved wiring {tap[2]}"))
        for pin in entry["added_pins"]:
            if pin not in entry["reached"]:
                for shape in pin_shapes(design, macros, *pin):
                    window_points += [(shape[1], shape[2]), (shape[3], shape[4])]
        if entry.get("reconnect"):
            for piece in pieces(entry["elements"], context):
                if not any(touching(shape, anchor) for element in piece for shape in element.shapes(context)
                           for anchor in entry["anchors"]):
                    continue
                tap = pick_tap(piece, [], design, macros, context, centre_shapes=entry["reconnect"])
                if tap is not None:
                    taps[name].append((tap[0], f"rejoined at {tap[2]}"))
        elif entry["elements"]:
            tap = pick_tap(entry["elements"], entry["added_pins"], design, macros, context,
                           avoid=[point for point in avoid])
            if tap is None:
                fail(f"net {name} has no M2 to M4 segment to branch from")
            taps[name].append((tap[0], f"branch from {tap[2]}"))
        for shape, _ in taps[name]:
            window_points += [(shape[1], shape[2]), (shape[3], shape[4])]
    margin = int(args.margin * design.units)
    window = (min(p[0] for p in window_points) - margin, min(p[1] for p in window_points) - margin,
              max(p[0] for p in window_points) + margin, max(p[1] for p in window_points) + margin)
    inside = lambda shape: shape[1] < window[2] and shape[3] > window[0] and shape[2] < window[3] and shape[4] > window[1]
    # Every other net keeps its name, with its shapes as special wiring, so
    # that the router judges spacing against whole wires. A routed net's own
    # shapes near its tap are left out, and the rest of them stand as a net
    # of their own.
    blockages = []
    held = []
    pins = []
    tap_gap = int(args.tap_clearance * design.units)
    for name in design.net_order + [name for name in nets if nets[name]["new"]]:
        if name in nets:
            elements = nets[name]["elements"] + nets[name]["transferred"]
        else:
            statement = design.nets[name]
            if "+ ROUTED" not in statement:
                continue
            elements = parse_net(statement, context)[2]
        shapes = [(shape, element) for element in elements for shape in element.shapes(context)
                  if inside(shape) and shape[0] in ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4")]
        if name in routed:
            for box, why in taps[name]:
                pins.append((name, [box]))
                report.append(f"net {name}: tap {box[0]} at ({box[1]} {box[2]}) ({why})")
                shapes = [(shape, element) for shape, element in shapes
                          if shape[1] > box[3] + tap_gap or shape[3] < box[1] - tap_gap or shape[2] > box[4] + tap_gap or shape[4] < box[2] - tap_gap]
            name = f"{name}_held"
        if shapes:
            if name.endswith("_held") and name[:-5] in nets:
                connections = nets[name[:-5]]["connections"]
                connections = [pin for pin in connections if pin not in nets[name[:-5]]["added_pins"]]
            elif name in nets:
                connections = nets[name]["connections"]
            else:
                connections = parse_net(design.nets[name], context)[0] if False else net_connections(design.nets[name])
            held.append((name, shapes, [pin for pin in connections if pin[0] in design.components]))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                design.text, re.M).groups()]
    for layer in ROUTING:
        for box in ((die[0], die[1], die[2], window[1]), (die[0], window[3], die[2], die[3]),
                    (die[0], window[1], window[0], window[3]), (window[2], window[1], die[2], window[3])):
            if box[2] > box[0] and box[3] > box[1]:
                blockages.append((layer,) + box)
    lines = [f"    - LAYER {shape[0]} RECT ( {shape[1]} {shape[2]} ) ( {shape[3]} {shape[4]} ) ;" for shape in blockages]
    pin_lines = []
    for index, (name, plates) in enumerate(pins):
        x = (plates[0][1] + plates[0][3]) // 2
        y = (plates[0][2] + plates[0][4]) // 2
        layers = "".join(f"\n        + LAYER {shape[0]} ( {shape[1] - x} {shape[2] - y} ) ( {shape[3] - x} {shape[4] - y} )"
                         for shape in plates)
        pin_lines.append(f"    - eco2_tap_{index} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT{layers}\n        + PLACED ( {x} {y} ) N ;")
    net_lines = []
    for name in routed:
        connections = [(instance, pin) for instance, pin in nets[name]["added_pins"] if (instance, pin) not in nets[name]["reached"]]
        connections += [("PIN", f"eco2_tap_{index}") for index, (pin_net, _) in enumerate(pins) if pin_net == name]
        net_lines.append(f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;")
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", design.text, re.S | re.M).group(1)
    special_nets = split_statements(special)
    for name, shapes, connections in held:
        rects = []
        vias = []
        for shape, element in shapes:
            if element.kind == "via":
                if element not in vias:
                    vias.append(element)
            else:
                rects.append(shape)
        text = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in connections) + "".join(f"\n      + RECT {shape[0]} ( {shape[1]} {shape[2]} ) ( {shape[3]} {shape[4]} )" for shape in rects)
        for index, via in enumerate(vias):
            x, y = via.points[0]
            text += f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {via.layer} 0 ( {x} {y} ) {via.via}"
        special_nets.append(text + " + USE SIGNAL ;\n")
    text = design.text
    match = re.search(r"^SPECIALNETS\s+\d+\s*;.*?^END SPECIALNETS", text, re.S | re.M)
    text = text[:match.start()] + f"SPECIALNETS {len(special_nets)} ;\n" + "".join(special_nets) + "END SPECIALNETS" + text[match.end():]
    text = replace_section(text, "NETS", net_lines)
    text = replace_section(text, "PINS", pin_lines)
    if re.search(r"^BLOCKAGES\s", text, re.M):
        fail("the DEF has blockages already")
    text = text.replace("\nSPECIALNETS", f"\nBLOCKAGES {len(lines)} ;\n" + "\n".join(lines) + "\nEND BLOCKAGES\n\nSPECIALNETS", 1)
    with open(args.routing, "w") as handle:
        handle.write(text)
    summary = {"routed_nets": routed, "window": window, "taps": len(pins), "blockages": len(blockages),
               "changed_nets": sorted(nets), "report": report}
    json.dump(summary, open(args.summary, "w"), indent=1)
    for line in report:
        print(f"eco2_def: {line}")
    print(f"eco2_def: {len(nets)} nets changed, {len(routed)} to route, {len(pins)} tap shapes, "
          f"window {[value / design.units for value in window]}")
    print("eco2_def: PASS")


def top_plate(element, context):
    metals = [shape for shape in element.shapes(context) if shape[0] in ROUTING]
    if not metals:
        fail(f"via {element.text()} has no plate on M2 to M4")
    return max(metals, key=lambda shape: ROUTING.index(shape[0]))


def pick_tap(elements, added_pins, design, macros, context, centre_shapes=None, avoid=()):
    """The tap of a net's added branch: its nearest segment on M2 to M4, or a
    via's M2 to M4 plate where the net has no segment there, away from the
    places where an earlier attempt failed."""
    points = [((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
              for shape in (centre_shapes or [shape for instance, pin in added_pins
                                              for shape in pin_shapes(design, macros, instance, pin)])]
    centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
    best = None
    for rank, kinds in enumerate((("segment",), ("via", "rect"))):
        for element in elements:
            if element.kind not in kinds:
                continue
            for shape in element.shapes(context):
                if shape[0] not in ROUTING or any(shape[1] - AVOID_REACH < point[0] < shape[3] + AVOID_REACH
                                                  and shape[2] - AVOID_REACH < point[1] < shape[4] + AVOID_REACH
                                                  for point in avoid):
                    continue
                x = min(max(centre[0], shape[1]), shape[3])
                y = min(max(centre[1], shape[2]), shape[4])
                cost = abs(x - centre[0]) + abs(y - centre[1])
                if best is None or cost < best[0]:
                    best = (cost, shape, element, x, y)
        if best is not None:
            break
    if best is None:
        return None
    _, shape, element, x, y = best
    return shape, shape, element.text()


def net_connections(statement):
    head = statement.split("+", 1)[0]
    return [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def io_pin_shapes(design, name):
    return []


def replace_section(text, name, lines):
    match = re.search(rf"^{name}\s+\d+\s*;.*?^END {name}", text, re.S | re.M)
    body = f"{name} {len(lines)} ;\n" + "".join(line + "\n" for line in lines) + f"END {name}"
    if not match:
        return text.replace("\nEND DESIGN", f"\n{body}\n\nEND DESIGN")
    return text[:match.start()] + body + text[match.end():]


def splice(args):
    design = Def(args.edited)
    routed = Def(args.routed)
    layers, tech_vias, macros = read_lef(args.lef, design.units)
    context = Context(layers, tech_vias, design)
    routed_context = Context(layers, tech_vias, routed)
    summary = json.load(open(args.summary))
    replaced = {}
    added = {}
    report = []
    for name in summary["routed_nets"]:
        if name not in routed.nets:
            fail(f"net {name} missing from the routed DEF")
        _, _, new_elements = parse_net(routed.nets[name], routed_context)
        if not new_elements:
            fail(f"net {name} was not routed")
        connections, attributes, elements = parse_net(design.nets[name], context)
        pin_m1 = [shape for instance, pin in connections if instance in design.components
                  for shape in pin_shapes(design, macros, instance, pin) if shape[0] == "M1"]
        for element in new_elements:
            held = element.layers(routed_context) - CHANGEABLE
            if held == {"M1"} and element.kind == "via":
                # a via onto a cell pin: its M1 plate must lie inside the pin,
                # so that the M1 mask is unchanged
                plates = [shape for shape in element.shapes(routed_context) if shape[0] == "M1"]
                if all(any(pin[1] <= plate[1] and pin[2] <= plate[2] and pin[3] >= plate[3] and pin[4] >= plate[4]
                           for pin in pin_m1) for plate in plates):
                    report.append(f"net {name}: {element.text()} has its M1 plate inside a pin of the net")
                    continue
            if held:
                fail(f"net {name} routed on {sorted(held)}: {element.text()}")
            if element.kind == "via" and element.via not in tech_vias and element.via not in design.def_vias:
                fail(f"net {name} uses via {element.via}, which the DEF does not define")
        replaced[name] = net_text(name, connections, attributes, elements + new_elements)
        report.append(f"net {name}: {len(new_elements)} pieces added")
    write_nets(design, replaced, added, args.out)
    for line in report:
        print(f"eco2_def: {line}")
    print("eco2_def: PASS")


def check(args):
    """Violations of the routing session that touch a new wire.

    The routing session sees the kept wiring near each tap as a net of its
    own and cut at the window, so a violation between a net and its own kept
    wiring, or one that no new wire touches, is not a fault of the route.
    """
    routed = Def(args.routed)
    layers, tech_vias, macros = read_lef(args.lef, routed.units)
    context = Context(layers, tech_vias, routed)
    summary = json.load(open(args.summary))
    wires = {}
    for name in summary["routed_nets"]:
        if name not in routed.nets:
            fail(f"net {name} missing from the routed DEF")
        wires[name] = [shape for element in parse_net(routed.nets[name], context)[2] for shape in element.shapes(context)]
        if not wires[name]:
            fail(f"net {name} was not routed")
    edited = Def(args.edited)
    own = {name: set(net_connections(edited.nets[name])) for name in summary["routed_nets"] if name in edited.nets}
    edited_context = Context(layers, tech_vias, edited)
    kept = {name: [shape for element in parse_net(edited.nets[name], edited_context)[2] for shape in element.shapes(edited_context)]
            for name in own}
    text = open(args.drc).read()
    items = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)", text)
    if text.count("violation type:") != len(items):
        fail(f"{text.count('violation type:') - len(items)} violations of {args.drc} not parsed")
    faults = []
    for kind, sources, x1, y1, x2, y2, layer in items:
        nets = set(re.findall(r"net:(\S+)", sources))
        mine = nets & set(wires)
        if not mine:
            continue
        if any(f"{name}_held" in nets for name in mine) and len(nets) == 2:
            continue
        iterms = re.findall(r"iterm:(\S+)/(\S+)", sources)
        if iterms and all(any((instance, pin) in own.get(name, ()) for name in mine) for instance, pin in iterms) \
                and len(nets) == 1:
            continue
        box = (layer,) + tuple(round(float(value) * routed.units) for value in (x1, y1, x2, y2))
        for name in mine:
            for shape in wires[name]:
                if not touching(box, shape):
                    continue
                # the part of the new wire at the fault, unless the kept
                # wiring of the net covers it already
                part = (layer, max(box[1], shape[1]), max(box[2], shape[2]), min(box[3], shape[3]), min(box[4], shape[4]))
                if not any(old[0] == layer and old[1] <= part[1] and old[2] <= part[2] and old[3] >= part[3] and old[4] >= part[4]
                           for old in kept.get(name, ())):
                    faults.append(f"{kind} on {layer} at ({x1}, {y1}): {sources.strip()}")
                    break
            else:
                continue
            break
    for fault in faults:
        print(f"eco2_def: route fault: {fault}")
    print(f"eco2_def: {len(items)} violations in the session, {len(faults)} on new wires")
    if faults:
        print("eco2_def: FAIL")
        sys.exit(1)
    print("eco2_def: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    edit_parser = commands.add_parser("edit")
    edit_parser.add_argument("--plan", required=True)
    edit_parser.add_argument("--def", dest="def_file", required=True)
    edit_parser.add_argument("--lef", nargs="+", required=True)
    edit_parser.add_argument("--edited", required=True)
    edit_parser.add_argument("--routing", required=True)
    edit_parser.add_argument("--summary", required=True)
    edit_parser.add_argument("--margin", type=float, default=3.0)
    edit_parser.add_argument("--tap-clearance", type=float, default=0.3)
    edit_parser.add_argument("--clearance", type=float, default=0.05)
    edit_parser.add_argument("--avoid", nargs="*", help="check logs of earlier attempts")
    edit_parser.add_argument("--beside", type=float, default=0.25)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--edited", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--summary", required=True)
    splice_parser.add_argument("--lef", nargs="+", required=True)
    splice_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--routed", required=True)
    check_parser.add_argument("--drc", required=True)
    check_parser.add_argument("--summary", required=True)
    check_parser.add_argument("--edited", required=True)
    check_parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    {"edit": edit, "splice": splice, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
