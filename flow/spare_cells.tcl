# ===========================================================================
# spare_cells.tcl : spare gate groups for metal-only fixes
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Group content
# ---------------------------------------------------------------------------

# Cell, name, tie of its inputs. The flip-flop is held low on every input,
# its clock included, so the tree builder never sees it as a sink.
set group_cells {
  TIELOx1_ASAP7_75t_L  tielo  -
  SDFHx1_ASAP7_75t_L   flop   low
  BUFx2_ASAP7_75t_L    buf    high
  INVx1_ASAP7_75t_L    inv    high
  NAND2x1_ASAP7_75t_L  nand2  high
  NOR2x1_ASAP7_75t_L   nor2   high
  AOI21x1_ASAP7_75t_L  aoi21  high
  OAI21x1_ASAP7_75t_L  oai21  high
  TIEHIx1_ASAP7_75t_L  tiehi  -
}

set group_width 0
foreach {cell kind tie} $group_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1201 "Spare cell $cell is not in the libraries."
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      utl::error FLW 1202 "Spare cell $cell is barred by DONT_USE_CELLS."
    }
  }
  incr group_width [$master getWidth]
}

# ---------------------------------------------------------------------------
# Rows and what already stands on them
# ---------------------------------------------------------------------------

# Rows are cut around the macros and their halos, so a free stretch of a
# row is a legal place. Taps and end caps are taken. The pin channels are
# soft blockages, which the legalizer fills with logic as well, so they
# stay open to the groups and are only counted.
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at    [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}

proc take {spans_name box} {
  upvar 1 $spans_name spans core core row_height row_height
  set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
  set last  [expr {([$box yMax] - [$core yMin] + $row_height - 1) / $row_height - 1}]
  for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
    dict lappend spans [expr {[$core yMin] + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}

set taken    [dict create]
set channels [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    take taken [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    take channels [$blockage getBBox]
  } else {
    take taken [$blockage getBBox]
  }
}

# ---------------------------------------------------------------------------
# Grid over the core
# ---------------------------------------------------------------------------

# Each grid point stands in the middle of its square. At 28 um or less, no
# place in a square is more than 20 um from the point.
set pitch_limit [expr {28 * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_limit))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch_limit))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $lines}]

# ---------------------------------------------------------------------------
# Nearest free place for each point
# ---------------------------------------------------------------------------

# The nearest site of the square at which a whole group fits in one row,
# as {distance row x y}, or nothing. Spans holds the taken stretches of
# the rows by their y.
proc nearest_place {square point spans} {
  upvar 1 rows_at rows_at row_height row_height group_width group_width
  lassign $square square_x0 square_y0 square_x1 square_y1
  lassign $point point_x point_y
  set best ""
  dict for {y rows} $rows_at {
    set centre_y [expr {$y + $row_height / 2.0}]
    if {$centre_y < $square_y0 || $centre_y > $square_y1} {
      continue
    }
    set used {}
    if {[dict exists $spans $y]} {
      set used [lsort -integer -index 0 [dict get $spans $y]]
    }
    foreach row $rows {
      set box    [$row getBBox]
      set origin [$box xMin]
      set site   [$row getSpacing]

      set free {}
      set x $origin
      foreach span $used {
        lassign $span low high
        if {$low > $x} {
          lappend free [list $x [expr {min($low, [$box xMax])}]]
        }
        set x [expr {max($x, $high)}]
      }
      lappend free [list $x [$box xMax]]

      foreach stretch $free {
        lassign $stretch low high
        set low   [expr {max($low, $square_x0 - $group_width / 2.0)}]
        set high  [expr {min($high - $group_width, $square_x1 - $group_width / 2.0)}]
        set first [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]
        set last  [expr {$origin + int(floor(($high - $origin) / double($site))) * $site}]
        if {$first > $last} {
          continue
        }
        set wanted [expr {$origin + round(($point_x - $group_width / 2.0 - $origin) / $site) * $site}]
        set x [expr {min(max($wanted, $first), $last)}]
        set distance [expr {hypot($x + $group_width / 2.0 - $point_x, $centre_y - $point_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $x $y]
        }
      }
    }
  }
  return $best
}

# Where a macro covers a point, the group moves to the nearest free sites
# of the same square, and a square with no free stretch gets no group.
set places     {}
set dropped    {}
set in_channel 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set square_x0 [expr {[$core xMin] + $column * $pitch_x}]
    set square_y0 [expr {[$core yMin] + $line * $pitch_y}]
    set square [list $square_x0 $square_y0 [expr {$square_x0 + $pitch_x}] [expr {$square_y0 + $pitch_y}]]
    set point  [list [expr {$square_x0 + $pitch_x / 2}] [expr {$square_y0 + $pitch_y / 2}]]

    set best [nearest_place $square $point $taken]
    if {$best eq ""} {
      lappend dropped "${column}_$line"
      continue
    }
    lassign $best distance row x y
    lappend places [list $column $line $row $x $y]
    dict lappend taken $y [list $x [expr {$x + $group_width}]]

    if {[dict exists $channels $y]} {
      foreach span [dict get $channels $y] {
        if {[lindex $span 0] < $x + $group_width && [lindex $span 1] > $x} {
          incr in_channel
          break
        }
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Cells, ties and locks
# ---------------------------------------------------------------------------

# The spares are fixed and dont_touch, so that placement, repair,
# remove_buffers and filler insertion all leave them as they are. The
# connections are made before dont_touch is set, because the database
# refuses to connect a dont_touch cell.
set created {}
set tie_nets {}
foreach place $places {
  lassign $place column line row x y
  set prefix "spare_${column}_$line"

  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  lappend tie_nets $low $high

  foreach {cell kind tie} $group_cells {
    set master [$db findMaster $cell]
    set inst   [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    lappend created $inst

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tielo"} {
        $iterm connect $low
      } elseif {$kind eq "tiehi"} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "low" ? $low : $high}]
      }
    }
  }
}

global_connect

foreach inst $created {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

puts "Spares: [llength $places] groups of [expr {[llength $group_cells] / 3}] cells on a\
  [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um grid,\
  $in_channel in a pin channel, [llength $dropped] squares without room"
if {[llength $dropped] > 0} {
  puts "Spares: no group in squares [join $dropped {, }]"
}
