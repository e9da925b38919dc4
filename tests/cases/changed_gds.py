import json
import shutil
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import drc_windows  # noqa: E402
from changed_windows import read_die  # noqa: E402

# Each case is written as the arguments of one comparison, NAME.args, and
# the cases whose windows follow from the draw add their lines to
# drawn.expected.
if len(sys.argv) < 7:
    print("usage: changed_gds.py BASE_GDS BASE_DEF ECO_GDS ECO_DEF DRAW OUT_DIR LEF...", file=sys.stderr)
    sys.exit(2)
base_gds, base_def, eco_gds, eco_def = (str(Path(path).resolve()) for path in sys.argv[1:5])
draw, out = Path(sys.argv[5]).resolve(), Path(sys.argv[6]).resolve()
out.mkdir(parents=True, exist_ok=True)
for path in (base_gds, base_def, eco_gds, eco_def, draw / "report.json"):
    if not Path(path).is_file():
        print(f"no {path}", file=sys.stderr)
        sys.exit(2)

grid = drc_windows.Grid(read_die(eco_def))
lefs = [word for path in sys.argv[7:] for word in ("--lef", str(Path(path).resolve()))]


def write_args(name, *words):
    (out / f"{name}.args").write_text(" ".join(str(word) for word in words) + "\n")


def middle(window):
    left, bottom, right, top = grid.box(*window)
    return (left + right) / 2, (bottom + top) / 2


def copy_with(name, boxes=(), labels=()):
    layout = db.Layout()
    layout.read(eco_gds)
    top = layout.top_cell()
    for layer, box in boxes:
        top.shapes(layout.layer(*layer)).insert(box)
    for layer, label in labels:
        top.shapes(layout.layer(*layer)).insert(label)
    path = out / f"{name}.gds"
    layout.write(str(path))
    return path


compare = ("--def", eco_def, "--base", eco_gds, "--eco")

# the ECO layout against itself
write_args("same", *compare, eco_gds)

# one M2 box in the middle of c05r07, which the ECO does not touch
x, y = middle((5, 7))
path = copy_with("added_box", boxes=[((20, 0), db.DBox(x, y, x + 0.072, y + 0.5))])
write_args("added_box", *compare, path)

# one M2 box in the last window of the grid, in its upper right corner
left, bottom, right, top = grid.box(grid.columns - 1, grid.rows - 1)
path = copy_with("corner_box", boxes=[((20, 0), db.DBox(right - 0.3, top - 0.6, right - 0.228, top - 0.1))])
write_args("corner_box", *compare, path)

# one M2 label added in c10r12, with no shape changed
x, y = middle((10, 12))
path = copy_with("added_label", labels=[((20, 2), db.DText("VSS", db.DTrans(x, y)))])
write_args("added_label", *compare, path)

# the GDS cut in half
data = Path(eco_gds).read_bytes()
(out / "cut.gds").write_bytes(data[: len(data) // 2])
write_args("cut", *compare, out / "cut.gds")

# no ECO GDS
write_args("missing", *compare, out / "missing.gds")

# the same shapes under another library name, so the records differ and no
# shape does
layout = db.Layout()
layout.read(eco_gds)
options = db.SaveLayoutOptions()
options.gds2_libname = "RENAMED"
layout.write(str(out / "rewritten.gds"), options)
write_args("rewritten", *compare, out / "rewritten.gds")

# the ECO's DEF against the base GDS given twice: its new cells have no shapes
write_args("stale_gds", "--def", eco_def, "--base-def", base_def, *lefs, "--base", base_gds, "--eco", base_gds)

# A box in a window of the draw and one in a window that it left out. The
# draw is taken through symbolic links, and a copy of it gets one judged
# marker in the drawn window.
drawn = sorted(drc_windows.place_window(path, grid) for path in (draw / "drc").glob("window*.gds"))
undrawn = [window for window in grid.windows() if window not in drawn]
if not drawn or not undrawn:
    print(f"{draw} does not leave both a drawn and an undrawn window", file=sys.stderr)
    sys.exit(2)
boxes = []
for window in (drawn[0], undrawn[0]):
    x, y = middle(window)
    boxes.append(((20, 0), db.DBox(x, y, x + 0.072, y + 0.5)))
path = copy_with("two_boxes", boxes=boxes)

draws = out / "draws"
shutil.rmtree(draws, ignore_errors=True)
for name in ("good", "judged"):
    (draws / name / "drc").mkdir(parents=True)
    for file in (draw / "drc").glob("window*.gds"):
        (draws / name / "drc" / file.name).symlink_to(file)
(draws / "good" / "report.json").symlink_to(draw / "report.json")
(draws / "good" / "drc" / "violations.txt").symlink_to(draw / "drc" / "violations.txt")

report = json.loads((draw / "report.json").read_text())
drc = report["checks"]["drc"]
drc["status"] = "fail"
drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"})
drc["figures"]["drc_violations"]["value"] += 1
(draws / "judged" / "report.json").write_text(json.dumps(report))
x, y = middle(drawn[0])
(draws / "judged" / "drc" / "violations.txt").write_text(
    (draw / "drc" / "violations.txt").read_text() + f"M2.S.1 {x:g} {y:g} {x + 0.02:g} {y + 0.02:g}\n")

write_args("drawn", *compare, path, draws / "good")
write_args("judged", *compare, path, draws / "good", draws / "judged")
first, second = (f"c{window[0]:02d}r{window[1]:02d}" for window in (drawn[0], undrawn[0]))
(out / "drawn.expected").write_text(
    f"drawn pass NOTE drawn {first} draws 1 \\(good\\) judged_markers 0 stock_markers [0-9]+$\n"
    f"drawn pass NOTE undrawn {second}$\n"
    f"drawn pass FIGURE changed_drawn 1 of 2$\n"
    f"judged fail NOTE judged judged M2.S.1 .* {first}$\n"
    f"judged fail FAIL changed_windows: judged markers: 1 in changed windows, 0 in others$\n")
print(f"cases written to {out}: drawn {first}, undrawn {second}")
