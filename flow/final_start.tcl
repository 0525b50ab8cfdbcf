# ============================================================================
# final_start.tcl : placement keep-outs leave the final block
# ============================================================================
# The soft keep-outs at the bank channels' mouths steer placement alone, and
# the GDS writer would draw them on a layer of their own. They are deleted
# here, before the final database, DEF and GDS are written, and after every
# stage that places a cell.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
        utl::error FLW 960 "A hard placement blockage is in the routed block."
    }
    odb::dbBlockage_destroy $blockage
    incr removed
}
utl::info FLW 961 "$removed placement keep-outs deleted before the final block is written."
