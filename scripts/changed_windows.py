import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_windows  # noqa: E402

OUTLINE = (235, 0)
BGNLIB = 0x01
BGNSTR = 0x05


class Failure(Exception):
    pass


def record_digest(path):
    # The writer stamps every library and structure with the time it was
    # written, so the dates are blanked to let a rebuild of the same layout
    # hash alike.
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    position = 0
    copied = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        if data[position + 2] in (BGNLIB, BGNSTR) and length >= 28:
            digest.update(data[copied:position + 4])
            digest.update(bytes(24))
            copied = position + 28
        position += length
    digest.update(data[copied:])
    return digest.hexdigest()


def read_die(path):
    if not Path(path).is_file():
        raise Failure(f"no DEF {path}")
    with open(path) as stream:
        head = stream.read(200000)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head, re.M)
    if not (units and die):
        raise Failure(f"{path} lacks UNITS or a rectangular DIEAREA")
    scale = int(units.group(1))
    return tuple(int(value) / scale for value in die.groups())


def read_layout(path, die):
    if not Path(path).is_file():
        raise Failure(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise Failure(f"{path} has no single top cell")
    top = layout.top_cell()
    outline = top.dbbox_per_layer(layout.layer(*OUTLINE))
    if outline.empty() or any(abs(a - b) > 0.001 for a, b in
                              zip((outline.left, outline.bottom, outline.right, outline.top), die)):
        raise Failure(f"the outline of {path} is not the die of the DEF")
    extent = top.dbbox()
    if (extent.left < die[0] - 0.001 or extent.bottom < die[1] - 0.001
            or extent.right > die[2] + 0.001 or extent.top > die[3] + 0.001):
        raise Failure(f"{path} has shapes outside the die, where no window lies")
    return layout


def read_layer_names(path):
    names = {}
    if not path:
        return names
    if not Path(path).is_file():
        raise Failure(f"no layer properties {path}")
    for layer, datatype, text in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(.*?)</name>", Path(path).read_text()):
        words = text.split()
        if words:
            suffix = "" if words[1:] == ["drawing"] else "." + ".".join(words[1:]).lower()
            names[(int(layer), int(datatype))] = words[0] + suffix
    return names


class Receiver(db.TileOutputReceiver):
    def __init__(self, key, found):
        self.key = key
        self.found = found

    def put(self, column, row, tile, region, dbu, clip):
        region = region & db.Region(tile)
        if not region.is_empty():
            self.found[(column, row)][self.key] = (region.area() * dbu * dbu, region.count())


def compare_shapes(base, eco, grid, threads):
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    found = defaultdict(dict)
    processor = db.TilingProcessor()
    processor.dbu = eco.dbu
    processor.threads = threads
    processor.tile_origin(grid.die[0], grid.die[1])
    processor.tile_size(grid.width, grid.height)
    processor.tiles(grid.columns, grid.rows)
    script = []
    for number, key in enumerate(keys):
        processor.input(f"base{number}", base, base.top_cell().cell_index(), base.layer(*key))
        processor.input(f"eco{number}", eco, eco.top_cell().cell_index(), eco.layer(*key))
        processor.output(f"xor{number}", Receiver(key, found))
        script.append(f"_output(xor{number}, base{number} ^ eco{number})")
    processor.queue("; ".join(script))
    processor.execute("changed shapes")
    return found, keys


def labels(layout):
    held = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = layout.top_cell().begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            held[(info.layer, info.datatype, text.x, text.y, text.string)] += 1
            shapes.next()
    return held


def compare_labels(base, eco, grid):
    base_labels, eco_labels = labels(base), labels(eco)
    found = defaultdict(Counter)
    for layer, datatype, x, y, _ in (base_labels - eco_labels) + (eco_labels - base_labels):
        found[grid.locate(x * eco.dbu, y * eco.dbu)][(layer, datatype)] += 1
    return found


def compare_cells(base_def, eco_def, lefs, grid):
    try:
        masters = drc_windows.read_masters(lefs)
        base_cells = Counter(drc_windows.read_def(base_def, masters)[2])
        eco_cells = Counter(drc_windows.read_def(eco_def, masters)[2])
    except SystemExit:
        raise Failure("cannot read the cells of the DEF files")
    found = defaultdict(Counter)
    for change, cells in (("added", eco_cells - base_cells), ("removed", base_cells - eco_cells)):
        for (physical, box), count in cells.items():
            window = grid.locate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            found[window][(change, "physical" if physical else "logic")] += count
    return found


def wiring_digest(path):
    # the routing statements of the NETS section, in order
    digest = hashlib.sha256()
    inside = False
    statements = 0
    try:
        with open(path) as source:
            for line in source:
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "NETS":
                    inside = True
                elif word == "END" and line.split()[1:2] == ["NETS"]:
                    inside = False
                elif inside and ("ROUTED" in line or line.lstrip().startswith("NEW ")):
                    digest.update(line.strip().encode())
                    statements += 1
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if statements == 0:
        raise Failure(f"no routed wiring in the NETS section of {path}")
    return digest.hexdigest()


def layer_name(key, names):
    return f"{names[key]} {key[0]}/{key[1]}" if key in names else f"{key[0]}/{key[1]}"


def window_name(window):
    return f"c{window[0]:02d}r{window[1]:02d}"


def read_draws(runs, grid, layout_digest):
    # a draw that the count refuses is refused here too, with its own line
    draws = []
    for run in runs:
        try:
            windows, markers, broken = drc_windows.read_draw(Path(run), grid, layout_digest)
        except SystemExit:
            raise Failure(f"draw {run} refused")
        draws.append((Path(run).name, set(windows), markers, broken))
    return draws


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the ECO layout, for the window grid")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the ECO layout")
    parser.add_argument("--base-def", help="DEF of the base layout, to locate the added and removed cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for the cell sizes")
    parser.add_argument("--layers", help="KLayout layer properties, for layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--table")
    parser.add_argument("draws", nargs="*", help="sign-off drc folders of the ECO layout")
    arguments = parser.parse_args()

    die = read_die(arguments.layout)
    grid = drc_windows.Grid(die)
    names = read_layer_names(arguments.layers)
    total = grid.columns * grid.rows
    print(f"NOTE grid {grid.columns} x {grid.rows} windows of {grid.width:.4f} x {grid.height:.4f} um")

    for path in (arguments.base, arguments.eco):
        if not Path(path).is_file():
            raise Failure(f"no GDS {path}")
    base_digest, eco_digest = record_digest(arguments.base), record_digest(arguments.eco)
    same = base_digest == eco_digest
    if same:
        print(f"NOTE nothing changed: both GDS hold the same records (sha256 {eco_digest[:16]} without dates)")
    base = read_layout(arguments.base, die)
    eco = read_layout(arguments.eco, die)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Failure(f"the database units differ ({base.dbu} and {eco.dbu} um)")

    shapes, keys = compare_shapes(base, eco, grid, arguments.threads)
    texts = compare_labels(base, eco, grid)
    changed = sorted(set(shapes) | set(texts), key=lambda window: (window[1], window[0]))
    print(f"NOTE {len(keys)} layers compared")

    lines = []
    totals = defaultdict(lambda: [0.0, 0, 0])
    for window in changed:
        left, bottom, right, top = grid.box(*window)
        parts = []
        for key, (area, count) in sorted(shapes.get(window, {}).items()):
            parts.append(f"{layer_name(key, names)} {area:.4f} um2 {count}")
            totals[key][0] += area
            totals[key][1] += count
        for key, count in sorted(texts.get(window, {}).items()):
            parts.append(f"{layer_name(key, names)} labels {count}")
            totals[key][2] += count
        line = f"{window_name(window)} x {left:.2f}-{right:.2f} y {bottom:.2f}-{top:.2f}: {', '.join(parts)}"
        lines.append(line)
        print(f"NOTE changed {line}")
    for key, (area, count, label_count) in sorted(totals.items()):
        print(f"FIGURE layer {layer_name(key, names)} area {area:.4f} um2 polygons {count} labels {label_count}")
    print(f"FIGURE changed_windows {len(changed)} of {total}")
    if arguments.table:
        Path(arguments.table).write_text("".join(line + "\n" for line in lines))

    if same and changed:
        raise Failure(f"the records are the same and the comparison found {len(changed)} changed windows")
    if not same and not changed:
        raise Failure(f"the GDS records differ (sha256 {base_digest[:16]} and {eco_digest[:16]} without dates) "
                      "but no shape or label does, so the comparison cannot be trusted")

    # A logic cell added or removed must change the shapes under its middle.
    # Fill and decap cells are only counted, because a refilled gap can hold
    # the same shapes as before.
    if arguments.base_def:
        cells = compare_cells(arguments.base_def, arguments.layout, arguments.lef, grid)
        for window, counts in sorted(cells.items(), key=lambda item: (item[0][1], item[0][0])):
            summary = " ".join(f"{change}_{kind} {counts[(change, kind)]}" for change in ("added", "removed")
                               for kind in ("logic", "physical"))
            print(f"NOTE cells {window_name(window)} {summary}{'' if window in changed else ' no shape changed'}")
        for change in ("added", "removed"):
            for kind in ("logic", "physical"):
                print(f"FIGURE cells_{change}_{kind} {sum(counts[(change, kind)] for counts in cells.values())}")
        missed = [window_name(window) for window, counts in cells.items()
                  if window not in changed and counts[("added", "logic")] + counts[("removed", "logic")]]
        if missed:
            raise Failure(f"logic cells added or removed where no shape changed: {' '.join(sorted(missed))}")
        # a metal-only change adds no cell, so a GDS left from the base
        # layout shows only as wiring changed in the DEFs and not in the GDS
        if not changed and wiring_digest(arguments.base_def) != wiring_digest(arguments.layout):
            raise Failure("the DEFs' wiring differs where no shape changed: the GDS is not the DEF's")

    if not arguments.draws:
        print("NOTE no draws given")
        print("changed_windows: PASS")
        return

    draws = read_draws(arguments.draws, grid, drc_windows.digest(arguments.layout))
    reached = set()
    judged = 0
    for window in changed:
        names_drawn = []
        judged_here = 0
        stock_here = 0
        for name, windows, markers, broken in draws:
            if window not in windows:
                continue
            names_drawn.append(name)
            for rule, box in markers:
                if grid.locate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) != window:
                    continue
                if rule in broken:
                    judged_here += 1
                    print(f"NOTE judged {name} {rule} {' '.join(f'{value:g}' for value in box)} {window_name(window)}")
                else:
                    stock_here += 1
        if names_drawn:
            reached.add(window)
            judged += judged_here
            print(f"NOTE drawn {window_name(window)} draws {len(names_drawn)} ({' '.join(names_drawn)}) "
                  f"judged_markers {judged_here} stock_markers {stock_here}")
        else:
            print(f"NOTE undrawn {window_name(window)}")
    outside = sum(1 for _, _, markers, broken in draws for rule, box in markers
                  if rule in broken and grid.locate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) not in changed)
    checked = set().union(*(windows for _, windows, _, _ in draws))
    print(f"FIGURE draws {len(draws)} windows_checked {len(checked)} of {total}")
    print(f"FIGURE changed_drawn {len(reached)} of {len(changed)}")
    print(f"FIGURE judged_markers changed {judged} elsewhere {outside}")
    if judged or outside:
        raise Failure(f"judged markers: {judged} in changed windows, {outside} in others")
    print("changed_windows: PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL changed_windows: {failure}")
        print("changed_windows: FAIL")
        sys.exit(1)
