import argparse
import hashlib
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# Sign-off splits the die into equal windows of at most 10 um a side and
# hands the deck each window with a margin of 0.6 um. A window file keeps
# whole every shape that touches it, so the M7 straps give its column and
# the M6 straps its row. A strap may stick out of the margin by its width.
WINDOW_SIZE = 10.0
MARGIN = 0.6
STRAP_SLACK = 0.8
OUTLINE = (235, 0)
M6 = (60, 0)
M7 = (70, 0)
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
DRAW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# layout under test

def read_masters(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                masters[name] = {"block": False}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    masters = {name: master for name, master in masters.items() if "size" in master}
    if not masters:
        fail("the LEF files give no cell sizes")
    return masters


def read_def(path, masters):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and body):
        fail(f"{path} lacks UNITS, a rectangular DIEAREA or COMPONENTS")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    macros = []
    cells = []
    entries = [entry.strip() for entry in body.group(2).split(";") if entry.strip()]
    if len(entries) != int(body.group(1)):
        fail(f"{path} announces {body.group(1)} components and holds {len(entries)}")
    place = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$", re.S)
    for entry in entries:
        found = place.match(entry)
        if not found:
            fail(f"cannot read the component '{entry[:80]}' in {path}")
        name, master, x, y, orient = found.groups()
        if master not in masters:
            fail(f"no LEF size for {master} of {name}")
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        box = (left, bottom, left + width, bottom + height)
        if masters[master]["block"]:
            macros.append((name.replace("\\", ""), box))
        else:
            cells.append((bool(PHYSICAL.match(master)), box))
    return die, macros, cells


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


class Grid:
    def __init__(self, die):
        self.die = die
        self.columns = math.ceil((die[2] - die[0]) / WINDOW_SIZE - 1e-9)
        self.rows = math.ceil((die[3] - die[1]) / WINDOW_SIZE - 1e-9)
        self.width = (die[2] - die[0]) / self.columns
        self.height = (die[3] - die[1]) / self.rows

    def box(self, column, row):
        left = self.die[0] + column * self.width
        bottom = self.die[1] + row * self.height
        return (left, bottom, left + self.width, bottom + self.height)

    def spans(self, low, high, pitch, count, origin):
        slack = MARGIN + STRAP_SLACK
        return [index for index in range(count)
                if low >= origin + index * pitch - slack and high <= origin + (index + 1) * pitch + slack]

    def locate(self, x, y):
        column = min(max(int((x - self.die[0]) // self.width), 0), self.columns - 1)
        row = min(max(int((y - self.die[1]) // self.height), 0), self.rows - 1)
        return column, row

    def windows(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


# windows of one draw

def load_extents(path):
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    for number, (layer, datatype) in enumerate((OUTLINE, M6, M7)):
        options.layer_map.map(db.LayerInfo(layer, datatype), number)
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has no single top cell")
    top = layout.top_cell()
    extents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.dbbox_per_layer(index)
        if not box.empty():
            extents[(info.layer, info.datatype)] = (box.left, box.bottom, box.right, box.top)
    return extents


def place_window(path, grid):
    extents = load_extents(path)
    for layer in (OUTLINE, M6, M7):
        if layer not in extents:
            fail(f"cannot place {path}: no shapes on {layer[0]}/{layer[1]}")
    if any(abs(a - b) > 0.001 for a, b in zip(extents[OUTLINE], grid.die)):
        fail(f"the outline of {path} is not the die of the DEF")
    m7, m6 = extents[M7], extents[M6]
    columns = grid.spans(m7[0], m7[2], grid.width, grid.columns, grid.die[0])
    rows = grid.spans(m6[1], m6[3], grid.height, grid.rows, grid.die[1])
    if len(columns) != 1 or len(rows) != 1:
        fail(f"cannot place {path}: its straps fit columns {columns} and rows {rows}")
    return columns[0], rows[0]


def read_draw(run, grid, layout_digest):
    report = run / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if drc is None or drc.get("status") not in ("pass", "fail"):
        fail(f"{report} has no drc check that ran")
    figures = drc.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        fail(f"{report} does not count the markers of the deck")
    judged = figures["drc_violations"]["value"]
    stock = figures["drc_stock_markers"]["value"]

    # A draw with judged markers still checked its windows, so it counts.
    # Any other failure of the drc check leaves the draw unread.
    failed = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
    broken = {name.split("/", 1)[1] for name in failed if name.startswith("rule/")}
    others = [name for name in failed if not name.startswith("rule/")]
    if others:
        fail(f"{report}: the drc check failed on {' '.join(others)}")
    if (drc["status"] == "fail") != bool(broken) or bool(broken) != (judged > 0):
        fail(f"{report}: drc {drc['status']} with {judged} judged markers in {len(broken)} failing rules")
    defs = [value for name, value in data.get("inputs", {}).items() if name.endswith(".def")]
    if defs != [layout_digest]:
        fail(f"{run} checked another DEF than the one given")
    notes = [DRAW_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        fail(f"{report} does not say how many windows the deck ran on")
    drawn, total = (int(value) for value in notes[0].groups())
    if total != grid.columns * grid.rows:
        fail(f"{report} counts {total} windows, the DEF gives {grid.columns} x {grid.rows}")

    files = sorted((run / "drc").glob("window*.gds"))
    if len(files) != drawn:
        fail(f"{run / 'drc'} holds {len(files)} window files, the deck ran on {drawn}")
    windows = [place_window(path, grid) for path in files]
    if len(set(windows)) != len(windows):
        fail(f"{run}: {len(windows)} window files hold only {len(set(windows))} different windows")

    markers = read_markers(run / "drc" / "violations.txt")
    if len(markers) != judged + stock:
        fail(f"{run / 'drc' / 'violations.txt'} lists {len(markers)} markers, the report counts {judged + stock}")
    listed = sum(rule in broken for rule, _ in markers)
    if listed != judged:
        fail(f"{run / 'drc' / 'violations.txt'} lists {listed} markers in failing rules, the report counts {judged}")
    return windows, markers, broken


def read_markers(path):
    if not path.is_file():
        fail(f"no {path}")
    markers = []
    for line in path.read_text().splitlines():
        words = line.split()
        try:
            markers.append((words[0], tuple(float(value) for value in words[1:])))
        except (IndexError, ValueError):
            words = []
        if len(words) != 5:
            fail(f"cannot read the marker '{line[:80]}' in {path}")
    return markers


# what each window holds

def contents(grid, macros, cells):
    held = {window: {"macros": [], "logic": 0, "physical": 0} for window in grid.windows()}
    for name, box in macros:
        for window in grid.windows():
            area = overlap(box, grid.box(*window))
            if area > 0:
                held[window]["macros"].append((name, area / (grid.width * grid.height)))
    for physical, box in cells:
        first = int((box[0] - grid.die[0]) // grid.width)
        last = int((box[2] - grid.die[0]) // grid.width)
        low = int((box[1] - grid.die[1]) // grid.height)
        high = int((box[3] - grid.die[1]) // grid.height)
        for column in range(max(first, 0), min(last, grid.columns - 1) + 1):
            for row in range(max(low, 0), min(high, grid.rows - 1) + 1):
                if overlap(box, grid.box(column, row)) > 0:
                    held[(column, row)]["physical" if physical else "logic"] += 1
    for window in held.values():
        if window["macros"] and window["logic"]:
            window["kind"] = "macro_edge"
        elif window["macros"]:
            window["kind"] = "macro"
        elif window["logic"]:
            window["kind"] = "cells"
        else:
            window["kind"] = "grid"
    return held


def describe(grid, window, held, drawn):
    left, bottom, right, top = grid.box(*window)
    macros = " ".join(f"{name}:{share:.0%}" for name, share in held["macros"]) or "-"
    return (f"c{window[0]:02d}r{window[1]:02d} x {left:.2f}-{right:.2f} y {bottom:.2f}-{top:.2f} "
            f"drawn {drawn} kind {held['kind']} logic {held['logic']} physical {held['physical']} macros {macros}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    die, macros, cells = read_def(arguments.layout, read_masters(arguments.lef))
    grid = Grid(die)
    layout_digest = digest(arguments.layout)
    if not macros:
        fail(f"{arguments.layout} places no macro")

    times = Counter()
    markers = 0
    rules = defaultdict(list)
    judged_rules = set()
    places = []
    for run in arguments.runs:
        run = Path(run)
        windows, found, broken = read_draw(run, grid, layout_digest)
        new = len(set(windows) - set(times))
        times.update(windows)
        judged = [(rule, box) for rule, box in found if rule in broken]
        markers += len(judged)
        judged_rules |= broken
        places += [(run.name, rule, box) for rule, box in judged]
        for rule, count in Counter(rule for rule, _ in found).items():
            rules[rule].append(count)
        print(f"FIGURE {run.name} windows {len(windows)} new {new} judged_markers {len(judged)} "
              f"stock_markers {len(found) - len(judged)}")

    held = contents(grid, macros, cells)
    total = grid.columns * grid.rows
    print(f"FIGURE windows_checked {len(times)} of {total}")
    print(f"FIGURE judged_markers {markers}")
    for rule, counts in sorted(rules.items()):
        print(f"NOTE rule {rule} {'judged' if rule in judged_rules else 'stock'} draws {len(counts)} "
              f"markers {min(counts)} to {max(counts)}")
    for name, rule, box in places:
        column, row = grid.locate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        print(f"NOTE judged {name} {rule} {' '.join(f'{value:g}' for value in box)} c{column:02d}r{row:02d}")
    kinds = defaultdict(lambda: [0, 0])
    for window in grid.windows():
        kinds[held[window]["kind"]][0] += 1
        kinds[held[window]["kind"]][1] += window in times
    for kind, (count, checked) in sorted(kinds.items()):
        print(f"FIGURE kind {kind} windows {count} checked {checked}")
    groups = defaultdict(list)
    for window in grid.windows():
        if window in times:
            continue
        macros = sorted(held[window]["macros"], key=lambda macro: -macro[1])
        name = f"c{window[0]:02d}r{window[1]:02d}"
        if held[window]["logic"]:
            name += f"({held[window]['logic']})"
        groups[(held[window]["kind"], macros[0][0] if macros else "")].append(name)
    for (kind, macro), names in sorted(groups.items()):
        print(f"NOTE undrawn {kind} {macro}{' ' if macro else ''}{len(names)}: {' '.join(names)}")
    if arguments.table:
        lines = [describe(grid, window, held[window], times[window]) for window in grid.windows()]
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    if markers:
        fail(f"judged markers in {' '.join(sorted(judged_rules))} ({markers} in all)")
    print("drc_windows: PASS")


if __name__ == "__main__":
    main()
