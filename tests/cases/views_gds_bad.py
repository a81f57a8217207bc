#!/usr/bin/env python3
# ===========================================================================
# views_gds_bad.py : one added shape in a copy of the GDS
# ===========================================================================

import argparse

import klayout.db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--mode", choices=("inside", "outside"), required=True)
args = parser.parse_args()

layout = klayout.db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = top.dbbox()

# a 1 um square on the first layer, in the die's middle or 5 um past its
# north-east corner
if args.mode == "inside":
    x, y = box.center().x, box.center().y
else:
    x, y = box.right + 5, box.top + 5
top.shapes(layout.layer_indexes()[0]).insert(klayout.db.DBox(x, y, x + 1, y + 1))
layout.write(args.output)
print(f"views_gds_bad: square at ({x:g}, {y:g}) in {args.output}")
