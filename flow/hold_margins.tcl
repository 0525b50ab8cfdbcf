# ============================================================================
# hold_margins.tcl : larger hold uncertainty at the SRAM clock pins
# ============================================================================
# The SRAM timing views are typical only, so their inputs get more hold
# uncertainty than the constraints' 10 ps while the flow repairs. Sign-off
# reads the constraints' own uncertainty, not this.
set block [ord::get_db_block]

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend sram_clock_pins [get_pins "[$inst getName]/$::env(MACRO_CLOCK_PIN)"]
}
set_clock_uncertainty -hold $::env(HOLD_SRAM_UNCERTAINTY) $sram_clock_pins

puts "Hold: [llength $sram_clock_pins] SRAM clock pins at $::env(HOLD_SRAM_UNCERTAINTY) ps of hold uncertainty"
