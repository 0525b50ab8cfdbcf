# ============================================================================
# check_floorplan_bad.tcl : damage to the placed block, one per check
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# A macro turned by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        set tag $inst
        break
    }
}

# A cell moved into the keep-out around a data bank
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set bank [$inst getBBox]; break }
}
foreach inst [$block getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$bank xMax] + 54}] [expr {[$bank yMin] + 2700}]
        break
    }
}

# A cluster 1 port on the west edge
set pin [lindex [[$block findBTerm {c1_pkt_valid}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] 50000 [expr {[$die xMin] + 200}] [expr {50000 + 48}]

# Chain 3 cut at its first flop, behind the port's buffers
set nets [list [[$block findBTerm {scan_in[3]}] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
        } elseif {[[$iterm getMTerm] getName] eq "A"} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}

# An M7 track and an M7 supply shape on reserved track 2
set m7 [$tech findLayer M7]
[$block findTrackGrid $m7] addGridPatternX [expr {[$die xMin] + 16 + 2 * 64}] 1 192
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire $m7 [expr {[$die xMin] + 128}] 10000 [expr {[$die xMin] + 160}] 20000 STRIPE
