# ============================================================================
# synth.tcl : gatesyn script, RTL to ASAP7 slow-corner netlist
# ============================================================================
lassign $argv out_dir sdc_file libraries sources

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units (ps, fF), so the macro views come last.
foreach library $libraries {
    read_liberty $library
}

# SLVT is left for later swaps on failing paths and is not read at all.
# Flops map to DFFHQN only, whose scan twin is SDFH: DFFHQx4, the negative-edge
# and set-reset flops have none, and scan flops come with scan insertion. The
# fractional sizes are barred as the platform does, to ease congestion.
set_dont_use {
    DFFHQx4_*  DFFLQ*  DFFASRHQN*  SDF*  DHL*  DLL*
    *x1p*_ASAP7*  *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top bachata_ifu {*}$sources

# Registers keep their names, their stored polarity and their duplicates, so
# the register-level RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Paths between registers are built for a 10% derate on top of the SDC's,
# as room for what placement loses. It cost 0.2% of cell area.
set_layout_estimate -figures {derate 0.10}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_netlist $out_dir/bachata_ifu.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                                   > $out_dir/results.txt
report_cell_usage -flat                          > $out_dir/cell_usage.txt
report_estimate -path_count 4                    > $out_dir/estimate.txt
report_checks -path_count 40 -format end         > $out_dir/worst_endpoints.txt
report_checks -path_count 10                     > $out_dir/worst_paths.txt
report_check_types -violators                    > $out_dir/electrical.txt

# Summary
set total       0
set flops       0
set gates       0
set macros      0
set buffers     0
set inverters   0
set area        0.0
set macro_area  0.0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    set area   [expr {$area + [get_property $cell area]}]
    if {[string match fakeram* $master]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[string match DFF* $master]} {
        incr flops
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    }
}

set summary [open $out_dir/summary.txt w]
foreach {label value} [list \
    "netlist"                         $out_dir/bachata_ifu.v \
    "constraints"                     $sdc_file \
    "cells"                           $total \
    "flip-flops"                      $flops \
    "clock gates"                     $gates \
    "macros"                          $macros \
    "buffers"                         $buffers \
    "inverters"                       $inverters \
    "area um2"                        [format %.1f $area] \
    "standard cell area um2"          [format %.1f [expr {$area - $macro_area}]] \
    "worst slack, ideal clocks ps"    [format %.1f [worst_slack -max]] \
    "total negative slack ps"         [format %.1f [total_negative_slack -max]] \
] {
    puts $summary [format "%-34s %s" $label $value]
}
close $summary
