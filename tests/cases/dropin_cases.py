import os
import re
import sys

if len(sys.argv) != 5:
    print("usage: dropin_cases.py VIEWS_DIR TECH.lef TOP OUT_DIR", file=sys.stderr)
    sys.exit(2)
views, tech, top, out = sys.argv[1:]
files = ["%s.lef" % top] + ["%s_%s.lib" % (top, model) for model in ("SS", "TT", "FF", "shift_SS", "shift_FF")]
abstract = "%s.lef" % top


def model(name):
    return "%s_%s.lib" % (top, name)


def read(name):
    with open(os.path.join(views, name)) as source:
        return source.read()


# a copy of the views in out/case, with links to the files left alone
def make_case(case, name, text):
    folder = os.path.join(out, case)
    os.makedirs(folder)
    for file in files:
        if file != name:
            os.symlink(os.path.abspath(os.path.join(views, file)), os.path.join(folder, file))
    if text is not None:
        with open(os.path.join(folder, name), "w") as target:
            target.write(text)


def decimal(value, places=4):
    return ("%.*f" % (places, value)).rstrip("0").rstrip(".")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("group at %d has no end" % start)


def pin_span(text, pin):
    start = text.index('pin("%s")' % pin)
    return start, group_end(text, start)


def timing_groups(text, pin, timing_type):
    start, end = pin_span(text, pin)
    spans = []
    for match in re.finditer(r"timing\(\) \{", text[start:end]):
        first = start + match.start()
        last = group_end(text, first)
        if timing_type is None or "timing_type : %s;" % timing_type in text[first:last]:
            spans.append((first, last))
    if not spans:
        sys.exit("no %s timing group on pin %s" % (timing_type, pin))
    return spans


def shift_numbers(text, delta):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: decimal(float(number.group()) + delta, 6),
                  text)


# every value of the named tables in the timing groups of one type
def shift_tables(text, pin, timing_type, tables, delta):
    for first, last in reversed(timing_groups(text, pin, timing_type)):
        group = text[first:last]
        group = re.sub(r"(\b(?:%s)\(\w+\) \{\s*values\()([^;]*)(\);)" % "|".join(tables),
                       lambda match: match.group(1) + shift_numbers(match.group(2), delta) + match.group(3), group)
        text = text[:first] + group + text[last:]
    return text


def shift_attribute(text, pin, attribute, delta):
    start, end = pin_span(text, pin)
    match = re.compile(r"(\n\s*%s : \"?(?:\d+ )?)([-\d.]+)" % attribute).search(text, start, end)
    if not match:
        sys.exit("no %s on pin %s" % (attribute, pin))
    return text[:match.start(2)] + decimal(float(match.group(2)) + delta, 6) + text[match.end(2):]


def drop(text, start, end):
    return text[:start] + text[end:]


# abstract cases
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




def move_pin(text, pin):
    start = re.search(r"\n  PIN %s\n" % re.escape(pin), text).start()
    end = text.index("\n  END %s\n" % pin, start)
    block = text[start:end]
    layer = layers[re.search(r"LAYER (\S+) ;", block).group(1)]
    pitch = float(layer["PITCH"])

    def one_track(match):
        x0, y0, x1, y1 = (float(word) for word in match.group(2).split())
        if layer["DIRECTION"] == "HORIZONTAL":
            y0, y1 = y0 + pitch, y1 + pitch
        else:
            x0, x1 = x0 + pitch, x1 + pitch
        return match.group(1) + " ".join(decimal(value) for value in (x0, y0, x1, y1)) + " ;"
    return text[:start] + re.sub(r"(RECT\s+)([^;]+);", one_track, block) + text[end:]


lef = read(abstract)
make_case("pin_moved", abstract, move_pin(lef, "sqh_valid"))
strap = re.search(r"PIN VDD\n.*?RECT\s+\S+ \S+ \S+ (\S+) ;", lef, re.S)
make_case("strap_short", abstract, lef[:strap.start(1)] + decimal(float(strap.group(1)) - 0.064) + lef[strap.end(1):])
obstruction = re.search(r"LAYER M7 ;\n\s+RECT\s+\S+ \S+ (\S+)", lef[lef.index("\n  OBS"):])
offset = lef.index("\n  OBS")
make_case("obstruction_moved", abstract, lef[:offset + obstruction.start(1)] +
          decimal(float(obstruction.group(1)) + 0.064) + lef[offset + obstruction.end(1):])
size = re.search(r"SIZE (\S+) BY", lef)
make_case("size_wider", abstract, lef[:size.start(1)] + decimal(float(size.group(1)) + 0.054) + lef[size.end(1):])
pin = re.search(r"\n  PIN sqh_ready\n.*?\n  END sqh_ready(?=\n)", lef, re.S)
make_case("pin_missing", abstract, drop(lef, pin.start(), pin.end()))
make_case("pin_direction", abstract, re.sub(r"(PIN tick_1us\n\s+DIRECTION )INPUT", r"\1OUTPUT", lef))

# model cases
slow, typical, fast = read(model("SS")), read(model("TT")), read(model("FF"))
delays = ["cell_rise", "cell_fall", "rise_constraint", "fall_constraint"]
make_case("arc_shifted", model("SS"), shift_tables(slow, "tick_1us", "setup_rising", delays, 3))
make_case("arc_within", model("SS"), shift_tables(slow, "tick_1us", "setup_rising", delays, 1.9))
make_case("tree_path", model("TT"), shift_tables(typical, "core_clk", "max_clock_tree_path", delays, 3))
make_case("transition", model("FF"), shift_tables(fast, "cpl_ready", None, ["rise_transition"], 2.5))
make_case("capacitance", model("SS"), shift_attribute(slow, "tick_1us", "capacitance", 0.2))
make_case("max_capacitance", model("SS"), shift_attribute(slow, "cpl_ready", "max_capacitance", -46.08))
make_case("ways_through", model("SS"), shift_attribute(slow, "core_rst_n", "ways_through", 2.5))
shift_slow = read(model("shift_SS"))
first, last = timing_groups(shift_slow, "sqh_valid", "hold_rising")[0]
make_case("arc_missing", model("shift_SS"), drop(shift_slow, first, last))
# checks dropped on purpose (--lost-checks, options in dropin.args): the
# listed port passes, another port, an arc that is no timing check and a
# remaining arc moved 3 ps still fail
without_hold = drop(shift_slow, first, last)
make_case("lost_listed", model("shift_SS"), without_hold)
make_case("lost_other_port", model("shift_SS"), without_hold)
output_first, output_last = timing_groups(shift_slow, "cpl_ready", None)[0]
make_case("lost_not_check", model("shift_SS"), drop(shift_slow, output_first, output_last))
make_case("lost_late", model("shift_SS"), shift_tables(without_hold, "sqh_valid", "setup_rising", delays, 3))
make_case("port_missing", model("SS"), drop(slow, *pin_span(slow, "sqh_ready")))
lines = typical.split("\n")
make_case("model_cut", model("TT"), "\n".join(lines[:len(lines) // 2]))
make_case("unread_line", model("SS"), re.sub(r"(pin\(\"sqh_valid\"\) \{\n\s+direction : input);", r"\1", slow))
make_case("model_missing", model("shift_FF"), None)
without_arcs = slow
for match in reversed(list(re.finditer(r"\n\s*timing\(\) \{", slow))):
    without_arcs = drop(without_arcs, match.start(), group_end(without_arcs, match.start()))
make_case("no_arcs", model("SS"), without_arcs)
