# ============================================================================
# macros.tcl : tag and data bank placement by name
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set halo   $::env(MACRO_HALO)
set edge   $::env(MACRO_EDGE_SPACE)
set row    0.27
set site   0.054

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc on_grid {value origin grid} { expr {$origin + round(($value - $origin) / $grid) * $grid} }

# Banks and tags by master and instance path
set banks {}
set tags  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
            utl::error FLW 901 "Data bank $name has no bank index."
        }
        dict set banks $bank $inst
    } elseif {$master eq "fakeram7_256x34"} {
        if {![regexp {u_pipe(\d)} $name -> pipe] || ![regexp {g_way\\?\[(\d)\\?\]} $name -> way]} {
            utl::error FLW 902 "Tag macro $name has no pipeline or way index."
        }
        dict set tags $pipe,$way $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        utl::error FLW 903 "Macro $name of $master has no place in the floorplan."
    }
}
if {[dict size $banks] != 16 || [dict size $tags] != 8} {
    utl::error FLW 904 "Found [dict size $banks] data banks and [dict size $tags] tag macros, expected 16 and 8."
}

# Macro placement with its orientation
proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "Macro %-44s %-5s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Data banks: a row of eight mirrored pairs, pins facing the pair's channel
# ----------------------------------------------------------------------------
# Banks b and b^1 hold the two chunks that one block reads, so they share a
# channel. A pair's west bank is flipped (FN) to face its east bank (N).
set bank_master [[dict get $banks 0] getMaster]
set bank_width  [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
# Back to back, two banks share one halo: they have no pins on those
# edges, and the width saved goes to the pin channels (run r12 overflowed
# inside the middle channels by one track at four edges)
set pair_gap    $::env(BANK_PAIR_GAP)

# The bank row sits just under the tags, leaving the rest to the south band
set tag_master  [[dict get $tags 0,0] getMaster]
set tag_width   [um [$tag_master getWidth]]
set tag_height  [um [$tag_master getHeight]]
set tag_y       [on_grid [expr {$core_top - $edge - $tag_height}] $core_bottom $row]
set bank_y      [expr {$tag_y - 2 * $halo - $::env(BANK_TAG_GAP) - $bank_height}]
set bank_y      [expr {$core_bottom + floor(($bank_y - $core_bottom) / $row) * $row}]
if {$bank_y - $core_bottom < $::env(SOUTH_BAND_MIN)} {
    utl::error FLW 906 [format "The south band of %.2f um is lower than %.2f um." [expr {$bank_y - $core_bottom}] $::env(SOUTH_BAND_MIN)]
}
set root_gap    $::env(ROOT_CHANNEL)
set channel     [expr {($core_width - 2 * $edge - 6 * $pair_gap - $root_gap) / 8.0 - 2 * $bank_width}]
if {$channel < $::env(BANK_CHANNEL_MIN)} {
    utl::error FLW 905 [format "Bank channels of %.2f um are narrower than %.2f um." $channel $::env(BANK_CHANNEL_MIN)]
}

# Every bank's data leaves its channel southward. Cells kept out of the
# channel's mouth, and of its lowest part where BANK_CHANNEL_FOOT is set,
# leave their tracks to those wires: from run r6 on the global route
# overflowed only there, by one track at a few edges of the middle
# channels.
set mouth  [expr {$::env(BANK_CHANNEL_MOUTH) * $dbu}]
set inside [expr {$::env(BANK_CHANNEL_FOOT) * $dbu}]
set gaps   {}
for {set pair 0} {$pair < 8} {incr pair} {
    set x [expr {$core_left + $edge + $pair * (2 * $bank_width + $channel + $pair_gap)}]
    if {$pair >= 4} { set x [expr {$x + $root_gap - $pair_gap}] }
    set x [on_grid $x $core_left $site]
    put [dict get $banks [expr {2 * $pair}]] $x $bank_y MY
    set channel_x [expr {$x + $bank_width}]
    set x [on_grid [expr {$x + $bank_width + $channel}] $core_left $site]
    put [dict get $banks [expr {2 * $pair + 1}]] $x $bank_y R0
    lappend gaps [list $channel_x $x]
}
set y [expr {round($bank_y * $dbu)}]
foreach gap $gaps {
    lassign $gap x0 x1
    if {$mouth <= 0} break
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {$y - round($mouth)}] \
                      [expr {round($x1 * $dbu)}] [expr {$y + round($inside)}]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Tags: two mirrored pairs per pipeline in the north band corners
# ----------------------------------------------------------------------------
set offsets {}
set x 0.0
for {set way 0} {$way < 4} {incr way} {
    lappend offsets $x
    set x [expr {$x + $tag_width + (($way % 2) == 0 ? $::env(TAG_CHANNEL) : $pair_gap)}]
}
for {set way 0} {$way < 4} {incr way} {
    set offset [lindex $offsets $way]
    set west   [on_grid [expr {$core_left + $edge + $offset}] $core_left $site]
    set east   [on_grid [expr {$core_right - $edge - $offset - $tag_width}] $core_left $site]
    set facing [expr {$way % 2 == 0 ? "MY" : "R0"}]
    set mirror [expr {$way % 2 == 0 ? "R0" : "MY"}]
    put [dict get $tags 0,$way] $west $tag_y $facing
    put [dict get $tags 1,$way] $east $tag_y $mirror
}

puts [format "Bank channel %.2f um, bank row at %.3f um, tags at %.3f um" $channel $bank_y $tag_y]
