import json
import shutil
import sys
from pathlib import Path

import klayout.db as db

if len(sys.argv) != 3:
    print("usage: bad_draws.py GOOD_DRAW OUT_DIR", file=sys.stderr)
    sys.exit(2)
good, out = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
windows = sorted((good / "drc").glob("window*.gds"))
if not windows:
    print(f"no window files in {good / 'drc'}", file=sys.stderr)
    sys.exit(2)
report = json.loads((good / "report.json").read_text())


markers = good / "drc" / "violations.txt"


def draw(name, keep=windows, data=report):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "drc").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps(data))
    for path in keep + [markers]:
        (folder / "drc" / path.name).symlink_to(path)
    return folder


# report kept, window files lost
draw("no_windows", keep=[])

# first window file cut short
folder = draw("cut_window", keep=windows[1:])
data = windows[0].read_bytes()
(folder / "drc" / windows[0].name).write_bytes(data[: len(data) // 2])

# first window file without its M7 straps
folder = draw("no_m7", keep=windows[1:])
layout = db.Layout()
layout.read(str(windows[0]))
layout.clear_layer(layout.layer(70, 0))
layout.write(str(folder / "drc" / windows[0].name))

# second window file a copy of the first
folder = draw("window_twice", keep=[windows[0]] + windows[2:])
(folder / "drc" / windows[1].name).symlink_to(windows[0])

# a draw of another layout
data = json.loads(json.dumps(report))
for name in data["inputs"]:
    if name.endswith(".def"):
        data["inputs"][name] = "0" * 64
draw("other_def", data=data)

# the GDS not held to the database
data = json.loads(json.dumps(report))
data["checks"]["drc"]["status"] = "fail"
for item in data["checks"]["drc"]["items"]:
    if item["name"] == "gds/wires":
        item["status"] = "fail"
draw("gds_differs", data=data)

# one marker list line lost
folder = draw("cut_markers")
lines = markers.read_text().splitlines(keepends=True)
(folder / "drc" / markers.name).unlink()
(folder / "drc" / markers.name).write_text("".join(lines[:-1]))

# one marker in a rule that stock blocks keep, which must fail the count
# although the draw is counted
data = json.loads(json.dumps(report))
drc = data["checks"]["drc"]
drc["status"] = "fail"
drc["items"].append({"name": "rule/M2.S.1", "status": "fail", "text": "1 marker"})
drc["figures"]["drc_violations"]["value"] += 1
folder = draw("judged_marker", data=data)
box = lines[0].split()[1:]
(folder / "drc" / markers.name).unlink()
(folder / "drc" / markers.name).write_text("".join(lines) + f"M2.S.1 {' '.join(box)}\n")

print(f"bad draws written to {out}")
