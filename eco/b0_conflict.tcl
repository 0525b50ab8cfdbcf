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

# Spare flops that an ECO stage can take, on leaves that reach the clock
# port through buffers alone, against those behind a clock gate
set ungated 0
set gated 0
foreach inst [$::block getInsts] {
    if {![regexp {^spare_\d+_SDF} [$inst getName]]} continue
    if {[clock_ungated [$inst findITerm CLK]]} { incr ungated } else { incr gated }
}
utl::info ECO 24 "Spare flops: $ungated on ungated clock leaves, $gated behind a clock gate."

set inputs {}
set sources {}
for {set bit 0} {$bit < 3} {incr bit} {
    foreach index {0 1} {
        set port "occupancy${index}_in\[$bit\]"
        dict set inputs $port [find_net [lindex $match(occupancy${index}\[$bit\]) 0 0]]
        lappend sources $port
    }
}

# Complement of the age net: {gate TYPE A B}, {net NAME} or {inverter NAME}
set source $complement(age)
switch [lindex $source 0] {
    gate    { dict set inputs age_a [find_net [lindex $source 2]]; dict set inputs age_b [find_net [lindex $source 3]] }
    default { dict set inputs age_a [find_net [lindex $source 1]] }
}

# Every arbiter load of the age net moves to the new winner. The loads
# whose fan-out reaches the event counters have a winner gate of their own,
# beside the comparison, because their counters' carry chains leave them
# the least time.
set outputs [dict create first {} first_event {}]
foreach entry $match(age) {
    lassign $entry net_name inverted pins
    foreach pin $pins {
        lassign $pin instance mterm
        set iterm [[$::block findInst $instance] findITerm $mterm]
        if {[[$iterm getNet] getName] ne $net_name} { utl::error ECO 21 "$instance/$mterm is not on $net_name." }
        set port [expr {$pin in $match(age_event_loads) ? "first_event" : "first"}]
        dict lappend outputs $port $iterm
    }
}
foreach port {first first_event} {
    if {[llength [dict get $outputs $port]] == 0} { utl::error ECO 23 "No age load moves to $port." }
}

# The stage adds no register
set registers {}

# ----------------------------------------------------------------------------
# Spares, connections and routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
set_global_routing_layer_adjustment M6 $::env(ECO_M6_ADJUSTMENT)
global_route -start_incremental

# Anchors of the comparison: the first levels by the occupancy registers,
# the last level and the event counters' winner midway to the age net's
# loads, and the grant winner by those loads
set registers_side [list $sources]
set middle [list $sources {first first_event}]
set winners {{first first_event}}
if {[lindex $match(age) 0 1]} {
    set anchors [list \
        [list timed_differ1   {*}$registers_side] [list timed_differ1_n {*}$registers_side] \
        [list timed_less1     {*}$registers_side] [list timed_less0     {*}$registers_side] \
        [list timed_right0_n  {*}$registers_side] [list timed_differ0   {*}$registers_side] \
        [list timed_right2_n  {*}$registers_side] \
        [list timed_differ2   {*}$middle] [list timed_differ2_n {*}$middle] [list timed_less2 {*}$middle] \
        [list timed_differ12  {*}$middle] [list timed_same      {*}$middle] \
        [list timed_first_event {*}$middle] [list timed_less_far {*}$middle] [list timed_first {*}$winners]]
} else {
    set anchors [list \
        [list timed_differ1   {*}$registers_side] [list timed_differ1_n {*}$registers_side] \
        [list timed_less1     {*}$registers_side] [list timed_less0     {*}$registers_side] \
        [list timed_right1_n  {*}$registers_side] [list timed_differ0   {*}$registers_side] \
        [list timed_same01    {*}$registers_side] \
        [list timed_differ2   {*}$middle] [list timed_differ2_n {*}$middle] [list timed_less2 {*}$middle] \
        [list timed_same      {*}$middle] \
        [list timed_first_event {*}$middle] [list timed_less_far {*}$middle] [list timed_first {*}$winners]]
}

# Spares beside the credit nets are left for the timed gates of stage 2
set reserved [reserved_points {credit0 credit1}]
set touched [patch_apply conflict $patch_cells $inputs $outputs {first first_event} $registers $reserved \
    $::env(ECO_RECORD) $anchors]
utl::info ECO 22 "[llength $touched] nets are routed again."
route_nets $touched $::env(ECO_DRC_REPORT)

write_db $::env(ECO_OUTPUT_DB)
