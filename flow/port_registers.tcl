# ============================================================================
# port_registers.tcl : registers on timed paths from and to ports
# ============================================================================

# Ends of timed paths from the inputs and starts of paths to the outputs,
# registers behind logic included. Paths under a delay limit (the resets)
# and inputs held by case analysis add none.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni $::env(CLOCK_PORTS)} { lappend inputs $port }
    }
    set registers {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_path_delay]} continue
        set pin [get_property $end endpoint]
        if {[$pin is_top_level_port]} continue
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
    return $registers
}
