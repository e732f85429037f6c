# ===========================================================================
# scan_restitch.tcl : scan chains reordered by clock-tree leaf
# ===========================================================================

# Once the tree stands, each chain keeps its flip-flops but is linked again
# so that, inside a column, the flip-flops of one leaf follow each other. A
# link between two leaves sees their skew and the derate of both branches
# in shift, and those links took most of the scan hold buffers.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------

# The scan flip-flops that a net reaches through buffers and inverters, by
# their SI pins. Placement repair may have put a link behind the buffer
# tree of a register with a large fanout. Spare cells are never links.
proc scan_loads_of {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth < 16 && [regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads_of $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Each chain starts behind its scan_in port's buffer and ends at the first
# of the buffers before its scan_out port, and those buffers stay.
proc port_buffer_of {net pin} {
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set chains       [dict create]
set chain_starts [dict create]
set chain_ends   [dict create]
for {set index 0} {$index < 9} {incr index} {
  set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffer [port_buffer_of $net A]
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  }
  dict set chain_starts $index $net
  set chain {}
  while {1} {
    set next [scan_loads_of $net 0]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      utl::error FLW 960 "Chain $index branches to [llength $next] scan inputs after [llength $chain] flip-flops."
    }
    set flop [lindex $next 0]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $chain] > 100000} {
      utl::error FLW 961 "Chain $index does not end."
    }
  }
  set end [$block findBTerm "scan_out\[$index\]"]
  while {[set driver [driver_of [$end getNet]]] ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set end [$driver findITerm A]
  }
  if {[$end getNet] ne $net} {
    utl::error FLW 962 "Chain $index does not end at scan_out\[$index\]: [[$end getNet] getName] against [$net getName]."
  }
  dict set chain_ends $index $end
  dict set chains $index $chain
}

# ---------------------------------------------------------------------------
# Order by column and leaf
# ---------------------------------------------------------------------------

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Placement repair may have put buffers or inverters between the two
# stages, so the second stage is looked for behind them as well.
proc data_load_of {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    if {$depth < 16 && [regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [data_load_of $output [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc synchronizer_second_stage {inst} {
  if {![regexp {(^|[./])stage1(_reg)?(\\?\[[0-9]+\\?\])?($|\$)} [$inst getName]]} {
    return ""
  }
  return [data_load_of [[$inst findITerm QN] getNet] 0]
}

set moved 0
set old_chains $chains
dict for {index chain} $chains {
  set keyed {}
  foreach inst $chain {
    set box    [$inst getBBox]
    set x      [expr {([$box xMin] + [$box xMax]) / 2}]
    set y      [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $column_width}]
    set along  [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $column [leaf_of $inst] $along]
  }
  set sorted [lsort -integer -index 3 $keyed]
  set sorted [lsort -dictionary -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  set ordered {}
  foreach entry $sorted {
    lappend ordered [lindex $entry 0]
  }

  # synchronizers kept whole, the second stage behind the first
  foreach inst $ordered {
    set second [synchronizer_second_stage $inst]
    if {$second eq "" || [lsearch -exact $ordered $second] < 0} {
      continue
    }
    set at [lsearch -exact $ordered $second]
    set ordered [lreplace $ordered $at $at]
    set at [lsearch -exact $ordered $inst]
    set ordered [linsert $ordered [expr {$at + 1}] $second]
  }

  if {$ordered ne $chain} {
    incr moved
  }
  dict set chains $index $ordered
}

# ---------------------------------------------------------------------------
# Links again
# ---------------------------------------------------------------------------

# Buffers and inverters left without loads by a moved link are removed.
proc remove_unloaded {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} {
    return
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input eq "NULL"} {
    return
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_unloaded [$iterm getInst]
    }
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains_restitched.rpt w]
puts $report [format "%-6s %7s %7s" chain length leaves]

# A flip-flop that keeps its predecessor keeps its link as it is.
set relinked 0
dict for {index chain} $chains {
  set old_previous [dict create]
  set before ""
  foreach inst [dict get $old_chains $index] {
    dict set old_previous $inst $before
    set before $inst
  }

  set previous [dict get $chain_starts $index]
  set before   ""
  set drivers  {}
  foreach inst $chain {
    if {[dict get $old_previous $inst] eq $before} {
      set previous [[$inst findITerm QN] getNet]
      set before   $inst
      continue
    }
    incr relinked
    set iterm [$inst findITerm SI]
    set old   [$iterm getNet]
    foreach driver [$old getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
    $iterm disconnect
    $iterm connect $previous
    set previous [[$inst findITerm QN] getNet]
    set before   $inst
  }

  set end [dict get $chain_ends $index]
  if {[$end getNet] ne $previous} {
    $end disconnect
    $end connect $previous
  }

  foreach driver [lsort -unique $drivers] {
    if {![string match SDFH* [[$driver getMaster] getName]]} {
      remove_unloaded $driver
    }
  }

  set leaves {}
  foreach inst $chain {
    lappend leaves [leaf_of $inst]
  }
  puts $report [format "%-6d %7d %7d" $index [llength $chain] [llength [lsort -unique $leaves]]]
}
close $report

puts "Scan: $relinked links of $moved chains made again by clock-tree leaf"
