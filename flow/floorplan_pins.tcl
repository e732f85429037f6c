# ===========================================================================
# floorplan_pins.tcl : pin sides and windows
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# ---------------------------------------------------------------------------
# Free stretch of each edge
# ---------------------------------------------------------------------------

# A macro within 5 um of an edge closes that stretch of it, because its
# obstruction covers M1 to M4 and a pin there could only leave on M6. The
# longest stretch left open, less 2 um at each end, takes the pins.
proc open_window {side} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set reach [expr {5 * $dbu}]

  set closed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {($side eq "left"  && [$box xMin] - [$core xMin] < $reach) ||
        ($side eq "right" && [$core xMax] - [$box xMax] < $reach)} {
      lappend closed [list [$box yMin] [$box yMax]]
    }
  }

  set best_low  0
  set best_high 0
  set low [$core yMin]
  foreach span [concat [lsort -integer -index 0 $closed] [list [list [$core yMax] [$core yMax]]]] {
    if {[lindex $span 0] - $low > $best_high - $best_low} {
      set best_low  $low
      set best_high [lindex $span 0]
    }
    set low [expr {max($low, [lindex $span 1])}]
  }
  return [list [expr {double($best_low) / $dbu + 2}] [expr {double($best_high) / $dbu - 2}]]
}

lassign [open_window left]  west_low west_high
lassign [open_window right] east_low east_high
puts [format "Pins: west window %.2f to %.2f um, east window %.2f to %.2f um" \
        $west_low $west_high $east_low $east_high]

# ---------------------------------------------------------------------------
# Ports by side
# ---------------------------------------------------------------------------

# Supply ports belong to the grid and are left out.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set clock_pins [port_names {clk}]
set west_pins  [port_names {in_* ring_* cfg_clk rst_n cfg_rst_n scan_en scan_in*}]
set east_pins  [port_names {out_* scan_out*}]

set sided [concat $clock_pins $west_pins $east_pins]
foreach name [port_names *] {
  if {[lsearch -exact $sided $name] < 0} {
    utl::error FLW 920 "Port $name has no side."
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The clock enters in the middle of the west edge.
set_io_pin_constraint -pin_names $clock_pins \
  -region [format "left:%.2f-%.2f" [expr {$core_middle - 1}] [expr {$core_middle + 1}]]

set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" $west_low $west_high]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" $east_low $east_high]
