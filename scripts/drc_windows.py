"""Count the distinct 10 um windows on which the sign-off's DRC deck ran.

    $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]

Each SIGNOFF_OUT is the folder of a `signoff run` whose drc check ran (with
or without --seed). The deck runs on clipped copies of the GDS,
drc/window*.gds; a window is named by the 10 um grid square that holds the
centre of its clipped shapes (shapes under 12 um on a side, so that the die
boundary is left out). The script prints each run's windows and the union.
A folder without window files stops it with an error. The centre is an
estimate of the window: two windows whose shapes centre in one square count
once, so the counts can be low by a few.
"""

import glob
import sys

import klayout.db as db


def windows(folder):
    files = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not files:
        raise SystemExit(f"no drc/window*.gds in {folder}")
    found = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        box = db.DBox()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                shape_box = shape.dbbox()
                if shape_box.width() < 12 and shape_box.height() < 12:
                    box += shape_box
        if box.empty():
            raise SystemExit(f"no shape in {name}")
        centre = box.center()
        found.add((int(centre.x // 10), int(centre.y // 10)))
    return len(files), found


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        count, found = windows(folder)
        union |= found
        print(f"{folder}: {count} windows, {len(found)} distinct")
    print(f"union: {len(union)} distinct windows")


if __name__ == "__main__":
    main()
