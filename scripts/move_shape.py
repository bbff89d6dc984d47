#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Write a GDS with one shape of the top cell moved, as a bad input.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", type=int, default=10)
parser.add_argument("--datatype", type=int, default=0)
parser.add_argument("--step", type=int, default=5, help="database units to the east")
parser.add_argument("--add", action="store_true", help="add a square of 1 um at the middle of the top cell instead")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cells()[0]
index = layout.find_layer(arguments.layer, arguments.datatype)
if arguments.add:
    if index is None:
        index = layout.layer(arguments.layer, arguments.datatype)
    middle = top.bbox().center()
    side = round(1.0 / layout.dbu)
    top.shapes(index).insert(db.Box(middle.x, middle.y, middle.x + side, middle.y + side))
    done = "added a square of 1 um to"
else:
    if index is None:
        raise SystemExit(f"no layer {arguments.layer}/{arguments.datatype}")
    shapes = top.shapes(index)
    shape = next(iter(shapes.each()), None)
    if shape is None:
        raise SystemExit(f"the top cell has no shape on {arguments.layer}/{arguments.datatype}")
    shape.transform(db.Trans(arguments.step, 0))
    done = f"moved by {arguments.step} units one shape of"
layout.write(arguments.target)
print(f"{done} {top.name} on {arguments.layer}/{arguments.datatype}")
