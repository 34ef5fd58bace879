"""Count the shapes on TopMetal2, TopVia2 and TopMetal1 in a GDS, through every cell of its hierarchy.

Usage: $PYTHON_EXE scripts/layer_shapes.py GDS

Prints one line per layer: name, GDS layer/datatype, count. The block keeps off TopMetal2 and TopVia2, which
belong to the chip, so their counts in the block's GDS are figures for the integration notes. This script only
counts; it judges nothing.
"""
import sys

import klayout.db as db

LAYERS = {"TopMetal2": (134, 0), "TopVia2": (133, 0), "TopMetal1": (126, 0)}

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for name, (layer, datatype) in LAYERS.items():
    index = layout.find_layer(layer, datatype)
    count = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
    print(f"{name} {layer}/{datatype} {count}")
