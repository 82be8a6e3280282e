# Which windows of the die each DRC draw covered, and their union. Sign-off
# clips each window into a GDS of its own that keeps the die's outline and
# long supply shapes, so a window is placed by the median centre of its small
# shapes on a grid of the die's windows.
import argparse
import glob
import os
import statistics

import klayout.db as db

SMALL_UM = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("draws", nargs="+", help="NAME=FOLDER, a sign-off drc folder")
args = parser.parse_args()


def window_cell(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().dbbox().transformed(shape.dtrans())
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        raise SystemExit(f"{path}: no small shapes to place the window by")
    column = int((statistics.median(xs) - die.left) / die.width() * args.columns)
    row = int((statistics.median(ys) - die.bottom) / die.height() * args.rows)
    return min(column, args.columns - 1), min(row, args.rows - 1)


total = args.columns * args.rows
union = set()
for draw in args.draws:
    name, folder = draw.split("=", 1)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise SystemExit(f"{name}: no window GDS in {folder}")
    cells = {window_cell(path) for path in files}
    union |= cells
    print(f"{name:28s} {len(files):5d} windows, {len(cells):5d} grid places, union so far {len(union):5d} of {total}"
          f" ({100.0 * len(union) / total:.0f}%)")
print(f"union {len(union)} of {total} windows ({100.0 * len(union) / total:.0f}%)")
# Grid places no draw covered, as column and row counted from 1 at the die's
# lower left corner.
missing = [f"({column + 1}, {row + 1})" for row in range(args.rows) for column in range(args.columns)
           if (column, row) not in union]
print(f"not covered: {' '.join(missing) if missing else 'none'}")
