# ============================================================================
# b0_conflict.tcl : B0 stage 1, occupancy decides a bank conflict
# ============================================================================
read_db $::env(ECO_INPUT_DB)
set_thread_count $::env(ECO_THREADS)
source [file join [file dirname [info script]] spare_patch.tcl]
source $::env(ECO_MATCH)
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Patch ports on the block's nets
# ----------------------------------------------------------------------------
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 20 "Net $name is not in the block." }
    return $net
}

set inputs {}
for {set bit 0} {$bit < 3} {incr bit} {
    foreach index {0 1} {
        dict set inputs "occupancy${index}_in\[$bit\]" [find_net [lindex $match(occupancy${index}\[$bit\]) 0 0]]
    }
}

# Complement of the age net: {gate TYPE A B}, {net NAME} or {inverter NAME}
set source $complement(age)
switch [lindex $source 0] {
    gate    { dict set inputs age_a [find_net [lindex $source 2]]; dict set inputs age_b [find_net [lindex $source 3]] }
    default { dict set inputs age_a [find_net [lindex $source 1]] }
}

# Every arbiter load of the age net moves to the new winner
set loads {}
foreach entry $match(age) {
    lassign $entry net_name inverted pins
    foreach pin $pins {
        lassign $pin instance mterm
        set iterm [[$::block findInst $instance] findITerm $mterm]
        if {[[$iterm getNet] getName] ne $net_name} { utl::error ECO 21 "$instance/$mterm is not on $net_name." }
        lappend loads $iterm
    }
}
set outputs [dict create first $loads]

# The comparison flops hold the complement where the age net is inverted
set inverted [lindex $match(age) 0 1]
set registers [dict create \
    register_occupancy_less  [list u_arbiter.occupancy_less  $inverted] \
    register_occupancy_equal [list u_arbiter.occupancy_equal $inverted]]

# ----------------------------------------------------------------------------
# Spares, connections and routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
set_global_routing_layer_adjustment M6 $::env(ECO_M6_ADJUSTMENT)
global_route -start_incremental

# Spares beside the credit nets are left for the timed gates of stage 2
set reserved [reserved_points {credit0 credit1}]
set touched [patch_apply conflict $patch_cells $inputs $outputs {first} $registers $reserved $::env(ECO_RECORD)]
utl::info ECO 22 "[llength $touched] nets are routed again."
route_nets $touched $::env(ECO_DRC_REPORT)

write_db $::env(ECO_OUTPUT_DB)
