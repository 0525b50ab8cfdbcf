# ============================================================================
# bachata_ifu.toml : sign-off configuration of the A0 block
# ============================================================================
include = "signoff/bachata_ifu.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/bachata_ifu.v"
def   = "build/flow/results/final.def"
gds   = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"
