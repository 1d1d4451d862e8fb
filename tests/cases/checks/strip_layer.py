#!/usr/bin/env python3
import sys

import klayout.db as db

# Copies a GDS without the shapes of one layer, given as LAYER/DATATYPE.
source, target, layer_text = sys.argv[1:4]
layer, datatype = (int(number) for number in layer_text.split("/"))

layout = db.Layout()
layout.read(source)
index = layout.find_layer(db.LayerInfo(layer, datatype))
if index is not None:
    layout.clear_layer(index)
    layout.delete_layer(index)
layout.write(target)
