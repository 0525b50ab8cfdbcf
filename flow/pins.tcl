# ============================================================================
# pins.tcl : port edges by interface
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set half  [expr {$width / 2.0}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# The clock enters at the middle of the north edge
set_io_pin_constraint -pin_names clk -region top:[expr {$half - 4}]-[expr {$half + 4}]

set north [lsearch -all -inline -not -exact [port_names $::env(PINS_NORTH)] clk]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names [port_names $::env(PINS_SOUTH_WEST)] -region bottom:0-$half
set_io_pin_constraint -pin_names [port_names $::env(PINS_SOUTH_EAST)] -region bottom:$half-$width
set_io_pin_constraint -pin_names [port_names $::env(PINS_WEST)] -region left:*
set_io_pin_constraint -pin_names [port_names $::env(PINS_EAST)] -region right:*
