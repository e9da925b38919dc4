import json
import sys
from pathlib import Path

import klayout.db as db

# Sign-off clips the GDS to windows of about 10 um for the DRC deck. Each
# window file keeps the whole outline and the shapes that touch the window,
# so a window is known by the extent and count of its shapes on every layer,
# which two draws of one window on one GDS give alike.
WINDOWS = 352


def fail(message):
    print(f"FAIL drc_windows: {message}")
    sys.exit(1)


def signature(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        layers.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top, count))
    if not layers:
        fail(f"{path} holds no shapes")
    return tuple(sorted(layers))


def main():
    if len(sys.argv) < 2:
        fail("usage: drc_windows.py RUN_DIR...")
    checked = {}
    markers = 0
    layouts = set()
    for run in sys.argv[1:]:
        run = Path(run)
        report = run / "report.json"
        if not report.is_file():
            fail(f"no {report}")
        data = json.loads(report.read_text())
        drc = data.get("checks", {}).get("drc")
        if drc is None or drc.get("status") != "pass":
            fail(f"{report} has no passing drc check")
        judged = drc["figures"]["drc_violations"]["value"]
        layouts |= {digest for name, digest in data.get("inputs", {}).items() if name.endswith(".gds")}
        if len(layouts) != 1:
            fail(f"{run} did not check the same GDS as the runs before it")
        markers += judged
        windows = sorted((run / "drc").glob("window*.gds"))
        if not windows:
            fail(f"no window GDS in {run / 'drc'}")
        cells = {signature(path) for path in windows}
        if len(cells) != len(windows):
            fail(f"{run}: {len(windows)} window files hold only {len(cells)} different windows")
        new = len(cells - set(checked))
        for cell in cells:
            checked.setdefault(cell, run.name)
        print(f"FIGURE {run.name} windows {len(windows)} new {new} judged_markers {judged}")
    print(f"FIGURE windows_checked {len(checked)} of {WINDOWS}")
    print(f"FIGURE judged_markers {markers}")
    print("drc_windows: PASS" if markers == 0 else "drc_windows: FAIL")


main()
