# ===========================================================================
# eco_edit.tcl : cones copied into the routed release, then routed
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_START)] [file rootname [file tail $::env(ECO_START)]].sdc
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]

# Cells of the release, by name, for the lock and the counts
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] 1
}

# Nets whose pins change lose their wires before the incremental route
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

source $::env(FASTROUTE_TCL)
source [file join $::flow_dir global_route_prepare.tcl]
global_route -start_incremental

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

# Each new flip-flop is the scan twin of the patched netlist's cell, under
# the patched netlist's name.
set register_of [registers_by_name $block]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name cell_name cell status gate clock data_net output_net
  if {$status ne "new"} {
    continue
  }
  if {![regsub {^DFFHQNx(\d+)_} $cell {SDFHx\1_} twin]} {
    utl::error FLW 971 "New register $name is a $cell, which has no scan twin."
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [database_name $cell_name]]
  dict set register_of $name $inst
  lappend new_registers $inst
}

# ---------------------------------------------------------------------------
# Nets of the cones
# ---------------------------------------------------------------------------

# A leaf is the output of a register, a port or a macro that the cone reads
# in the routed release. The cone's own nets are created under its names.
set net_of [dict create]
foreach entry $eco_leaves {
  lassign $entry eco_net kind name pin
  switch $kind {
    register {
      if {![dict exists $register_of $name]} {
        utl::error FLW 972 "Leaf register $name is not in the database."
      }
      set iterm [[dict get $register_of $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $eco_net]
        $iterm connect $net
      }
    }
    port {
      # Inputs meet a buffer first, so the cone reads the port's buffered
      # net, as the release's own logic does.
      set net [[$block findBTerm $name] getNet]
      set buffered ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set buffered [[$inst findITerm Y] getNet]
          break
        }
      }
      if {$buffered eq ""} {
        utl::error FLW 978 "Input port $name has no buffer to read the cone from."
      }
      set net $buffered
    }
    macro {
      set net [[[$block findInst [database_name $name]] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    utl::error FLW 973 "Leaf $kind $name has no net."
  }
  dict set net_of $eco_net $net
  touch $net
}

proc net_named {eco_net} {
  if {![dict exists $::net_of $eco_net]} {
    dict set ::net_of $eco_net [odb::dbNet_create [ord::get_db_block] $eco_net]
  }
  return [dict get $::net_of $eco_net]
}

# ---------------------------------------------------------------------------
# Cone cells
# ---------------------------------------------------------------------------

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name cell pins
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 974 "Cone cell $name is a $cell, which the libraries lack."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin eco_net} $pins {
    set net [net_named $eco_net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_cells $inst
}

# ---------------------------------------------------------------------------
# Register inputs
# ---------------------------------------------------------------------------

# A changed register keeps its cell and place and takes the new cone at D.
# The nets that it leaves are swept below.
set released_nets {}
foreach entry $eco_registers {
  lassign $entry name cell_name cell status gate clock data_net output_net
  set inst [dict get $register_of $name]
  set data [$inst findITerm D]
  set old [$data getNet]
  if {$old ne "NULL"} {
    $data disconnect
    lappend released_nets $old
    touch $old
  }
  $data connect [net_named $data_net]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [net_named $output_net]
  }
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------

# Logic that only the changed registers read goes, hold buffers included,
# working back from the nets that those registers left.
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

set swept 0
set swept_cells {}
set pending {}
foreach net $released_nets {
  lappend pending [$net getName]
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![removable $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept_cells [$inst getName]
  odb::dbInst_destroy $inst
  incr swept
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    touch $input
    lappend pending [$input getName]
  }
}
puts "ECO: $swept dead cells swept"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# A new flip-flop takes the leaf of its own clock gate's tree whose driver
# lies nearest, so it shares that leaf's arrival with its neighbours.
proc clock_leaves {gate} {
  set leaves {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set is_leaf 1
      } elseif {[is_buffering $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_net {nets inst} {
  set best ""
  set best_distance 0
  set centre [centre_of $inst]
  foreach net $nets {
    set driver [driver_of $net]
    set place [expr {$driver eq "" ? $centre : [centre_of [$driver getInst]]}]
    set gap [distance $place $centre]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# A new flip-flop first goes where its data pulls it, which picks its leaf.
# It then moves to the middle of that leaf's flip-flops, so that its clock
# wire stays as short as theirs, and its cone cells are placed after it.
place_near_neighbours $block [concat $new_cells $new_registers]
set leaf_of [dict create]
foreach entry $eco_registers {
  lassign $entry name cell_name cell status gate_name clock data_net output_net
  if {$status ne "new"} {
    continue
  }
  set inst [dict get $register_of $name]
  set gate [$block findInst [database_name $gate_name]]
  if {$gate eq "NULL"} {
    utl::error FLW 975 "Clock gate $gate_name of $name is not in the database."
  }
  set leaf [nearest_net [clock_leaves $gate] $inst]
  dict set leaf_of $name $leaf
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lassign [centre_of [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
                    [expr {$sum_y / $count - [$master getHeight] / 2}]
}
foreach inst $new_cells {
  $inst setPlacementStatus NONE
}
place_near_neighbours $block $new_cells
puts "ECO: [clear_fill_near $block [concat $new_cells $new_registers]] fill cells taken out"
set statuses [lock_release_cells $block $release]
detailed_placement
unlock_release_cells $block $statuses
check_placement -verbose

# ---------------------------------------------------------------------------
# Clock, scan enable and chain of the new flip-flops
# ---------------------------------------------------------------------------

# The scan enable tree ends in buffers named scan_enable_leaf.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend enable_leaves [$iterm getNet]
      }
    }
  }
}

# Chains traced from scan_in through buffers, with the flip-flop at each
# scan input. Chains 0 to 7 run on clk and chain 8 on cfg_clk.
proc chain_flops {port_name} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        lappend pending [[$inst findITerm QN] getNet]
      } elseif {[is_buffering $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set chain_candidates [dict create clk {} cfg_clk {}]
for {set index 0} {$index < 9} {incr index} {
  set clock [expr {$index < 8 ? "clk" : "cfg_clk"}]
  foreach flop [chain_flops "scan_in\[$index\]"] {
    # A second synchronizer stage must stay right behind its first stage.
    if {![regexp {stage2} [$flop getName]]} {
      dict lappend chain_candidates $clock $flop
    }
  }
}

set report [open $::env(REPORTS_DIR)/eco_new_flops.rpt w]
puts $report [format "%-48s %-8s %-28s %-28s %s" flip-flop clock "clock leaf" "scan enable" "ahead of"]
foreach entry $eco_registers {
  lassign $entry name cell_name cell status gate_name clock data_net output_net
  if {$status ne "new"} {
    continue
  }
  set inst [dict get $register_of $name]
  set leaf [dict get $leaf_of $name]
  [$inst findITerm CLK] connect $leaf
  touch $leaf

  set enable [nearest_net $enable_leaves $inst]
  [$inst findITerm SE] connect $enable
  touch $enable

  # The new flip-flop goes into the chain right ahead of the nearest
  # flip-flop of its clock, on that flip-flop's scan input net.
  set follower ""
  set best 0
  foreach flop [dict get $chain_candidates $clock] {
    set gap [distance [centre_of $flop] [centre_of $inst]]
    if {$follower eq "" || $gap < $best} {
      set follower $flop
      set best $gap
    }
  }
  set scan_input [$follower findITerm SI]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $scan_net
  $scan_input connect [[$inst findITerm QN] getNet]
  touch $scan_net
  touch [[$inst findITerm QN] getNet]
  dict lappend chain_candidates $clock $inst

  puts $report [format "%-48s %-8s %-28s %-28s %s" $name $clock [$leaf getName] [$enable getName] [$follower getName]]
}
close $report

source [file join [file dirname [info script]] eco_chains.tcl]

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

global_connect
set destroyed [destroy_wires [dict values $touched]]
puts "ECO: [llength $new_cells] cone cells and [llength $new_registers] flip-flops added, $destroyed nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route_round edit

set count [open $::env(REPORTS_DIR)/eco_edit_cells.rpt w]
puts $count "added [expr {[llength $new_cells] + [llength $new_registers]}]"
puts $count "swept $swept"
foreach name $swept_cells {
  puts $count "swept_cell $name"
}
close $count

write_db $::env(ECO_OUTPUT)
