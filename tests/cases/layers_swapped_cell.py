# ============================================================================
# layers_swapped_cell.py : one RVT cell swapped for its LVT twin
# ============================================================================
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# The RVT logic cell nearest the die centre whose LVT twin is in the file.
# Footprint and metal stay, only the threshold implant (LVT, 98/0) appears.
centre = top.bbox().center()
candidates = [instance for instance in top.each_inst()
              if instance.cell.name.endswith("_R")
              and not instance.cell.name.startswith(("TAPCELL", "FILLER", "DECAP"))
              and layout.cell(instance.cell.name[:-1] + "L") is not None]
if not candidates:
    sys.exit(f"{source} has no RVT cell with an LVT twin")
chosen = min(candidates, key=lambda instance: instance.bbox().center().distance(centre))

twin = layout.cell(chosen.cell.name[:-1] + "L")
print(f"swapped {chosen.cell.name} at {chosen.dcplx_trans} for {twin.name}")
chosen.cell_index = twin.cell_index()
layout.write(target)
