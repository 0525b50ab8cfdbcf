# ============================================================================
# route_picture.tcl : PNG of the routed block, signal and clock wires
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x34} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Wires without the supply mesh and tracks
set options {}
foreach control {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
