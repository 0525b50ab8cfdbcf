# ============================================================================
# cts.tcl : clock root at the die's centre, SRAM clocks held back
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um, the M5 trunks have about 19
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their pins stay free until the register tree
# stands, and cts_done.tcl gives each one a leaf.
set held 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    incr held
}
puts "Clock tree: $held SRAM clock pins held back"

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------
# The port sits at the middle of the north edge. One fixed buffer at the
# die's centre drives the whole tree, so that every branch starts there.
set die     [$block getDieArea]
set centre  [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set port    [$block findBTerm $::env(CLOCK_PORT)]
set root    [insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net [[$port getNet] getName] \
                 -location $centre -buffer_name clk_root -net_name clk_root]
detailed_placement
$root setPlacementStatus FIRM
set_dont_touch [get_cells [$root getName]]
puts [format "Clock tree: root %s at %.3f %.3f um" [$root getName] \
    [expr {[[$root getBBox] xMin] / double($dbu)}] [expr {[[$root getBBox] yMin] / double($dbu)}]]
