# ============================================================================
# fill_done.tcl : placement blockages dropped, DEF with filler cells
# ============================================================================
# The channel blockages served placement only. Left in the database, the
# GDS writer would draw them on a layer of its own.
set block   [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr dropped
}
puts "Fill: $dropped placement blockages dropped"

write_def $::env(RESULTS_DIR)/5_3_fillcell.def
