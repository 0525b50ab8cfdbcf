# ============================================================================
# stage_timing.tcl : setup and hold by pipeline stage
# ============================================================================
# The B0 changes need this much setup slack in the arbitrate stage
set ::arbitrate_reserve 100

proc macro_pins {master names} {
    set pins {}
    foreach inst [get_cells -hierarchical * -filter "ref_name == $master"] {
        foreach name $names { lappend pins {*}[get_pins -quiet [get_full_name $inst]/$name] }
    }
    return $pins
}

proc worst_path {options delay corner} {
    set paths [find_timing_paths {*}$options -path_delay $delay -corner $corner -group_path_count 10]
    if {![llength $paths]} { return "" }
    lindex [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0
}

# Writes REPORTS_DIR/TAG_timing.txt and TAG_paths.txt
proc stage_timing {tag} {
    set tag_clocks   [macro_pins fakeram7_256x34 clk]
    set tag_inputs   [macro_pins fakeram7_256x34 {addr_in* ce_in we_in wd_in*}]
    set bank_clocks  [macro_pins fakeram_256x128 clk]
    set bank_control [macro_pins fakeram_256x128 {addr_in* ce_in we_in}]
    set bank_data    [macro_pins fakeram_256x128 wd_in*]
    set flop_ends    [all_registers -edge_triggered -data_pins]
    set flop_starts  [all_registers -edge_triggered -clock_pins]
    set buffer_ends  [get_pins -quiet -of_objects [get_cells u_deliver*] -filter "direction == input"]

    set stages [list \
        "all"                {} \
        "input ports"        [list -from [all_inputs -no_clocks] -to $flop_ends] \
        "output ports"       [list -from $flop_starts -to [all_outputs]] \
        "issue to tags"      [list -from $flop_starts -to $tag_inputs] \
        "tag compare"        [list -from $tag_clocks -to $flop_ends] \
        "arbitrate to banks" [list -from $flop_starts -to $bank_control] \
        "fill data to banks" [list -from $flop_starts -to $bank_data] \
        "data and crossbar"  [list -from $bank_clocks -to $flop_ends] \
        "delivery buffer"    [list -from $flop_starts -to $buffer_ends]]

    set report [open $::env(REPORTS_DIR)/${tag}_timing.txt w]
    puts $report [format "%-20s %10s %10s %10s %10s" "" "WNS ps" "TNS ps" "hold WNS" "hold TNS"]
    puts $report [format "%-20s %10.1f %10.1f %10.1f %10.1f" "all corners" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $report ""
    puts $report [format "%-20s %10s  %-48s %10s  %s" "stage" "slow setup" "endpoint" "fast hold" "endpoint"]
    foreach {stage options} $stages {
        set line [format "%-20s" $stage]
        foreach {delay corner} {max slow min fast} {
            set path [worst_path $options $delay $corner]
            if {$path eq ""} {
                append line [format " %10s  %-48s" - "no path"]
            } else {
                append line [format " %10.1f  %-48s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
        puts $report [string trimright $line]
    }
    set path [worst_path [lindex $stages 11] max slow]
    if {$path ne ""} {
        puts $report ""
        puts $report [format "Arbitrate stage slack over the B0 reserve of %d ps: %.1f ps" \
            $::arbitrate_reserve [expr {[get_property $path slack] - $::arbitrate_reserve}]]
    }
    close $report

    set details $::env(REPORTS_DIR)/${tag}_paths.txt
    file delete $details
    foreach {stage options} $stages {
        foreach {delay corner} {max slow min fast} {
            with_output_to_variable text {
                report_checks {*}$options -path_delay $delay -corner $corner -digits 1 -fields {fanout cap slew}
            }
            set file [open $details a]
            puts $file "==== $stage, $corner $delay ====\n$text"
            close $file
        }
    }
}
