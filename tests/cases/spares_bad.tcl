# ============================================================================
# spares_bad.tcl : spare groups removed, one flop unclocked, one unchained
# ============================================================================
set block [ord::get_db_block]

# Twenty groups gone, which leaves holes and too little area
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group < 20} { odb::dbInst_destroy $inst }
}

# Clock of one spare flop cut, scan input of another cut
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_SDF} [$inst getName] -> group]} continue
    if {$group == 30} { [$inst findITerm CLK] disconnect }
    if {$group == 31} { [$inst findITerm SI] disconnect }
}
