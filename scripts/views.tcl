# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================
proc give_up {message} {
    puts stderr "views: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
    return $::env($name)
}

proc read_libraries {files {corner ""}} {
    foreach file $files {
        if {$corner eq ""} { read_liberty $file } else { read_liberty -corner $corner $file }
    }
}

set session [need VIEWS_SESSION]
set design  [need VIEWS_DESIGN]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
read_lef [need VIEWS_TECH_LEF]
foreach lef [need VIEWS_CELL_LEFS] { read_lef $lef }
if {[catch {read_def [need VIEWS_DEF]} message]} { give_up "[need VIEWS_DEF]: $message" }

# Every clock is propagated once this is set, and port budgets take the
# register nearest the mean arrival as reference (constraints/func.sdc)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Mode session: constraints after the clock tree
# ----------------------------------------------------------------------------
# Both corners are loaded, unlike in the corner sessions, because the port
# budgets refer to the register nearest the mean arrival at every loaded
# corner. At the slow corner alone, the one taken for clk on A0 arrives 8 ps
# before the fast corner's mean. No delay of either corner is written.
# The set_driving_cell lines stay in both modes, and only the timing models
# drop them. Timed alone with these files, the block's inputs then see the
# same drivers as at sign-off.
if {$session in {func shift}} {
    set corners [need VIEWS_CORNERS]
    define_corners {*}$corners
    foreach corner $corners {
        read_libraries [need VIEWS_LIBERTY_$corner] $corner
    }
    foreach corner $corners {
        read_spef -corner $corner [need VIEWS_SPEF_$corner]
    }
    read_sdc [need VIEWS_SDC]
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 [need VIEWS_SDC_OUT]
    exit 0
}

# ----------------------------------------------------------------------------
# Corner session: extraction and timing model
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own with only its libraries. With
# several corners loaded, the fast model takes the slow clock-to-output,
# which hides hold misses at the top.
if {$session ne "block"} {
    read_libraries [need VIEWS_LIBERTY]

    define_process_corner -ext_model_index [need VIEWS_EXT_MODEL] X
    extract_parasitics -ext_model_file [need VIEWS_RCX_RULES]
    write_spef [need VIEWS_SPEF]
    read_spef [need VIEWS_SPEF]

    # The constraints are read without their set_driving_cell lines, because
    # write_timing_model counts the clock port's driver into every arc.
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc [need VIEWS_SDC]
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell

    # set_load in the constraints is seen only once the SPEF is read again
    read_spef [need VIEWS_SPEF]
    set_propagated_clock [all_clocks]

    report_checks -path_delay max -digits 1 -format end
    report_checks -path_delay min -digits 1 -format end
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    write_timing_model -library_name ${design}_$session -cell_name $design [need VIEWS_LIB]
    exit 0
}

# ----------------------------------------------------------------------------
# Block session: netlist and abstract
# ----------------------------------------------------------------------------
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap term [$master getMTerms] {
            expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
        }]
        if {![llength $signals]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only [need VIEWS_NETLIST]

# Layers below M7 are closed over the whole block. On M7 and above only the
# block's own shapes are obstructed, so that the core keeps every third M7
# track over the block for its own wiring.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach name [need VIEWS_LEF_CLOSED_LAYERS] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { give_up "no layer $name" }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef {*}[need VIEWS_LEF_BLOAT] [need VIEWS_LEF]
