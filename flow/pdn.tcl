# ============================================================================
# pdn.tcl : rails, M5 and M6 straps, M8 and M9 mesh
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# M7 holds only the via stacks from M5 up to M8. Each M5 strap is centred
# between the two free M7 tracks of a triple, and the stacks' M7 metal is
# held to one free track at the least width, clear of the reserved tracks.
# Eight rows of cuts keep the stacks' M6 pads under the 0.64 um height
# limit, and give V6 and V7 columns of equal length, so the M7 of the V6
# array encloses the end cuts of V7 by 11 nm.
set m7_pitch   $::env(M7_TRACK_PITCH)
set m7_free    [expr {$::env(M7_TRACK_OFFSET) + ($::env(M7_RESERVED_PHASE) + 1) * $m7_pitch}]
set m5_centre  [expr {$m7_free + 0.5 * $m7_pitch}]
set m5_width   0.12
set m5_pitch   [expr {21 * 3 * $m7_pitch}]
set m5_spacing [expr {10 * 3 * $m7_pitch - $m5_width}]
set m5_offset  [expr {$m5_centre - $m5_width / 2.0 - $core_left}]
while {$m5_offset < 0.5} { set m5_offset [expr {$m5_offset + 3 * $m7_pitch}] }

# M8 stripes sit midway between M6 strap pairs, so the stacks' M6 pads touch
# no M6 strap of the other supply.
set m6_pitch   5.4
set m8_width   1.6
set m8_offset  [expr {0.513 + 0.672 + (5.4 - 0.672 - $m8_width) / 2.0}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch - $m8_width}] -pitch [expr {2 * $m6_pitch}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -ongrid M7 -min_width_layers M7 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids: M5 straps onto the macros' M4 supply pins
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
