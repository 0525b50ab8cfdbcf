# ============================================================================
# global_route_start.tcl : M6 routing reserve over the bank row
# ============================================================================
set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)

# The repair after global routing keeps the SRAM pins' hold margin
source [file join [file dirname [info script]] hold_margins.tcl]

# A configuration that sets M7_ADJUSTMENT gives M7 its own reserve
if {[info exists ::env(M7_ADJUSTMENT)] && $::env(M7_ADJUSTMENT) ne ""} {
    set_global_routing_layer_adjustment M7 $::env(M7_ADJUSTMENT)
}
