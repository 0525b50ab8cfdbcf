# ============================================================================
# regs_cells.tcl : gatesyn script, one module alone, cells by type
# ============================================================================
lassign $argv out_dir libraries sources top cells parameters

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}

# "block" keeps the block's own restrictions. "spare" maps onto the spare
# group's types, with DFFHQNx1 standing in for the spare SDFHx1 (scan input
# off) and tie cells for constants.
if {$cells eq "spare"} {
    set_dont_use {*}
    unset_dont_use {
        NAND2x1_ASAP7_75t_R  NOR2x1_ASAP7_75t_R  AOI22x1_ASAP7_75t_R  OAI22x1_ASAP7_75t_R
        XOR2x1_ASAP7_75t_R   INVx1_ASAP7_75t_R   BUFx2_ASAP7_75t_R    DFFHQNx1_ASAP7_75t_R
        TIEHIx1_ASAP7_75t_R  TIELOx1_ASAP7_75t_R
    }
    set_port_buffer -none
} else {
    set_dont_use {
        DFFHQx4_*  DFFLQ*  DFFASRHQN*  SDF*  DHL*  DLL*
        *x1p*_ASAP7*  *xp*_ASAP7*
    }
}

set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top {*}$options {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Periods in ps, the unit that the first library sets
create_clock -name clk -period 1250 [get_ports clk]
if {[llength [get_ports -quiet pclk]] > 0} {
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_clock_groups -asynchronous -group clk -group pclk
}

synthesize

# ----------------------------------------------------------------------------
# Cells by type, drive strength kept and threshold voltage dropped
# ----------------------------------------------------------------------------
set counts {}
foreach cell [get_cells *] {
    regsub {_ASAP7_.*$} [get_property $cell ref_name] {} type
    dict incr counts $type
}

file mkdir $out_dir
write_netlist $out_dir/$top.v
set out [open $out_dir/cells.txt w]
foreach type [lsort [dict keys $counts]] {
    puts $out [format "%-16s %5d" $type [dict get $counts $type]]
}
close $out
