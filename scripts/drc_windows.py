# ============================================================================
# drc_windows.py
# Count the distinct 10 um windows that sign-off DRC runs checked
# ============================================================================

# $PYTHON_EXE scripts/drc_windows.py RUN/drc [RUN/drc ..]
# Each window file of a run's drc folder holds the layout near one window. A
# window is named by the centre of its shapes on GDS layer 2, rounded down to
# the 10 um grid; the count per folder and over all folders is printed.
import glob
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db


def window(path):
    layout = db.Layout()
    layout.read(path)
    layer = layout.find_layer(2, 0)
    if layer is None:
        raise SystemExit(f"drc_windows: FAIL {path} has no layer 2")
    box = db.Region(layout.top_cell().begin_shapes_rec(layer)).bbox().to_dtype(layout.dbu)
    return (int(box.center().x // 10), int(box.center().y // 10))


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: drc_windows.py RUN/drc [RUN/drc ..]")
    seen = set()
    with ProcessPoolExecutor(4) as pool:
        for folder in sys.argv[1:]:
            files = sorted(glob.glob(folder + "/window*.gds"))
            if not files:
                raise SystemExit(f"drc_windows: FAIL no window files in {folder}")
            windows = set(pool.map(window, files))
            seen |= windows
            print(f"{folder}: {len(files)} files, {len(windows)} windows")
    print(f"drc_windows: {len(seen)} distinct windows")


if __name__ == "__main__":
    main()
