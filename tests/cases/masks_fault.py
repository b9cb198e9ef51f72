import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("layer", help="layer/datatype of the added square")
parser.add_argument("--size", type=float, default=1.0, help="side of the square in um")
parser.add_argument("--cell", help="draw into this cell instead of the top cell")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cell()
cell = layout.cell(arguments.cell) if arguments.cell else top
if cell is None:
    sys.exit(f"fault: no cell {arguments.cell} in {arguments.source}")
number, datatype = (int(field) for field in arguments.layer.split("/"))
layer = layout.layer(number, datatype)

# EMPTY SPOT
# The square goes where the cell has nothing on the layer within one side of it, so that it
# changes the merged shapes by its own area. The search starts at the middle of the cell.
side = int(round(arguments.size / layout.dbu))
step = max(side, int(round(0.05 / layout.dbu)))
area = cell.bbox()
middle = area.center()
rows = sorted(range(area.bottom + side, area.top - 2 * side, step), key=lambda y: abs(y - middle.y))
columns = sorted(range(area.left + side, area.right - 2 * side, step), key=lambda x: abs(x - middle.x))
square = None
for y in rows:
    for x in columns:
        candidate = db.Box(x, y, x + side, y + side)
        if cell.begin_shapes_rec_overlapping(layer, candidate.enlarged(side, side)).at_end():
            square = candidate
            break
    if square:
        break
if square is None:
    sys.exit(f"fault: no free spot for a {arguments.size} um square on {arguments.layer} in {cell.name}")

cell.shapes(layer).insert(square)
layout.write(arguments.target)
print(f"fault: {arguments.layer} square {square.to_dtype(layout.dbu)} um added to {cell.name}")
