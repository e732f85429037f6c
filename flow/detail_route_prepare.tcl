# ===========================================================================
# detail_route_prepare.tcl : M5 kept off the macros' pin columns
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]

# The macros keep M4 free for 0.1 um inside each pin edge. Where an M5
# track falls on a pin, the router drops its via there and the via's M4
# pad reaches the macro's obstruction (end-of-line spacing, seen on the
# west aggregation banks). A strip of M5 blockage 60 nm deep over each pin
# column covers the track on the 24 nm pins and sends them out on M4
# first. Global routing never sees the strips, whose few tracks would
# count as overflow in the gcells of the pin columns. They are taken out
# again once the routes stand, in detail_route_finish.tcl.
set depth [expr {round(0.06 * $dbu)}]
set strips 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $depth} {
      set west 1
    }
    if {[$box xMax] - [$pin xMax] < $depth} {
      set east 1
    }
  }
  if {$west} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]
    incr strips
  }
  if {$east} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]
    incr strips
  }
}

puts "Routing: $strips macro pin columns kept free of M5"
