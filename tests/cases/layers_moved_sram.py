# ============================================================================
# layers_moved_sram.py : one SRAM macro moved by one site
# ============================================================================
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)

# The SRAM abstracts are empty in the GDS, so only their placement shows
SITE_WIDTH = 0.054
macros = sorted((instance for instance in top.each_inst() if instance.cell.name.startswith("fakeram")),
                key=lambda instance: (instance.cell.name, str(instance.dcplx_trans)))
if not macros:
    sys.exit(f"{source} places no SRAM macro")
chosen = macros[0]

before = chosen.dcplx_trans
chosen.transform(db.DTrans(SITE_WIDTH, 0.0))
print(f"moved {chosen.cell.name} from {before} to {chosen.dcplx_trans}")
layout.write(target)
