# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]

# A flop with Q keeps its polarity through an inverter on D, because every
# scan flop of the kit has QN only.
set twins {
    DFFHQNx1 {SDFHx1 0}  DFFHQNx2 {SDFHx2 0}  DFFHQNx3 {SDFHx3 0}  DFFHQx4 {SDFHx4 1}
    DFFLQNx1 {SDFLx1 0}  DFFLQNx2 {SDFLx2 0}  DFFLQNx3 {SDFLx3 0}  DFFLQx4 {SDFLx4 1}
}

set swapped  0
set inverted 0
set kept     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([RL])$} [$master getName] -> base vt]} continue
    if {![dict exists $twins $base]} {
        lappend kept [$inst getName]
        continue
    }
    lassign [dict get $twins $base] twin_base needs_inverter
    set twin [$db findMaster ${twin_base}_ASAP7_75t_$vt]
    set name [$inst getName]

    set clock_net [[$inst findITerm CLK] getNet]
    set data_net  [[$inst findITerm D] getNet]
    set out_pin   [expr {$needs_inverter ? "Q" : "QN"}]
    set out_net   [[$inst findITerm $out_pin] getNet]
    set location  [$inst getLocation]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    $scan setLocation {*}$location
    [$scan findITerm CLK] connect $clock_net
    if {$out_net ne "NULL"} { [$scan findITerm QN] connect $out_net }

    if {$needs_inverter} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
        set inverted_net [odb::dbNet_create $block ${name}_scan_d]
        [$inverter findITerm A] connect $data_net
        [$inverter findITerm Y] connect $inverted_net
        [$scan findITerm D] connect $inverted_net
        incr inverted
    } else {
        [$scan findITerm D] connect $data_net
    }
    incr swapped
}

puts "Scan swap: $swapped flops replaced, $inverted of them behind an inverter on D"
if {[llength $kept]} {
    utl::warn FLW 910 "[llength $kept] flops have no scan twin and stay out of the chains, such as [lindex $kept 0]."
}
