# ===========================================================================
# eco_common.tcl : database queries shared by the ECO sessions
# ===========================================================================

# The database keeps the netlist's escapes (segment\[30\]) and the
# synthesis suffix of a register's kind ($_DFFE_PP_), which may differ
# between the release's netlist and the patched one.
proc source_name {name} {
  regsub -all {\\} $name {} name
  regsub {\$_\w+_$} $name {} name
  return $name
}

proc database_name {name} {
  regsub -all {([][])} $name {\\\1} name
  return $name
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_buffering {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------------------
# Registers by source name
# ---------------------------------------------------------------------------

proc registers_by_name {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      dict set found [source_name [$inst getName]] $inst
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Placement lock
# ---------------------------------------------------------------------------

# Every cell of the release is locked while the new cells are legalized,
# and gets its own status back afterwards, so that only new cells move.
proc lock_release_cells {block release} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc unlock_release_cells {block statuses} {
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Places each new cell at the mean of the cells that it connects to over
# nets of at most 16 pins, so that clock, reset and enable trees do not pull
# it away. Cells connected only to other new cells follow in later passes.
proc place_near_neighbours {block insts} {
  set located [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set members [$net getITerms]
        if {[llength $members] > 16} {
          continue
        }
        foreach other $members {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[lsearch -exact $insts $neighbour] >= 0 && ![dict exists $located [$neighbour getName]]} {
            continue
          }
          lassign [centre_of $neighbour] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                        [expr {$sum_y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
  foreach inst $insts {
    if {![dict exists $located [$inst getName]]} {
      utl::error FLW 970 "ECO cell [$inst getName] connects to no placed cell."
    }
  }
}

# ---------------------------------------------------------------------------
# Fill around new cells
# ---------------------------------------------------------------------------

# The release keeps its fill cells. Only those within two rows and 2 um of
# a new cell's first place are taken out, so that legalization finds room
# there, and the gaps left over are filled again at the end.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc clear_fill_near {block insts} {
  set dbu    [$block getDbUnitsPerMicron]
  set bin    [expr {10 * $dbu}]
  set reach  [expr {2 * $dbu}]
  set fills  [dict create]
  set height 0
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      set height [expr {max($height, [$box yMax] - [$box yMin])}]
      dict lappend fills [expr {[$box xMin] / $bin}] $inst
    }
  }
  set removed [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - 2 * $height}]
    set y1 [expr {[$box yMax] + 2 * $height}]
    for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
      if {![dict exists $fills $column]} {
        continue
      }
      foreach fill [dict get $fills $column] {
        if {[dict exists $removed $fill]} {
          continue
        }
        set other [$fill getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
          dict set removed $fill 1
        }
      }
    }
  }
  foreach fill [dict keys $removed] {
    $fill setDoNotTouch 0
    odb::dbInst_destroy $fill
  }
  return [dict size $removed]
}

# ---------------------------------------------------------------------------
# Routing of changed nets
# ---------------------------------------------------------------------------

# The macro pin columns of the routed release are kept free of M5 again for
# the router, and the strips leave once it is done, as in the release flow.
set ::flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

proc detailed_route_round {tag} {
  source [file join $::flow_dir detail_route_prepare.tcl]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${tag}_drc.rpt \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  source [file join $::flow_dir detail_route_finish.tcl]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
