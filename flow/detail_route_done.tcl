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

# ----------------------------------------------------------------------------
# Hold chains on late endpoints
# ----------------------------------------------------------------------------
# Hold repair puts its delay cells at the endpoint, behind the gate where a
# short path and a late one meet, so the late path carries them too. For
# each endpoint under the setup slack given, the chain of delay cells
# ahead of it is moved onto the input of that gate which the worst hold
# path enters, and the new cells are placed and routed like hold buffers.
proc hold_chain {end} {
    set chain {}
    set pin $end
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return {} }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads   [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || [llength $loads] != 1} { return {} }
        set cell [get_cells -of_objects $drivers]
        if {![string match HB* [get_property $cell ref_name]]} { return [list $cell $chain] }
        set chain [linsert $chain 0 $cell]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# Input of the gate through which the path enters it, or nothing
proc gate_entry {path gate} {
    set entry ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"
            && [get_full_name [get_cells -of_objects $pin]] eq $gate} {
            set entry [get_full_name $pin]
        }
    }
    return $entry
}

proc move_hold_chains {setup_limit} {
    set block [ord::get_db_block]
    global_route -start_incremental

    # Chains and branches are found first, by name, since an edit drops the
    # timer's paths
    set moves {}
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $setup_limit -sort_by_slack] {
        set end_pin [get_property $end endpoint]
        if {[$end_pin is_top_level_port]} continue
        lassign [hold_chain $end_pin] gate chain
        if {![llength $chain] || [llength [get_pins -of_objects $gate -filter "direction == input"]] < 2} continue

        # The input of the gate on the worst hold path is the short branch
        set hold [lindex [find_timing_paths -to $end_pin -path_delay min -corner fast] 0]
        if {$hold eq ""} continue
        set branch [gate_entry $hold [get_full_name $gate]]
        if {$branch eq ""} continue
        lappend moves [list [get_full_name $end_pin] [get_property $end slack] $branch \
            [lmap cell $chain { get_full_name $cell }] [lmap cell $chain { get_property $cell ref_name }]]
    }

    set cells 0
    set stale {}
    foreach move $moves {
        lassign $move name slack branch chain masters
        puts [format "Hold: %d cells ahead of %s, setup %.1f ps, moved to %s" [llength $chain] $name $slack $branch]
        foreach master $masters {
            insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects [get_pins $branch]]] \
                -load_pins [get_pins $branch] -buffer_name hold_branch_$cells -net_name hold_branch_net_$cells
            incr cells
        }
        remove_buffers [get_cells $chain]
        lappend stale [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    }
    set moved [llength $moves]

    # Another short input of the gate may now miss the margin (bp_valid
    # beside bp_target0 in p875-9). It gets delay cells of its own while
    # the late path enters elsewhere.
    set cell [lindex $::env(HOLD_DELAY_CELLS) 0]
    foreach move $moves {
        lassign $move name slack branch
        set gate [get_full_name [get_cells -of_objects [get_pins $branch]]]
        for {set added 0} {$added < 4} {incr added} {
            set hold [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner fast] 0]
            if {$hold eq "" || [get_property $hold slack] >= $::env(ROUTED_HOLD_MARGIN)} break
            set late  [lindex [find_timing_paths -to [get_pins $name] -path_delay max -corner slow] 0]
            set short [gate_entry $hold $gate]
            if {$short eq "" || $short eq [gate_entry $late $gate]} break
            insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_pins $short]]] \
                -load_pins [get_pins $short] -buffer_name hold_branch_$cells -net_name hold_branch_net_$cells
            incr cells
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && ![string match hold_branch_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend stale $net }
        }
    }
    foreach net [lsort -unique $stale] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement -verbose
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts "Hold: $moved chains moved off late endpoints, $cells cells on their short branches, [route_markers] route violations left"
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

    # Where HOLD_BRANCH_SETUP is set, hold chains are moved off late
    # endpoints after the first round, and the second round takes up what
    # the move leaves
    if {$round == 1 && [info exists ::env(HOLD_BRANCH_SETUP)]} {
        extracted_wires
        move_hold_chains $::env(HOLD_BRANCH_SETUP)
    }
}
extracted_wires
puts [format "Hold: %.1f ps after the routed repair" [worst_slack -min]]

write_def $::env(RESULTS_DIR)/5_2_route.def
