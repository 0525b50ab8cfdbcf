# ============================================================================
# layers_moved_cell.py : one logic cell moved by one site
# ============================================================================
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# The logic cell nearest the die centre, away from taps, fillers and decaps
SITE_WIDTH = 0.054
centre = top.bbox().center()
candidates = [instance for instance in top.each_inst()
              if instance.cell.name.endswith(("_R", "_L"))
              and not instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP"))]
chosen = min(candidates, key=lambda instance: instance.bbox().center().distance(centre))

before = chosen.dcplx_trans
chosen.transform(db.DTrans(SITE_WIDTH, 0.0))
print(f"moved {chosen.cell.name} from {before} to {chosen.dcplx_trans}")
layout.write(target)
