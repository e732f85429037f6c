# ===========================================================================
# floorplan_pins.tcl : signal pins at the positions of release 1.0
# ===========================================================================

# The chip's floorplan, bump map and sensor buses are placed around the pins
# of release 1.0, so every signal pin is fixed where that layout put it and
# the pin placer moves none of them.
set positions [file join [file dirname [info script]] pin_positions.tcl]
source $positions

# ---------------------------------------------------------------------------
# Every signal port placed
# ---------------------------------------------------------------------------

# Supply ports belong to the grid and are left out.
set listed {}
foreach line [split [read [set handle [open $positions]]] "\n"] {
  if {[regexp {^place_pin -pin_name \{([^\}]+)\}} $line -> name]} {
    lappend listed $name
  }
}
close $handle

set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 920 "Ports without a position of release 1.0: [lrange $missing 0 9]"
}
puts "Pins: [llength $listed] signal pins at their release 1.0 positions"
