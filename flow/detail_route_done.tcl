# ============================================================================
# detail_route_done.tcl : hold repair on extracted wires, routed DEF
# ============================================================================
set block [ord::get_db_block]

proc route_markers {} {
    set markers 0
    set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    while {[gets $drc line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $drc
    return $markers
}
puts "Detailed route: [route_markers] violations left"

# ----------------------------------------------------------------------------
# Hold repair on extracted wires
# ----------------------------------------------------------------------------
# The repairs after the tree and after global routing time estimated wires.
# Routed, paths from the ports lost up to 18 ps (run r6: 6.8 ps left of a
# 25 ps margin), so the block is extracted and repaired once more. Only the
# new buffers are placed, and only their nets are routed again.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] hold_margins.tcl]
define_process_corner -ext_model_index 0 X
proc extracted_wires {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
    read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
}
# Where ROUTED_SLEW_REPAIR is set, slew and load are repaired on the
# extracted wires first, with no margin, and only the new cells are placed
# and their nets routed. The hold repair below then takes up what they
# change.
if {[info exists ::env(ROUTED_SLEW_REPAIR)] && $::env(ROUTED_SLEW_REPAIR)} {
    extracted_wires
    set locked {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    global_route -start_incremental
    # The timer gives a net that case analysis holds no transition, but the
    # test controls do switch, so their case analysis is lifted for this
    # repair and the constraints are read again after it
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 0 -cap_margin 0 -verbose
    source $::env(REPAIR_SDC_FILE)
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] hold_margins.tcl]
    detailed_placement
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement -verbose
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts "Slew: routed repair added $added cells, [route_markers] route violations left"
}

# A second round takes up what the first one's routing changed
for {set round 1} {$round <= 2} {incr round} {
    extracted_wires
    set before [worst_slack -min]
    puts [format "Hold: %.1f ps before routed repair round %d, margin %s ps" $before $round $::env(ROUTED_HOLD_MARGIN)]
    if {$before >= $::env(ROUTED_HOLD_MARGIN) - 1.0} break

    set locked {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    global_route -start_incremental
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
    detailed_placement
    set added 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement -verbose
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts "Hold: round $round added $added buffers on the routed block, [route_markers] route violations left"
}
extracted_wires
puts [format "Hold: %.1f ps after the routed repair" [worst_slack -min]]

write_def $::env(RESULTS_DIR)/5_2_route.def
