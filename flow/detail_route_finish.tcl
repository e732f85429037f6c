# ===========================================================================
# detail_route_finish.tcl : pin column blockages taken out
# ===========================================================================

# The M5 strips of detail_route_prepare.tcl served the router only. Some
# lie on the M5 straps of the grid, so they leave the database here.
set block   [ord::get_db_block]
set removed 0

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} {
    continue
  }
  foreach inst [$block getInsts] {
    set inside [$inst getBBox]
    if {[[$inst getMaster] isBlock] &&
        [$box xMin] >= [$inside xMin] && [$box xMax] <= [$inside xMax] &&
        [$box yMin] >= [$inside yMin] && [$box yMax] <= [$inside yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}

puts "Routing: $removed macro pin column blockages removed"
