# ============================================================================
# clock_report_bad.tcl : one port register moved up to the clock root
# ============================================================================
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match clk_root* [$inst getName]]} { set root [[$inst findITerm Y] getNet] }
}

# The register behind the order stream output ord_seq[0], through buffers
set net [[$block findBTerm {ord_seq[0]}] getNet]
for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[[$driver getMaster] isSequential]} break
    set net [[$driver findITerm A] getNet]
}

# Clocked straight from the root
set clock [$driver findITerm CLK]
$clock disconnect
$clock connect $root
puts "Damage: [$driver getName] clocked from [$root getName]"
