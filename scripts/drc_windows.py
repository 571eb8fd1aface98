"""Count the DRC windows that sign-off runs judged.

Usage: python drc_windows.py GDS RUN_DIR [RUN_DIR ...]

Each sign-off DRC run leaves one GDS a window under RUN_DIR/drc. A window is
named by the grid square of the die that holds the median centre of its small
shapes; the grid is the die cut into squares of about 10 um, as sign-off's
note on the share of windows gives it. A run folder without windows, or a
window whose square cannot be told, fails the count.
"""
import glob
import math
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def die_outline(gds):
    layout = kdb.Layout()
    layout.read(gds)
    return layout.top_cell().dbbox()


def squares(die):
    columns = math.ceil(die.width() / WINDOW_UM)
    lines = math.ceil(die.height() / WINDOW_UM)
    return columns, lines


def window_square(path, die, columns, lines):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    # Shapes near the window are cut whole, so long straps reach far beyond
    # it; the centres of the small shapes show the square.
    centres = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < 2.0 and box.height() < 2.0:
                centres.append(box.center())
    if not centres:
        raise ValueError(f"{path} holds no small shapes")
    xs = sorted(point.x for point in centres)
    ys = sorted(point.y for point in centres)
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    column = min(columns - 1, int((x - die.left) / (die.width() / columns)))
    line = min(lines - 1, int((y - die.bottom) / (die.height() / lines)))
    return column, line


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 2
    die = die_outline(argv[1])
    columns, lines = squares(die)
    total = columns * lines
    judged = set()
    failed = False
    for folder in argv[2:]:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"FAIL {folder}: no window files")
            failed = True
            continue
        run = set()
        for path in files:
            try:
                run.add(window_square(path, die, columns, lines))
            except (ValueError, RuntimeError) as error:
                if not failed:
                    print(f"FAIL {path}: {error}")
                failed = True
        if len(run) != len(files):
            print(f"FAIL {folder}: {len(files)} windows fall in {len(run)} squares")
            failed = True
        new = run - judged
        judged |= run
        print(f"{folder}: {len(files)} windows, {len(new)} not judged before, {len(judged)} of {total} so far")
    print(f"judged {len(judged)} of {total} windows ({100.0 * len(judged) / total:.1f}%)")
    missing = sorted(set((c, l) for c in range(columns) for l in range(lines)) - judged)
    print("not judged (column, line from the south-west corner): " + " ".join(f"{c},{l}" for c, l in missing))
    if failed:
        print("drc window count: failed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
