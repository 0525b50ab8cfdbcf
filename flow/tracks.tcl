# ============================================================================
# tracks.tcl : routing tracks, M7 without the core's reserved tracks
# ============================================================================
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]

odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set grid [odb::dbTrackGrid_create $block $m7]

# Two of every three vertical tracks, counted from the die's west edge
set pitch  [expr {round($::env(M7_TRACK_PITCH) * $dbu)}]
set offset [expr {round($::env(M7_TRACK_OFFSET) * $dbu)}]
set tracks [expr {([$die dx] - $offset) / $pitch + 1}]
for {set phase 0} {$phase < 3} {incr phase} {
    if {$phase == $::env(M7_RESERVED_PHASE)} continue
    set count [expr {($tracks - $phase + 2) / 3}]
    $grid addGridPatternX [expr {[$die xMin] + $offset + $phase * $pitch}] $count [expr {3 * $pitch}]
}
$grid addGridPatternY [expr {[$die yMin] + $offset}] [expr {([$die dy] - $offset) / $pitch + 1}] $pitch
