# ============================================================================
# global_place_done.tcl : port buffers kept, global placement DEF
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# A buffer at every switching port
# ----------------------------------------------------------------------------
# Timing-driven placement may take a port buffer out where the path is
# tight, as on the ready inputs that enable the packet output registers.
# Every such port gets its buffer back here, and every port buffer is
# then kept from later repair.
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

set buffer_master [$db findMaster $::env(PORT_BUFFER_CELL)]
set added    {}
set kept     0
set index    0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $::env(CLOCK_PORTS)} continue
    set direction [$bterm getIoType]
    set iterms [$net getITerms]

    if {$direction eq "INPUT"} {
        if {[llength $iterms] == 0} continue
        if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
            [[lindex $iterms 0] getInst] setDoNotTouch 1
            incr kept
            continue
        }
    } elseif {$direction eq "OUTPUT"} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [is_buffer [$driver getInst]]} {
            [$driver getInst] setDoNotTouch 1
            incr kept
            continue
        }
    } else {
        continue
    }

    # New buffer beside the pin, inside the core
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
    set outer  [odb::dbNet_create $block port_buffer_net_$index]
    if {$direction eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $outer
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer
    } else {
        $bterm disconnect
        $bterm connect $outer
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $outer

        # A net inside that kept the port's name would join the port in a
        # Verilog netlist, as a loop through the buffer (run r21, scan_out[0])
        if {[$net getName] eq [$bterm getName]} {
            $net rename [regsub {^([^\[]+)} [$bterm getName] {\1_core}]
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend added [$bterm getName]
    incr index
}
puts "Port buffers: $kept kept, [llength $added] added[expr {[llength $added] ? " at [join $added {, }]" : ""}]"

source [file join [file dirname [info script]] spare_flops.tcl]

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
