# ============================================================================
# cts.tcl : clock root at the centre, SRAM and spare clocks held back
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
# Spare flop clock pins
# ----------------------------------------------------------------------------
# Left on the tree, the spare flops get leaves of their own. cts_done.tcl
# hangs each one on the nearest leaf that clocks working flops.
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_SDF} [$inst getName]]} continue
    [$inst findITerm CLK] disconnect
    incr spare_flops
}
puts "Clock tree: $spare_flops spare flop clock pins held back"

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------
# The port sits at the middle of the north edge. One fixed buffer at the
# die's centre drives the whole tree, so that every branch starts there.
# The floorplan blocked the root's site, which the buffer now takes.
set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set site     ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x && [$box yMin] <= $centre_y && [$box yMax] >= $centre_y} {
        set site [list [$box xMin] [$box yMin]]
        odb::dbBlockage_destroy $blockage
    }
}
if {$site eq ""} { utl::error FLW 941 "The floorplan left no blocked site for the clock root at the die's centre." }

set port [$block findBTerm $::env(CLOCK_PORT)]
set root [insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net [[$port getNet] getName] \
              -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
              -buffer_name clk_root -net_name clk_root]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == [lindex $site 1]} { $root setOrient [$row getOrient] }
}
$root setLocation [expr {[lindex $site 0] + 2 * $site_width}] [lindex $site 1]
$root setPlacementStatus FIRM
detailed_placement
set_dont_touch [get_cells [$root getName]]
puts [format "Clock tree: root %s at %.3f %.3f um" [$root getName] \
    [expr {[[$root getBBox] xMin] / double($dbu)}] [expr {[[$root getBBox] yMin] / double($dbu)}]]
