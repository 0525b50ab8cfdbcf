# ============================================================================
# place_done.tcl : placed DEF and timing by pipeline stage
# ============================================================================
# Port buffers and spare cells are added after the grid: tie their supplies
global_connect
write_def $::env(RESULTS_DIR)/3_place.def

# ----------------------------------------------------------------------------
# Pin groups of the pipeline stages
# ----------------------------------------------------------------------------
proc macro_pins {master names} {
    set pins {}
    foreach inst [get_cells -hierarchical * -filter "ref_name == $master"] {
        foreach name $names {
            lappend pins {*}[get_pins -quiet [get_full_name $inst]/$name]
        }
    }
    return $pins
}
set tag_inputs  [macro_pins fakeram7_256x34 {addr_in* ce_in we_in wd_in*}]
set tag_clocks  [macro_pins fakeram7_256x34 clk]
set bank_inputs [macro_pins fakeram_256x128 {addr_in* ce_in we_in}]
set bank_data   [macro_pins fakeram_256x128 wd_in*]
set bank_clocks [macro_pins fakeram_256x128 clk]
set data_inputs [all_inputs -no_clocks]
set flop_ends   [all_registers -edge_triggered -data_pins]
set flop_starts [all_registers -edge_triggered -clock_pins]

set stages [list \
    "worst of all"         {} \
    "issue to tags"        [list -from $flop_starts -to $tag_inputs] \
    "tag compare"          [list -from $tag_clocks  -to $flop_ends] \
    "arbitrate to banks"   [list -from $flop_starts -to $bank_inputs] \
    "fill data to banks"   [list -from $flop_starts -to $bank_data] \
    "data and crossbar"    [list -from $bank_clocks -to $flop_ends] \
    "register to register" [list -from $flop_starts -to $flop_ends] \
    "input ports"          [list -from $data_inputs -to $flop_ends] \
    "output ports"         [list -from $flop_starts -to [all_outputs]]]

# ----------------------------------------------------------------------------
# Slow corner summary and worst paths
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
puts $report [format "%-22s %10s" "slow corner" "ps"]
puts $report [format "%-22s %10.1f" "worst slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-22s %10.1f" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""
puts $report [format "%-22s %10s  %s" "stage" "slack ps" "endpoint"]
foreach {stage options} $stages {
    set paths [find_timing_paths {*}$options -path_delay max -corner slow -group_path_count 10]
    if {[llength $paths] == 0} {
        puts $report [format "%-22s %10s  %s" $stage "-" "no path"]
        continue
    }
    set path [lindex [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0]
    puts $report [format "%-22s %10.1f  %s" $stage [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report

set details $::env(REPORTS_DIR)/3_place_paths.txt
file delete $details
foreach {stage options} $stages {
    with_output_to_variable text { report_checks {*}$options -path_delay max -corner slow -sort_by_slack -digits 1 -fields {fanout cap slew} }
    set file [open $details a]
    puts $file "==== $stage ====\n$text"
    close $file
}

# Netlist with scan, for equivalence checking
write_verilog $::env(RESULTS_DIR)/3_place.v
