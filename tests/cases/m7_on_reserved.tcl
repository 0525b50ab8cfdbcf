# ============================================================================
# m7_on_reserved.tcl : a signal wire laid on a reserved M7 track
# ============================================================================
set block [ord::get_db_block]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

# Reserved track 32, that is 16 + 32 * 64 nm from the west edge
set net [$block findNet [[[$block findBTerm bp_ready] getNet] getName]]
set wire [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [expr {[$die xMin] + 16 + 32 * 64}] 20000
$encoder addPoint [expr {[$die xMin] + 16 + 32 * 64}] 30000
$encoder end
