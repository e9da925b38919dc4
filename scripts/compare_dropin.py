#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction
from pathlib import Path

MODELS = [("SS", "{top}_SS.lib"), ("TT", "{top}_TT.lib"), ("FF", "{top}_FF.lib"),
          ("shift_SS", "{top}_shift_SS.lib"), ("shift_FF", "{top}_shift_FF.lib")]

TIME_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
               "rise_constraint", "fall_constraint"}
TIME_ATTRIBUTES = {"max_transition", "min_transition", "min_period",
                   "min_pulse_width_high", "min_pulse_width_low"}
CAPACITANCE_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance",
                          "max_capacitance", "min_capacitance",
                          "rise_capacitance_range", "fall_capacitance_range"}
TIME_VARIABLES = {"input_net_transition", "related_pin_transition",
                  "constrained_pin_transition", "input_transition_time"}
CAPACITANCE_VARIABLES = {"total_output_net_capacitance"}

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?$")


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, kind, text):
        if kind == "FAIL":
            self.failures += 1
        print("%s %s" % (kind, text))


def is_number(text):
    return bool(NUMBER.match(text))


# abstract

def lef_tokens(path):
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|[^\s;]+|;', line):
            tokens.append((word, number))
    return tokens


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0
        self.units = 1000
        self.macros = {}

    def fail(self, text, number=None):
        if number is None:
            number = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unparsed("%s:%d: %s" % (self.path, number, text))

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail("%s expected, %s found" % (expected, word))
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def coordinate(self, word):
        try:
            scaled = Decimal(word) * self.units
        except InvalidOperation:
            self.fail("number expected, %s found" % word)
        if scaled != scaled.to_integral_value():
            self.fail("%s lies off the grid of %d per um" % (word, self.units))
        return Fraction(int(scaled), self.units)

    def read(self):
        while self.position < len(self.tokens):
            key = self.take()
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif key == "UNITS":
                self.read_units()
            elif key == "MACRO":
                self.read_macro()
            elif key == "END" and self.peek() == "LIBRARY":
                self.take()
                if self.position != len(self.tokens):
                    self.fail("text after END LIBRARY")
                break
            else:
                self.fail("unknown statement %s" % key, self.tokens[self.position - 1][1])
        if not self.macros:
            self.fail("no MACRO")
        return self

    def read_units(self):
        while self.peek() != "END":
            words = self.statement()
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                self.units = int(words[2])
            else:
                self.fail("unknown unit %s" % " ".join(words))
        self.take("END")
        self.take("UNITS")

    def read_macro(self):
        name = self.take()
        macro = {"attributes": {}, "size": None, "pins": {}, "obstructions": {}}
        while True:
            key = self.take()
            if key == "END":
                self.take(name)
                break
            if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "ORIGIN"):
                macro["attributes"][key] = " ".join(self.statement())
            elif key == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE x BY y expected")
                macro["size"] = (self.coordinate(words[0]), self.coordinate(words[2]))
            elif key == "PIN":
                pin_name = self.take()
                if pin_name in macro["pins"]:
                    self.fail("pin %s given twice" % pin_name)
                macro["pins"][pin_name] = self.read_pin(pin_name)
            elif key == "OBS":
                for layer, shape in self.read_shapes():
                    macro["obstructions"].setdefault(layer, []).append(shape)
            else:
                self.fail("unknown statement %s in macro %s" % (key, name))
        if macro["size"] is None:
            self.fail("macro %s has no SIZE" % name)
        self.macros[name] = macro

    def read_pin(self, name):
        pin = {"DIRECTION": None, "USE": None, "other": [], "ports": []}
        while True:
            key = self.take()
            if key == "END":
                self.take(name)
                break
            if key in ("DIRECTION", "USE"):
                words = self.statement()
                if len(words) != 1:
                    self.fail("%s takes one word" % key)
                pin[key] = words[0]
            elif key == "PORT":
                pin["ports"].append(tuple(sorted(self.read_shapes())))
            elif key in ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "PROPERTY") or key.startswith("ANTENNA"):
                pin["other"].append(" ".join([key] + self.statement()))
            else:
                self.fail("unknown statement %s in pin %s" % (key, name))
        pin["ports"].sort()
        pin["other"].sort()
        return pin

    # the shapes of one PORT or of OBS, up to its END
    def read_shapes(self):
        shapes = []
        layer = None
        while True:
            key = self.take()
            if key == "END":
                return shapes
            words = self.statement()
            if key == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = " ".join(words)
                continue
            if layer is None:
                self.fail("%s before any LAYER" % key)
            mask = ""
            if words[:1] == ["MASK"] and len(words) > 1:
                mask = "MASK " + words[1]
                words = words[2:]
            if key == "RECT" and len(words) == 4:
                x1, y1, x2, y2 = (self.coordinate(word) for word in words)
                shapes.append((layer, ("RECT", mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif key == "POLYGON" and len(words) >= 6 and len(words) % 2 == 0:
                points = tuple(self.coordinate(word) for word in words)
                shapes.append((layer, ("POLYGON", mask) + points))
            else:
                self.fail("unknown shape %s %s" % (key, " ".join(words)))


def show_shape(layer, shape):
    numbers = " ".join("%g" % float(value) for value in shape[2:])
    return "%s %s(%s)" % (layer, shape[1] + " " if shape[1] else "", numbers)


def shape_difference(base_shapes, views_shapes, limit=3):
    base_only = [shape for shape in base_shapes if shape not in views_shapes]
    views_only = [shape for shape in views_shapes if shape not in base_shapes]
    parts = []
    for label, shapes in (("base only", base_only), ("new only", views_only)):
        if shapes:
            shown = ", ".join(show_shape(*shape) for shape in shapes[:limit])
            more = " and %d more" % (len(shapes) - limit) if len(shapes) > limit else ""
            parts.append("%s %s%s" % (label, shown, more))
    return "; ".join(parts) or "same shapes in other ports"


def compare_abstracts(report, base_path, views_path, top):
    try:
        base = LefReader(base_path).read().macros
        views = LefReader(views_path).read().macros
    except OSError as error:
        report.line("FAIL", "abstract: %s" % error)
        return
    except Unparsed as error:
        report.line("FAIL", "abstract: %s" % error)
        return
    for path, macros in ((base_path, base), (views_path, views)):
        if list(macros) != [top]:
            report.line("FAIL", "abstract %s holds macros %s, %s alone expected" % (path, " ".join(macros), top))
            return
    base, views = base[top], views[top]

    # macro and outline
    for key in sorted(set(base["attributes"]) | set(views["attributes"])):
        first, second = base["attributes"].get(key), views["attributes"].get(key)
        if first != second:
            report.line("FAIL", "abstract %s %s against %s" % (key, first, second))
    if base["size"] != views["size"]:
        report.line("FAIL", "abstract size %g x %g um against %g x %g um" %
                    tuple(float(value) for value in base["size"] + views["size"]))
    else:
        report.line("PASS", "abstract size %g x %g um" % tuple(float(value) for value in base["size"]))

    # pins
    base_pins, views_pins = base["pins"], views["pins"]
    for name in sorted(set(base_pins) - set(views_pins)):
        report.line("FAIL", "abstract pin %s in the base abstract only" % name)
    for name in sorted(set(views_pins) - set(base_pins)):
        report.line("FAIL", "abstract pin %s in the new abstract only" % name)
    supply = [name for name, pin in base_pins.items() if pin["USE"] in ("POWER", "GROUND")]
    alike = 0
    shape_count = 0
    for name in sorted(set(base_pins) & set(views_pins)):
        first, second = base_pins[name], views_pins[name]
        faults = []
        for key in ("DIRECTION", "USE"):
            if first[key] != second[key]:
                faults.append("%s %s against %s" % (key.lower(), first[key], second[key]))
        if first["other"] != second["other"]:
            faults.append("attributes %s against %s" % ("; ".join(first["other"]), "; ".join(second["other"])))
        if first["ports"] != second["ports"]:
            faults.append("shapes differ: " + shape_difference(
                [shape for port in first["ports"] for shape in port],
                [shape for port in second["ports"] for shape in port]))
        if faults:
            kind = "supply pin" if name in supply else "pin"
            report.line("FAIL", "abstract %s %s %s" % (kind, name, ", ".join(faults)))
        elif name not in supply:
            alike += 1
            shape_count += sum(len(port) for port in first["ports"])
    signal_count = len(base_pins) - len(supply)
    if signal_count == 0:
        report.line("FAIL", "abstract %s has no signal pin" % base_path)
    elif alike == signal_count and len(views_pins) == len(base_pins):
        report.line("PASS", "abstract %d signal pins alike in direction, use and %d shapes" % (alike, shape_count))

    # supply shapes
    if not supply:
        report.line("FAIL", "abstract %s has no supply pin" % base_path)
    for name in sorted(supply):
        pin = base_pins[name]
        if name in views_pins and pin == views_pins[name]:
            layers = sorted({layer for port in pin["ports"] for layer, shape in port})
            count = sum(len(port) for port in pin["ports"])
            if count == 0:
                report.line("FAIL", "abstract supply pin %s has no shape" % name)
            else:
                report.line("PASS", "abstract supply pin %s %d shapes alike on %s" % (name, count, " ".join(layers)))

    # obstructions
    base_obstructions, views_obstructions = base["obstructions"], views["obstructions"]
    faults = 0
    for layer in sorted(set(base_obstructions) | set(views_obstructions)):
        first = sorted(base_obstructions.get(layer, []))
        second = sorted(views_obstructions.get(layer, []))
        if first != second:
            faults += 1
            report.line("FAIL", "abstract obstruction %s: %d against %d rectangles, %s" % (
                layer, len(first), len(second),
                shape_difference([(layer, shape) for shape in first], [(layer, shape) for shape in second])))
    if not base_obstructions:
        report.line("NOTE", "abstract %s has no obstruction" % base_path)
    elif not faults:
        report.line("PASS", "abstract obstructions alike on %d layers, %d rectangles" % (
            len(base_obstructions), sum(len(shapes) for shapes in base_obstructions.values())))


# Liberty

LIBERTY_TOKEN = re.compile(r'\\[ \t]*\r?\n|\s+|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|.', re.S)


class Node:
    def __init__(self, kind, name, values, line, children=None):
        self.kind = kind
        self.name = name
        self.values = values
        self.line = line
        self.children = children or []


def liberty_tokens(path):
    text = path.read_text()
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise Unparsed("%s:%d: comment without an end" % (path, line))
            line += text.count("\n", position, end)
            position = end + 2
            continue
        match = LIBERTY_TOKEN.match(text, position)
        word = match.group()
        if word.startswith("\\") and "\n" not in word or word == '"':
            raise Unparsed("%s:%d: unexpected %s" % (path, line, word))
        if not word.isspace() and not word.startswith("\\"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.tokens = liberty_tokens(path)
        self.position = 0

    def fail(self, text):
        number = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Unparsed("%s:%d: %s" % (self.path, number, text))

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a group")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail("%s expected, %s found" % (expected, word))
        self.position += 1
        return word

    def read(self):
        statements = self.statements(top=True)
        if len(statements) != 1 or statements[0].kind != "group" or statements[0].name != "library":
            raise Unparsed("%s: one library group expected" % self.path)
        return statements[0]

    def statements(self, top=False):
        found = []
        while True:
            if top and self.position >= len(self.tokens):
                return found
            if not top and self.peek() == "}":
                self.take()
                return found
            found.append(self.statement())

    def statement(self):
        line = self.tokens[self.position][1]
        name = self.take()
        if not re.match(r"[A-Za-z_]\w*$", name):
            self.fail("attribute or group name expected, %s found" % name)
        if self.peek() == ":":
            self.take()
            value = self.take()
            if value in "(){}:;,":
                self.fail("value of %s expected, %s found" % (name, value))
            self.take(";")
            return Node("simple", name, [value.strip('"') if value.startswith('"') else value], line)
        self.take("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word in "(){}:;,":
                self.fail("value expected in %s(), %s found" % (name, word))
            values.append(word.strip('"') if word.startswith('"') else word)
            if self.peek() == ",":
                self.take()
                if self.peek() == ")":
                    self.fail("value expected after a comma in %s()" % name)
            elif self.peek() != ")":
                self.fail("comma or ) expected in %s(), %s found" % (name, self.peek()))
        self.take(")")
        if self.peek() == "{":
            self.take()
            return Node("group", name, values, line, self.statements())
        self.take(";")
        return Node("complex", name, values, line)


def unit_scale(text, units, path):
    match = re.match(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*$", text)
    if not match or match.group(2).lower() not in units:
        raise Unparsed("%s: unit %s not known" % (path, text))
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def at(self, point):
        return interpolate(self.axes, self.values, point)


def interpolate(axes, values, point):
    if not axes:
        return values
    axis, rest = axes[0], axes[1:]
    value = point[0]
    if len(axis) == 1:
        return interpolate(rest, values[0], point[1:])
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    low = interpolate(rest, values[index], point[1:])
    high = interpolate(rest, values[index + 1], point[1:])
    return low + (high - low) * (value - axis[index]) / (axis[index + 1] - axis[index])


def grid_points(axes):
    if not axes:
        yield ()
        return
    for value in axes[0]:
        for rest in grid_points(axes[1:]):
            yield (value,) + rest


def numbers(text, path, line):
    try:
        return [float(word) for word in text.replace(" ", "").split(",") if word != ""]
    except ValueError:
        raise Unparsed("%s:%d: numbers expected in %s" % (path, line, text))


class Model:
    def __init__(self, path, top):
        self.path = path
        library = LibertyReader(path).read()
        self.name = library.values[0] if library.values else ""
        self.header = {}
        self.templates = {}
        self.time_scale = None
        self.capacitance_scale = None
        cells = []
        for child in library.children:
            if child.kind == "group" and child.name == "lu_table_template":
                self.templates[child.values[0]] = child
            elif child.kind == "group" and child.name == "cell":
                cells.append(child)
            elif child.name == "time_unit":
                self.time_scale = unit_scale(child.values[0], {"ps": 1.0, "ns": 1000.0, "us": 1e6}, path)
            elif child.name == "capacitive_load_unit":
                if len(child.values) != 2:
                    raise Unparsed("%s:%d: capacitive_load_unit(value, unit) expected" % (path, child.line))
                self.capacitance_scale = unit_scale(
                    "".join(child.values), {"ff": 1.0, "pf": 1000.0}, path)
            elif child.kind == "group":
                self.header.setdefault(child.name, []).append(flatten(child))
            else:
                self.header.setdefault(child.name, []).append(
                    " ".join(repr(float(value)) if is_number(value) else value for value in child.values))
        if self.time_scale is None or self.capacitance_scale is None:
            raise Unparsed("%s: time_unit or capacitive_load_unit missing" % path)
        cells = [cell for cell in cells if cell.values == [top]]
        if len(cells) != 1:
            raise Unparsed("%s: one cell %s expected" % (path, top))
        self.cell = cells[0]
        self.cell_attributes = {}
        self.supplies = {}
        self.ports = {}
        self.buses = {}
        for child in self.cell.children:
            if child.kind == "group" and child.name == "pin":
                self.add_pin(child)
            elif child.kind == "group" and child.name == "bus":
                attributes = {}
                for member in child.children:
                    if member.kind == "group" and member.name == "pin":
                        self.add_pin(member)
                    elif member.kind == "group":
                        self.unhandled(member)
                    else:
                        attributes[member.name] = member.values
                self.buses[child.values[0]] = attributes
            elif child.kind == "group" and child.name in ("pg_pin", "type"):
                self.supplies["%s %s" % (child.name, child.values[0])] = flatten(child)
            elif child.kind == "group":
                self.unhandled(child)
            else:
                self.cell_attributes.setdefault(child.name, []).append(" ".join(child.values))

    def unhandled(self, node):
        raise Unparsed("%s:%d: group %s is not compared" % (self.path, node.line, node.name))

    def add_pin(self, node):
        if len(node.values) != 1:
            raise Unparsed("%s:%d: pin with %d names" % (self.path, node.line, len(node.values)))
        name = node.values[0]
        if name in self.ports:
            raise Unparsed("%s:%d: pin %s given twice" % (self.path, node.line, name))
        attributes = {}
        arcs = {}
        for child in node.children:
            if child.kind == "group" and child.name == "timing":
                key, arc = self.read_arc(child)
                label = key
                count = 2
                while label in arcs:
                    label = "%s #%d" % (key, count)
                    count += 1
                arcs[label] = arc
            elif child.kind == "group":
                self.unhandled(child)
            elif child.name in attributes:
                raise Unparsed("%s:%d: %s given twice in pin %s" % (self.path, child.line, child.name, name))
            else:
                attributes[child.name] = child.values
        self.ports[name] = {"attributes": attributes, "arcs": arcs}

    def read_arc(self, node):
        labels = {}
        numbers_found = {}
        tables = {}
        for child in node.children:
            if child.kind == "group" and child.name in TIME_TABLES:
                if child.name in tables:
                    raise Unparsed("%s:%d: %s given twice in one timing group" % (self.path, child.line, child.name))
                tables[child.name] = self.read_table(child)
            elif child.kind == "group":
                self.unhandled(child)
            elif len(child.values) == 1 and is_number(child.values[0]):
                numbers_found[child.name] = float(child.values[0])
            else:
                labels[child.name] = " ".join(child.values)
        kind = labels.pop("timing_type", "combinational")
        parts = [kind]
        if "related_pin" in labels:
            parts.append("from " + labels.pop("related_pin"))
        if "timing_sense" in labels:
            parts.append(labels.pop("timing_sense"))
        if labels.get("sdf_cond") == "1'b1":
            parts.append("early")
            labels.pop("sdf_cond")
        parts += ["%s %s" % item for item in sorted(labels.items())]
        return " ".join(parts), {"tables": tables, "numbers": numbers_found}

    def read_table(self, node):
        if len(node.values) != 1:
            raise Unparsed("%s:%d: %s takes one template" % (self.path, node.line, node.name))
        template_name = node.values[0]
        variables = []
        axes = {}
        if template_name != "scalar":
            template = self.templates.get(template_name)
            if template is None:
                raise Unparsed("%s:%d: template %s not defined" % (self.path, node.line, template_name))
            for child in template.children:
                match = re.match(r"(variable|index)_([123])$", child.name)
                if not match:
                    raise Unparsed("%s:%d: %s in a template" % (self.path, child.line, child.name))
                if match.group(1) == "variable":
                    variables.append((int(match.group(2)), child.values[0]))
                else:
                    axes[int(match.group(2))] = numbers(",".join(child.values), self.path, child.line)
        values = None
        for child in node.children:
            if child.name in ("index_1", "index_2", "index_3"):
                axes[int(child.name[-1])] = numbers(",".join(child.values), self.path, child.line)
            elif child.name == "values":
                values = [numbers(row, self.path, child.line) for row in child.values]
            else:
                raise Unparsed("%s:%d: %s in a table" % (self.path, child.line, child.name))
        if values is None:
            raise Unparsed("%s:%d: %s without values" % (self.path, node.line, node.name))
        variables = [name for _, name in sorted(variables)]
        if sorted(axes) != list(range(1, len(variables) + 1)):
            raise Unparsed("%s:%d: %s has %d variables and indices %s" %
                           (self.path, node.line, node.name, len(variables), sorted(axes)))
        axes = [axes[index] for index in range(1, len(variables) + 1)]
        scaled_axes = []
        for variable, axis in zip(variables, axes):
            if variable in TIME_VARIABLES:
                scale = self.time_scale
            elif variable in CAPACITANCE_VARIABLES:
                scale = self.capacitance_scale
            else:
                raise Unparsed("%s:%d: variable %s not known" % (self.path, node.line, variable))
            scaled_axes.append([value * scale for value in axis])
        flat = [value * self.time_scale for row in values for value in row]
        shape = [len(axis) for axis in axes]
        if len(flat) != math.prod(shape) or (len(shape) >= 2 and any(len(row) != shape[-1] for row in values)):
            raise Unparsed("%s:%d: %s holds %d values for indices of %s" %
                           (self.path, node.line, node.name, len(flat), "x".join(map(str, shape)) or "1"))
        return Table(variables, scaled_axes, nest(flat, shape))


def flatten(node):
    if node.kind != "group":
        return "%s %s" % (node.name, " ".join(node.values))
    inner = sorted(flatten(child) for child in node.children)
    return "%s(%s) {%s}" % (node.name, ",".join(node.values), "; ".join(inner))


def nest(flat, shape):
    if not shape:
        return flat[0]
    step = len(flat) // shape[0]
    return [nest(flat[index * step:(index + 1) * step], shape[1:]) for index in range(shape[0])]


# largest difference at the grid points of either table
def table_difference(first, second):
    if sorted(first.variables) != sorted(second.variables):
        return None, False
    worst = max(grid_difference(first, second, "new"), grid_difference(second, first, "base"))
    same_grid = all(len(axis) == len(second.axes[second.variables.index(variable)]) and
                    all(abs(a - b) < 1e-6 for a, b in zip(axis, second.axes[second.variables.index(variable)]))
                    for variable, axis in zip(first.variables, first.axes))
    return worst, same_grid


# Models of two layouts are written on indices of their own, and a point
# outside the other table is an extrapolation. With COMMON_RANGE only the
# points inside both tables are compared.
COMMON_RANGE = False


def grid_difference(first, second, label):
    order = [second.variables.index(variable) for variable in first.variables]
    worst = (0.0, "")
    for point in grid_points(first.axes):
        other = [0.0] * len(point)
        for index, value in enumerate(point):
            other[order[index]] = value
        beyond = any(value < min(axis) - 1e-6 or value > max(axis) + 1e-6 for value, axis in zip(other, second.axes))
        if beyond and COMMON_RANGE:
            continue
        difference = abs(first.at(list(point)) - second.at(other))
        if difference > worst[0]:
            where = show_point(first.variables, point)
            if beyond:
                where += ", beyond the %s table" % label
            worst = (difference, where)
    return worst


class PortResult:
    def __init__(self):
        self.time = (0.0, "")
        self.capacitance = (0.0, "")
        self.faults = []
        self.arcs = 0
        self.tables = 0
        self.regridded = 0

    def time_difference(self, value, where):
        if value > self.time[0] and value > 1e-9:
            self.time = (value, where)

    def capacitance_difference(self, value, where):
        if value > self.capacitance[0] and value > 1e-9:
            self.capacitance = (value, where)


def show_point(variables, point):
    if not point:
        return ""
    return " at " + ", ".join("%s %g" % (name.replace("_transition", "").replace("total_output_net_", "load ")
                                         .replace("input_net", "input").replace("related_pin", "related")
                                         .replace("constrained_pin", "constrained"), value)
                              for name, value in zip(variables, point))


def scaled(values, scale):
    if not values or not all(map(is_number, values)):
        return None
    return [float(value) * scale for value in values]


def compare_attributes(result, first_attributes, second_attributes, base, views):
    for key in sorted(set(first_attributes) | set(second_attributes)):
        a, b = first_attributes.get(key), second_attributes.get(key)
        if a is None or b is None:
            result.faults.append("attribute %s in the %s model only" % (key, "base" if b is None else "new"))
            continue
        shown = "%s %s against %s" % (key, " ".join(a), " ".join(b))
        if key in TIME_ATTRIBUTES or key in CAPACITANCE_ATTRIBUTES:
            if key in TIME_ATTRIBUTES:
                scales, add = (base.time_scale, views.time_scale), result.time_difference
            else:
                scales, add = (base.capacitance_scale, views.capacitance_scale), result.capacitance_difference
            a_values, b_values = scaled(a, scales[0]), scaled(b, scales[1])
            if a_values is None or b_values is None or len(a_values) != len(b_values):
                result.faults.append(shown)
                continue
            for a_value, b_value in zip(a_values, b_values):
                add(abs(a_value - b_value), key)
        elif key == "ways_through":
            # ports reached on the other side, then the least delay to them
            a_words, b_words = a[0].split(), b[0].split()
            if (len(a_words) != 2 or len(b_words) != 2 or a_words[0] != b_words[0]
                    or not is_number(a_words[1]) or not is_number(b_words[1])):
                result.faults.append(shown)
            else:
                result.time_difference(abs(float(a_words[1]) * base.time_scale -
                                           float(b_words[1]) * views.time_scale), key)
        elif a != b:
            if scaled(a, 1.0) and scaled(b, 1.0):
                shown += ", which has no limit"
            result.faults.append(shown)


def compare_port(first, second, base, views, lost=None):
    result = PortResult()
    compare_attributes(result, first["attributes"], second["attributes"], base, views)
    first_arcs, second_arcs = first["arcs"], second["arcs"]
    result.lost = []
    for key in sorted(set(first_arcs) - set(second_arcs)):
        if lost is not None and key.split()[0] in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
            result.lost.append(key)
            continue
        result.faults.append("arc %s in the base model only" % key)
    for key in sorted(set(second_arcs) - set(first_arcs)):
        result.faults.append("arc %s in the new model only" % key)
    for key in sorted(set(first_arcs) & set(second_arcs)):
        a, b = first_arcs[key], second_arcs[key]
        result.arcs += 1
        for number_name in sorted(set(a["numbers"]) | set(b["numbers"])):
            if a["numbers"].get(number_name) != b["numbers"].get(number_name):
                result.faults.append("arc %s %s %s against %s, which has no limit" % (
                    key, number_name, a["numbers"].get(number_name), b["numbers"].get(number_name)))
        for table in sorted(set(a["tables"]) | set(b["tables"])):
            if table not in a["tables"] or table not in b["tables"]:
                result.faults.append("arc %s %s in the %s model only" % (
                    key, table, "base" if table in a["tables"] else "new"))
                continue
            worst, same_grid = table_difference(a["tables"][table], b["tables"][table])
            if worst is None:
                result.faults.append("arc %s %s tabulated by %s against %s" % (
                    key, table, ", ".join(a["tables"][table].variables), ", ".join(b["tables"][table].variables)))
                continue
            result.tables += 1
            if not same_grid:
                result.regridded += 1
            result.time_difference(worst[0], "%s %s%s" % (key, table, worst[1]))
    return result


class Limits:
    def __init__(self, time_limit, capacitance_limit, raises, lost=()):
        # ports whose setup and hold checks the new layout drops on purpose
        self.lost = [{"ports": ports, "reason": reason, "used": 0} for ports, reason in lost]
        self.time_limit = time_limit
        self.capacitance_limit = capacitance_limit
        self.raises = []
        for pattern, value, reason in raises:
            model, _, ports = pattern.rpartition(":")
            time, _, capacitance = value.partition("/")
            self.raises.append({"model": model, "ports": ports, "limit": float(time),
                                "capacitance": float(capacitance) if capacitance else capacitance_limit,
                                "reason": reason, "used": 0})

    def lost_for_port(self, port):
        for entry in self.lost:
            if fnmatch.fnmatchcase(port, entry["ports"]):
                return entry
        return None

    def for_port(self, model, port):
        for entry in self.raises:
            if (not entry["model"] or entry["model"] == model) and fnmatch.fnmatchcase(port, entry["ports"]):
                return entry
        return None


def compare_models(report, model, base_path, views_path, top, limits):
    try:
        base = Model(base_path, top)
        views = Model(views_path, top)
    except OSError as error:
        report.line("FAIL", "%s %s" % (model, error))
        return None
    except Unparsed as error:
        report.line("FAIL", "%s %s" % (model, error))
        return None
    failures = report.failures

    # library and cell
    if (base.time_scale, base.capacitance_scale) != (views.time_scale, views.capacitance_scale):
        report.line("NOTE", "%s units differ, both read in ps and fF" % model)
    for key in sorted(set(base.header) | set(views.header)):
        a, b = sorted(base.header.get(key, [])), sorted(views.header.get(key, []))
        if a != b:
            report.line("FAIL", "%s library %s %s against %s" % (model, key, " ".join(a) or "none", " ".join(b) or "none"))
    if base.name != views.name:
        report.line("FAIL", "%s library name %s against %s" % (model, base.name, views.name))
    for key in sorted(set(base.cell_attributes) | set(views.cell_attributes)):
        a, b = base.cell_attributes.get(key), views.cell_attributes.get(key)
        if a == b:
            continue
        if key == "area" and a and b and all(map(is_number, a + b)):
            # the area of the cells changes with an ECO's gates, and the outline is the abstract's
            report.line("NOTE", "%s cell area %s against %s" % (model, a[0], b[0]))
        else:
            report.line("FAIL", "%s cell %s %s against %s" % (model, key, a, b))
    for key in sorted(set(base.supplies) | set(views.supplies)):
        if base.supplies.get(key) != views.supplies.get(key):
            report.line("FAIL", "%s %s differs" % (model, key))
    for name in sorted(set(base.buses) | set(views.buses)):
        if name not in base.buses or name not in views.buses:
            report.line("FAIL", "%s bus %s in the %s model only" % (model, name, "base" if name in base.buses else "new"))
            continue
        result = PortResult()
        compare_attributes(result, base.buses[name], views.buses[name], base, views)
        for fault in result.faults:
            report.line("FAIL", "%s bus %s %s" % (model, name, fault))
        if result.time[0] > limits.time_limit or result.capacitance[0] > limits.capacitance_limit:
            report.line("FAIL", "%s bus %s %.2f ps, %.4f fF" % (model, name, result.time[0], result.capacitance[0]))

    # ports
    for name in sorted(set(base.ports) - set(views.ports)):
        report.line("FAIL", "%s port %s in the base model only" % (model, name))
    for name in sorted(set(views.ports) - set(base.ports)):
        report.line("FAIL", "%s port %s in the new model only" % (model, name))
    totals = {"ports": 0, "arcs": 0, "tables": 0, "regridded": 0, "over": 0}
    worst_time = (0.0, "")
    worst_capacitance = (0.0, "")
    for name in sorted(set(base.ports) & set(views.ports)):
        lost = limits.lost_for_port(name)
        result = compare_port(base.ports[name], views.ports[name], base, views, lost)
        if result.lost:
            lost["used"] += 1
            report.line("NOTE", "%s port %s loses %s: %s" % (model, name, ", ".join(result.lost), lost["reason"]))
        totals["ports"] += 1
        for key in ("arcs", "tables", "regridded"):
            totals[key] += getattr(result, key)
        for fault in result.faults:
            report.line("FAIL", "%s port %s %s" % (model, name, fault))
        time, where = result.time
        capacitance, capacitance_where = result.capacitance
        if time > worst_time[0]:
            worst_time = (time, name)
        if capacitance > worst_capacitance[0]:
            worst_capacitance = (capacitance, name)
        raised = limits.for_port(model, name)
        time_limit = raised["limit"] if raised else limits.time_limit
        capacitance_limit = raised["capacitance"] if raised else limits.capacitance_limit
        time_over = time > time_limit
        capacitance_over = capacitance > capacitance_limit
        figures = "%.2f ps%s" % (time, " over %g ps" % time_limit if time_over else "")
        if where:
            figures += " (%s)" % where
        figures += ", %.4f fF%s" % (capacitance, " over %g fF" % capacitance_limit if capacitance_over else "")
        if capacitance_where:
            figures += " (%s)" % capacitance_where
        if result.regridded:
            figures += ", %d tables on other indices" % result.regridded
        if time_over or capacitance_over:
            totals["over"] += 1
            report.line("FAIL", "%s port %s %s" % (model, name, figures))
        elif raised and (time > limits.time_limit or capacitance > limits.capacitance_limit):
            raised["used"] += 1
            report.line("NOTE", "%s port %s %s, within the raised limit of %g ps and %g fF: %s" % (
                model, name, figures, raised["limit"], raised["capacitance"], raised["reason"]))
        else:
            report.line("FIGURE", "%s port %s %s" % (model, name, figures))

    if totals["arcs"] == 0 or totals["tables"] == 0:
        report.line("FAIL", "%s no arc compared" % model)
    summary = "%s %d ports, %d arcs, %d tables, worst %.2f ps%s, %.4f fF%s" % (
        model, totals["ports"], totals["arcs"], totals["tables"],
        worst_time[0], " on " + worst_time[1] if worst_time[1] else "",
        worst_capacitance[0], " on " + worst_capacitance[1] if worst_capacitance[1] else "")
    if totals["regridded"]:
        summary += ", %d tables on other indices" % totals["regridded"]
    if totals["over"]:
        summary += ", %d ports over the limits" % totals["over"]
    report.line("FAIL" if report.failures > failures else "PASS", summary)
    return totals


# a wrong option is a failed check too, with the verdict as its last line
class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print("FAIL %s" % message)
        print("compare_dropin: FAIL")
        sys.exit(1)


def main():
    parser = Parser(
        description="Compare the abstract and timing models in VIEWS with those in BASE.")
    parser.add_argument("base", type=Path, help="folder of the base views")
    parser.add_argument("views", type=Path, help="folder of the views that must stand in for them")
    parser.add_argument("--top", default="imola_cqs", help="macro and cell name, also the file stem")
    parser.add_argument("--limit", type=float, default=2.0, metavar="PS",
                        help="largest time difference at a port, 2 ps at most (the default)")
    parser.add_argument("--capacitance-limit", type=float, default=0.1, metavar="FF",
                        help="largest capacitance difference at a port (default 0.1 fF)")
    parser.add_argument("--raise", dest="raises", nargs=3, action="append", default=[],
                        metavar=("[MODEL:]PORTS", "PS[/FF]", "REASON"),
                        help="raise the time limit, and the capacitance limit if given, of the ports "
                             "matching a pattern, for a stated reason")
    parser.add_argument("--lost-checks", dest="lost", nargs=2, action="append", default=[],
                        metavar=("PORTS", "REASON"),
                        help="accept setup and hold arcs of the base model that the new model drops at the "
                             "ports matching a pattern, for a stated reason; every other arc, the "
                             "capacitance and the remaining tables are still compared")
    parser.add_argument("--common-range", action="store_true",
                        help="compare tables only at points inside both, for models of two layouts")
    parser.add_argument("--only", metavar="VIEWS",
                        help="compare these alone, of abstract,%s" % ",".join(model for model, _ in MODELS))
    arguments = parser.parse_args()
    for pattern, reason in arguments.lost:
        if not reason.strip():
            parser.error("--lost-checks needs a reason")
    for pattern, value, reason in arguments.raises:
        time, _, capacitance = value.partition("/")
        if not is_number(time) or (capacitance and not is_number(capacitance)) or not reason.strip():
            parser.error("--raise needs a number of ps, or ps/fF, and a reason")
    chosen = ["abstract"] + [model for model, _ in MODELS]
    if arguments.only:
        chosen = arguments.only.split(",")
        if not set(chosen) <= {"abstract"} | {model for model, _ in MODELS}:
            parser.error("--only takes abstract and model names")
    if arguments.limit > 2.0:
        parser.error("a limit over 2 ps is given with its reason, as --raise '*' PS REASON")

    global COMMON_RANGE
    COMMON_RANGE = arguments.common_range
    report = Report()
    limits = Limits(arguments.limit, arguments.capacitance_limit, arguments.raises, arguments.lost)
    report.line("NOTE", "base %s, views %s, limits %g ps and %g fF%s" % (
        arguments.base, arguments.views, arguments.limit, arguments.capacitance_limit,
        ", %s alone" % " ".join(chosen) if arguments.only else ""))

    if "abstract" in chosen:
        compare_abstracts(report, arguments.base / ("%s.lef" % arguments.top),
                          arguments.views / ("%s.lef" % arguments.top), arguments.top)

    for model, pattern in MODELS:
        if model in chosen:
            name = pattern.format(top=arguments.top)
            compare_models(report, model, arguments.base / name, arguments.views / name, arguments.top, limits)
    if chosen != ["abstract"]:
        for entry in limits.raises:
            if not entry["used"]:
                report.line("NOTE", "raised limit of %s in %s not needed" % (
                    entry["ports"], entry["model"] or "every model"))
        for entry in limits.lost:
            if not entry["used"]:
                report.line("NOTE", "lost checks of %s not met in any model" % entry["ports"])

    verdict = "FAIL" if report.failures else "PASS"
    print("compare_dropin: %s" % verdict)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
