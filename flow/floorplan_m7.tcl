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

set pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
puts [format "M7 reservation: %d bands of %d tracks on a %d-track pitch, %.3f um wide" \
        $band_count $band_tracks $band_period [expr {double($band_tracks) * $pitch / $dbu}]]
