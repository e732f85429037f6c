# ===========================================================================
# floorplan_macros.tcl : places the ten SRAM macros
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# ---------------------------------------------------------------------------
# Macros by cell and name
# ---------------------------------------------------------------------------

proc macros_of {cell {pattern *} {exclude ""}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $cell} {
      continue
    }
    if {![string match $pattern $name] || ($exclude ne "" && [string match $exclude $name])} {
      continue
    }
    lappend names $name
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

set guide [macros_of fakeram7_128x64 *guide*]
set color [macros_of fakeram7_128x64 * *guide*]
set stack [macros_of fakeram7_64x256]
set sums  [macros_of fakeregfile_128x64]

foreach {group count} [list guide 1 color 4 stack 1 sums 4] {
  if {[llength [set $group]] != $count} {
    utl::error FLW 910 "Expected $count $group macros, found [llength [set $group]]."
  }
}

proc macro_width {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# place_macro puts the pins on tracks, which can move a macro a fraction of
# a track past the core edge it was set against. Such a macro is stepped
# back inside by whole M4 tracks.
proc place_inside {inst x y orientation} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]

  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin]} {
      set x [expr {$x + $step}]
    } elseif {[$box xMax] > [$core xMax]} {
      set x [expr {$x - $step}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + $step}]
    } elseif {[$box yMax] > [$core yMax]} {
      set y [expr {$y - $step}]
    } else {
      return
    }
  }
  utl::error FLW 914 "[$inst getName] does not fit inside the core."
}

# ---------------------------------------------------------------------------
# Placement blockages
# ---------------------------------------------------------------------------

# Pin channels are soft blockages. The global placer keeps logic out of
# them, which leaves the macro pins room to escape, and legalization may
# still use them.
proc channel {inst side depth} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$inst getBBox]
  set reach [expr {round($depth * $dbu)}]
  if {$side eq "east"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  } else {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Colour banks: corners of the west third, pins east
# ---------------------------------------------------------------------------

# Banks 0 and 1 north, 2 and 3 south. The east bank of a pair starts past
# the west bank's channel.
set color_channel 10.0

foreach inst $color index {0 1 2 3} {
  set width  [macro_width $inst]
  set height [macro_height $inst]
  set column [expr {$index % 2}]
  set x [expr {$core_x0 + $column * ($width + $color_channel)}]
  if {$index < 2} {
    set y [expr {$core_y1 - $height}]
  } else {
    set y $core_y0
  }
  place_inside $inst $x $y MY
  channel $inst east $color_channel
}

# ---------------------------------------------------------------------------
# Guide: middle of the west third, pins east
# ---------------------------------------------------------------------------

# The west strip is kept for the input registers and the ring.
set west_strip    15.0
set guide_channel 10.0

set inst   [lindex $guide 0]
set width  [macro_width $inst]
set height [macro_height $inst]
set x [expr {$core_x0 + $core_width / 6 - $width / 2}]
set y [expr {$core_middle - $height / 2}]
if {$x < $core_x0 + $west_strip} {
  utl::error FLW 911 "The guide macro reaches into the west strip."
}
place_inside $inst $x $y MY
channel $inst east $guide_channel

# ---------------------------------------------------------------------------
# Stack buffer: south edge, centre, pins west
# ---------------------------------------------------------------------------

# 13 um of channel for its 512 data pins
set stack_channel 13.0

set inst   [lindex $stack 0]
set width  [macro_width $inst]
set height [macro_height $inst]
set x [expr {$core_x0 + $core_width / 2 - $width / 2}]
set y $core_y0
place_inside $inst $x $y R0
channel $inst west $stack_channel

# ---------------------------------------------------------------------------
# Aggregation banks: two columns in the east third, pins facing
# ---------------------------------------------------------------------------

# Each bank is centred on an open M7 band, under the M9 straps and their
# via stacks. The narrower east band lies inside the last open band, so
# only the whole bands count here.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]
set band_width [expr {[lindex $reserved 0 1] - [lindex $reserved 0 0]}]
set whole {}
foreach band $reserved {
  if {[lindex $band 1] - [lindex $band 0] == $band_width} {
    lappend whole $band
  }
}
set reserved $whole

set open_centres {}
foreach west [lrange $reserved 0 end-1] east [lrange $reserved 1 end] {
  lappend open_centres [expr {([lindex $west 1] + [lindex $east 0]) / 2.0 / $dbu}]
}
if {[llength $open_centres] < 3} {
  utl::error FLW 912 "The M7 reservation leaves too few open bands."
}

# The east column keeps 15 um to the core edge for the normalizer and the
# output registers. The west column stands two band periods west of it.
set east_room  15.0
set sum_width  [macro_width [lindex $sums 0]]
set sum_height [macro_height [lindex $sums 0]]

set east_index -1
foreach centre $open_centres {
  if {$centre + $sum_width / 2 + $east_room <= $core_x1} {
    incr east_index
  }
}
set east_centre [lindex $open_centres $east_index]
set west_centre [lindex $open_centres [expr {$east_index - 2}]]

if {$west_centre - $sum_width / 2 < $core_x0 + 2 * $core_width / 3} {
  utl::error FLW 913 "The aggregation banks do not fit in the east third."
}

# Pairs centred on the core's middle
set column_gap 10.0

foreach inst $sums index {0 1 2 3} {
  if {$index < 2} {
    set centre      $west_centre
    set orientation MY
  } else {
    set centre      $east_centre
    set orientation R0
  }
  set x [expr {$centre - $sum_width / 2}]
  if {$index % 2 == 0} {
    set y [expr {$core_middle + $column_gap / 2}]
  } else {
    set y [expr {$core_middle - $column_gap / 2 - $sum_height}]
  }
  place_inside $inst $x $y $orientation
}

# ---------------------------------------------------------------------------
# Fixed in place
# ---------------------------------------------------------------------------

foreach inst [concat $color $guide $stack $sums] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-60s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
