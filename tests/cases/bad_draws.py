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


def draw(name, keep=windows):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "drc").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps(report))
    for path in keep:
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
folder = draw("other_def")
for name in report["inputs"]:
    if name.endswith(".def"):
        report["inputs"][name] = "0" * 64
(folder / "report.json").write_text(json.dumps(report))

print(f"bad draws written to {out}")
