# ===========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Scan flip-flops by clock
# ---------------------------------------------------------------------------

# Clock, first chain, chain count
set chain_plan {clk 0 8 cfg_clk 8 1}

set domain_of [dict create]
foreach {clock first count} $chain_plan {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain_of [$inst getName]]} {
      utl::error FLW 950 "[$inst getName] is clocked by both clocks."
    }
    dict set domain_of [$inst getName] $clock
  }
}

# Spare flip-flops are tied on every input and belong to no chain.
set flops_of [dict create clk {} cfg_clk {}]
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 951 "Scan flip-flop [$inst getName] has no clock, so it has no chain."
  }
  dict lappend flops_of [dict get $domain_of [$inst getName]] $inst
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Each clock's flip-flops are cut into bands of equal count from south to
# north, one band a chain. A chain meanders through 5 um columns of its
# band from scan_in on the west edge to scan_out on the east edge.
set column_width [expr {5 * $dbu}]

# Inside a column the flip-flops of one clock gate are stitched together,
# so that a link crosses between two gates' subtrees only where the gate
# changes. A link across subtrees sees their skew in shift and needed most
# of the hold buffers of the scan class.
proc clock_source_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains      [dict create]
set chain_clock [dict create]
foreach {clock first count} $chain_plan {
  set located {}
  foreach inst [dict get $flops_of $clock] {
    lappend located [concat [list $inst] [centre_of $inst]]
  }
  set located [lsort -integer -index 2 $located]
  set total   [llength $located]

  for {set band 0} {$band < $count} {incr band} {
    set low  [expr {$band * $total / $count}]
    set high [expr {($band + 1) * $total / $count - 1}]
    set keyed {}
    foreach entry [lrange $located $low $high] {
      lassign $entry inst x y
      set column [expr {$x / $column_width}]
      set along  [expr {$column % 2 == 0 ? $y : -$y}]
      lappend keyed [list $inst $column [clock_source_of $inst] $along]
    }
    set ordered {}
    set sorted [lsort -integer -index 3 $keyed]
    set sorted [lsort -dictionary -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    foreach entry $sorted {
      lappend ordered [lindex $entry 0]
    }
    dict set chains      [expr {$first + $band}] $ordered
    dict set chain_clock [expr {$first + $band}] $clock
  }
}

# ---------------------------------------------------------------------------
# Synchronizers kept whole
# ---------------------------------------------------------------------------

# The first stage of a synchronizer (register stage1 of dnr_sync) may drive
# only its second stage. The second stage is moved to follow it in the
# chain, which also keeps any chain from ending on a first stage. The
# database keeps the netlist's escapes, as in stage1\[0\].
proc second_stage_of {first_stage} {
  set block [ord::get_db_block]
  set net [[$first_stage findITerm QN] getNet]
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match INV* $name] || [string match BUF* $name]} {
      foreach far [[[$inst findITerm Y] getNet] getITerms] {
        set far_inst [$far getInst]
        if {[string match SDFH* [[$far_inst getMaster] getName]] && [[$far getMTerm] getName] eq "D"} {
          lappend found $far_inst
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 952 "Synchronizer stage [$first_stage getName] drives [llength $found] flip-flops."
  }
  return [lindex $found 0]
}

set synchronizers 0
foreach first_stage [$block getInsts] {
  if {![string match SDFH* [[$first_stage getMaster] getName]] ||
      ![regexp {(^|[./])stage1(_reg)?(\\?\[[0-9]+\\?\])?($|\$)} [$first_stage getName]]} {
    continue
  }
  set second_stage [second_stage_of $first_stage]

  dict for {index chain} $chains {
    set at [lsearch -exact $chain $second_stage]
    if {$at >= 0} {
      dict set chains $index [lreplace $chain $at $at]
    }
  }
  dict for {index chain} $chains {
    set at [lsearch -exact $chain $first_stage]
    if {$at >= 0} {
      dict set chains $index [linsert $chain [expr {$at + 1}] $second_stage]
    }
  }
  incr synchronizers
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set inst  [$iterm getInst]
    set net   [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Removes a net and the tie cell, or the buffer and tie cell, that drive
# it, once nothing else reads them.
proc remove_constant_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $driver
  } elseif {[string match BUF* $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {$input ne "NULL"} {
      remove_constant_driver $input
    }
  } else {
    utl::error FLW 954 "A scan_out port is driven by [$driver getName] ($master), not by a constant."
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock length "first / last"]

dict for {index chain} $chains {
  set input  [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 953 "Chain $index has no scan_in or scan_out port."
  }

  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # scan_out was tied low until now, by a tie cell or a buffer behind one.
  # Both go, and the port moves onto the last flip-flop's output.
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_constant_driver $tied
  }
  $output connect $previous

  puts $report [format "%-6d %-8s %7d  %s / %s" $index [dict get $chain_clock $index] [llength $chain] \
                  [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

puts "Scan: [dict size $chains] chains stitched, $synchronizers synchronizers kept whole,\
  $spares spare flip-flops left out"
