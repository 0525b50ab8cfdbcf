# ============================================================================
# layers_unknown_layer.py : one shape on a layer the kit does not name
# ============================================================================
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# 63/0 is neither in the layer properties nor in the DEF layer map
top.shapes(layout.layer(63, 0)).insert(db.DBox(10.0, 10.0, 11.0, 11.0))
print("added a 1 um square on 63/0")
layout.write(target)
