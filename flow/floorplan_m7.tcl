# ===========================================================================
# floorplan_m7.tcl : M7 tracks reserved for the sensor buses
# ===========================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set layer       [$tech findLayer M7]
set track_grid  [$block findTrackGrid $layer]
set track_x     [$track_grid getGridX]
set half_width  [expr {[$layer getWidth] / 2}]
set die         [$block getDieArea]

# ---------------------------------------------------------------------------
# One band of 64 tracks in every 192, across the whole die
# ---------------------------------------------------------------------------

# Bands start 64 tracks in from the west edge, so every period has an open
# band of 128 tracks centred on a multiple of 192 tracks.
set band_tracks  64
set band_period  192
set band_start   64

set band_count 0
for {set first $band_start} {$first + $band_tracks <= [llength $track_x]} {incr first $band_period} {
  set last [expr {$first + $band_tracks - 1}]
  set x0   [expr {[lindex $track_x $first] - $half_width}]
  set x1   [expr {[lindex $track_x $last] + $half_width}]
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
  incr band_count
}

# ---------------------------------------------------------------------------
# East band between the last open band's straps
# ---------------------------------------------------------------------------

# The whole bands stop 113 tracks short of the east edge, which leaves them
# under a third of the tracks. The open band there holds only its VDD and
# VSS M9 straps, 2 um apart, so 28 tracks centred between them are reserved
# as well, with over 0.09 um to the M7 straps under the M9 straps.
set edge_tracks 28
set edge_centre [expr {$first - $band_start}]
set edge_first  [expr {$edge_centre - $edge_tracks / 2}]
set edge_last   [expr {$edge_first + $edge_tracks - 1}]
if {$edge_last >= [llength $track_x]} {
  utl::error FLW 941 "The east band ends beyond the last M7 track."
}
set x0 [expr {[lindex $track_x $edge_first] - $half_width}]
set x1 [expr {[lindex $track_x $edge_last] + $half_width}]
odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]

set pitch    [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set reserved [expr {$band_count * $band_tracks + $edge_tracks}]
puts [format "M7 reservation: %d bands of %d tracks on a %d-track pitch, %.3f um wide" \
        $band_count $band_tracks $band_period [expr {double($band_tracks) * $pitch / $dbu}]]
puts [format "M7 reservation: east band of %d tracks, %d of %d tracks reserved (%.2f%%)" \
        $edge_tracks $reserved [llength $track_x] [expr {100.0 * $reserved / [llength $track_x]}]]
