# ============================================================================
# check_routed_bad.tcl : one M7 wire laid along a reserved track
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]

# Track 302 from the die's west edge is reserved (302 mod 3 = 2)
set x       [expr {[[$block getDieArea] xMin] + round((0.016 + 302 * 0.064) * $dbu)}]
set victim  [odb::dbNet_create $block reserved_track_wire]
set wire    [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {20 * $dbu}]
$encoder addPoint $x [expr {30 * $dbu}]
$encoder end
puts "Damage: M7 wire of [$victim getName] at x [expr {$x / double($dbu)}] um"
