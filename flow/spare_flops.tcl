# ============================================================================
# spare_flops.tcl : spare flops kept only near working registers
# ============================================================================
# The floorplan chose which groups carry a flop from the first, rough
# placement. Global placement then moved the registers: in run r10 a spare
# flop lay 86 um from the nearest working register. A flop whose group now
# lies beyond SPARE_FLOP_REACH of every working clk register off the port
# paths leaves its chain, and its group keeps the logic cells.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] port_registers.tcl]

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Source port of a clock pin through buffers, inverters and clock gates
proc spare_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set port_regs [port_registers]
set working {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[dict exists $port_regs [$inst getName]]} continue
    if {[spare_clock_port [$inst findITerm CLK]] ne $::env(CLOCK_PORT)} continue
    lappend working [spare_centre $inst]
}

set reach   [expr {$::env(SPARE_FLOP_REACH) * $dbu}]
set kept    0
set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_SDF} [$inst getName]]} continue
    lassign [spare_centre $inst] x y
    set near 0
    foreach point $working {
        if {abs([lindex $point 0] - $x) > $reach || abs([lindex $point 1] - $y) > $reach} continue
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} { set near 1; break }
    }
    if {$near} { incr kept; continue }

    # The next stage's SI takes this flop's own SI net
    set input  [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts [format "Spares: %d flops kept, %d taken out beyond %.0f um of a working clk register off the port paths" \
    $kept [llength $removed] $::env(SPARE_FLOP_REACH)]
