# ===========================================================================
# clock_tree_macros.tcl : macro clock pins on buffers of their own
# ===========================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set lead   $::env(MACRO_CLOCK_LEAD)

if {![info exists ::macro_clock_pins] || [llength $::macro_clock_pins] == 0} {
  utl::error FLW 1010 "No macro clock pins were taken off before the tree."
}

# ---------------------------------------------------------------------------
# Clock arrival at a pin
# ---------------------------------------------------------------------------

# Late rising arrival at the slow corner, in ps, less the clock's edge.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_full_name $pin]]
  if {![regexp {\(clk \^\) r \S+:(\S+)} $text -> arrival]} {
    utl::error FLW 1011 "No rising clk arrival at [get_full_name $pin]."
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ---------------------------------------------------------------------------
# Registers that talk to a macro
# ---------------------------------------------------------------------------

# Every macro input comes from a register and every output goes into one,
# so the registers are found across whatever buffers repair put between.
proc macro_registers {inst_name} {
  set cell    [get_cells $inst_name]
  set inputs  [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs  [lmap pin $inputs {expr {[get_property $pin is_clock] ? [continue] : $pin}}]

  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend clock_pins [get_full_name $start]
    }
  }
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    set owner [get_cells -of_objects $end]
    foreach pin [get_pins -of_objects $owner -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins [get_full_name $pin]
      }
    }
  }
  return [get_pins [lsort -unique $clock_pins]]
}

# ---------------------------------------------------------------------------
# Tap points of a gated tree
# ---------------------------------------------------------------------------

# Nets of the tree below a clock gate, each with its driving pin, reached
# through buffers only so that every tap has the clock's own polarity.
proc tree_nets {gate_name} {
  set block [ord::get_db_block]
  set gate  [$block findInst $gate_name]
  set root  [[$gate findITerm GCLK] getNet]
  set found {}
  set pending [list [list $root [$gate findITerm GCLK]]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net driver
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $output]
        }
      }
    }
  }
  return $found
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffer stands just outside the macro's pin, on the channel side.
proc place_beside {buffer macro_iterm} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [iterm_centre $macro_iterm] x y
  set box [[$macro_iterm getInst] getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 3 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A tap farther than MACRO_CLOCK_REACH from the pin feeds the pin's buffer
# through a chain of feed buffers spaced evenly on the way, so that no wire
# of the branch is longer than the reach. With the whole wire on the
# buffer's input the color banks read over 60 ps at SS, and with one feed
# beside the tap up to 120 ps on the feed's output (estimated wires).
proc feed_count {distance} {
  return [expr {max(0, int(ceil($distance / double($::env(MACRO_CLOCK_REACH)))) - 1)}]
}

# Builds the pin's branch from the tap net: the buffer NAME beside the pin
# and the feeds NAME_feed_1 to NAME_feed_N from the tap towards it. Returns
# the new cells.
proc build_branch {name size tap driver feeds macro_pin} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] $name]
  [$buffer findITerm Y] connect [$block findNet ${name}_out]
  place_beside $buffer $macro_pin

  lassign [iterm_centre $driver] from_x from_y
  lassign [$buffer getLocation] to_x to_y
  set cells [list $buffer]
  set net   $tap
  for {set index 1} {$index <= $feeds} {incr index} {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_FEED)] ${name}_feed_$index]
    set feed_net [odb::dbNet_create $block ${name}_feed_${index}_out]
    [$feed findITerm A] connect $net
    [$feed findITerm Y] connect $feed_net
    set share [expr {$index / double($feeds + 1)}]
    $feed setLocation [expr {int($from_x + $share * ($to_x - $from_x))}] [expr {int($from_y + $share * ($to_y - $from_y))}]
    $feed setPlacementStatus PLACED
    lappend cells $feed
    set net $feed_net
  }
  [$buffer findITerm A] connect $net
  return $cells
}

proc remove_branch {name} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  if {$inst ne "NULL"} {
    odb::dbInst_destroy $inst
  }
  for {set index 1} {[$block findInst ${name}_feed_$index] ne "NULL"} {incr index} {
    odb::dbInst_destroy [$block findInst ${name}_feed_$index]
    odb::dbNet_destroy [$block findNet ${name}_feed_${index}_out]
  }
}

# Highest slew on the branch, at the buffers' inputs and at the pin
proc branch_slew {cells macro_pin} {
  set pins [list [get_pins [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]]]
  foreach cell $cells {
    lappend pins [get_pins [$cell getName]/A]
  }
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
}

# First guess of each size's delay into a 25 fF pin at the slow corner,
# and of 30 ps for each feed before it
proc guessed_delay {size feeds} {
  if {![dict exists $::macro_buffer_delay [list $size $feeds]]} {
    dict set ::macro_buffer_delay [list $size $feeds] [expr {45.0 + 30.0 * $feeds}]
  }
  return [dict get $::macro_buffer_delay [list $size $feeds]]
}
set ::macro_buffer_delay [dict create]

# Hangs one macro clock pin on the buffer NAME, placed anew if it stands,
# and returns the buffer's size, its tap, its number of feeds and the
# branch's slew.
proc hang_macro_pin {inst_name pin_name gate_name name target} {
  set block     [ord::get_db_block]
  set dbu       [$block getDbUnitsPerMicron]
  set macro_pin [[$block findInst $inst_name] findITerm $pin_name]
  set slew_aim  $::env(MACRO_CLOCK_SLEW)

  # The net takes its own name: a netlist cannot give a net and a cell
  # one name.
  set output [$block findNet ${name}_out]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_out]
    $macro_pin connect $output
  }
  remove_branch $name

  # The taps are the gate's own output and the nets of its tree within
  # 40 um of the pin, or else the eight nearest. The buffers of macro pins
  # and their feeds are no taps.
  lassign [iterm_centre $macro_pin] pin_x pin_y
  set nearby {}
  foreach tap [tree_nets $gate_name] {
    lassign $tap net driver
    set driver_name [[$driver getInst] getName]
    if {[string match clock_macro_* $driver_name]} {
      continue
    }
    lassign [iterm_centre $driver] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set rank $distance
    if {$driver_name eq $gate_name} {
      set rank 0.0
    }
    lappend nearby [list $rank $distance $net $driver]
  }

  set taps {}
  foreach candidate [lsort -real -index 0 $nearby] {
    lassign $candidate rank distance net driver
    if {$rank > 40.0 && [llength $taps] >= 9} {
      break
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend taps [list $net $driver [expr {[late_arrival $driver_pin] + 0.3 * $rank}] [feed_count $distance]]
  }

  # Each pairing of tap and buffer size is ranked by the arrival that it
  # would give: the tap's own arrival, 0.3 ps/um of wire and the branch's
  # delay. Each size's delay behind each number of feeds is learnt from
  # the pairings that are tried. A pairing over MACRO_CLOCK_SLEW is taken only
  # if none stays under it.
  set trials {}
  foreach tap $taps {
    foreach size $::env(MACRO_CLOCK_BUFFERS) {
      lappend trials [list {*}$tap $size]
    }
  }

  set best ""
  for {set attempt 0} {$attempt < 12 && [llength $trials] > 0} {incr attempt} {
    set ranked [lsort -real -index 0 [lmap trial $trials {
      lassign $trial net driver base feeds size
      list [expr {abs($base + [guessed_delay $size $feeds] - $target)}] {*}$trial
    }]]
    lassign [lindex $ranked 0] -> net driver base feeds size
    set trials [lmap trial [lrange $ranked 1 end] {lrange $trial 1 end}]

    set cells [build_branch $name $size $net $driver $feeds $macro_pin]
    estimate_parasitics -placement
    set arrival [late_arrival [get_pins $inst_name/$pin_name]]
    set slew    [branch_slew $cells $macro_pin]
    remove_branch $name

    dict set ::macro_buffer_delay [list $size $feeds] [expr {$arrival - $base}]
    set error [expr {abs($arrival - $target)}]
    set over  [expr {$slew > $slew_aim}]
    set score [expr {$over ? $slew : $error}]
    if {$best eq "" || $over < [lindex $best 0] || ($over == [lindex $best 0] && $score < [lindex $best 1])} {
      set best [list $over $score $net $driver $feeds $size $slew]
    }
    if {$slew <= $slew_aim && $error < 3.0} {
      break
    }
  }

  lassign $best over score net driver feeds size slew
  build_branch $name $size $net $driver $feeds $macro_pin
  return [list $size [$net getName] $feeds $slew]
}

# ---------------------------------------------------------------------------
# First pass on the tree as built
# ---------------------------------------------------------------------------

# Registers of each macro, and their mean arrival before any macro pin
# loads the tree
set registers_of [dict create]
set arrival_of   [dict create]
set gate_pins    [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name gate_name
  if {![dict exists $registers_of $inst_name]} {
    set registers [macro_registers $inst_name]
    if {[llength $registers] == 0} {
      utl::error FLW 1012 "No register talks to $inst_name."
    }
    dict set registers_of $inst_name $registers
    dict set arrival_of $inst_name [mean [lmap pin $registers {late_arrival $pin}]]
  }
  dict lappend gate_pins $gate_name {*}[dict get $registers_of $inst_name]
}

set gate_arrival [dict create]
dict for {gate_name registers} $gate_pins {
  dict set gate_arrival $gate_name [mean [lmap pin $registers {late_arrival $pin}]]
}

set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name gate_name
  hang_macro_pin $inst_name $pin_name $gate_name clock_macro_$index \
    [expr {[dict get $arrival_of $inst_name] - $lead}]
  incr index
}

global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Gate sizes
# ---------------------------------------------------------------------------

# The macro buffers' inputs and wires load each gate beyond what the tree
# builder sized it for, which made the input unit's tree 35 ps later than
# the rest. Each such gate takes the size of its own threshold voltage
# that brings its registers back nearest to their arrival before.
proc barred {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

dict for {gate_name registers} $gate_pins {
  set gate    [$block findInst $gate_name]
  set current [[$gate getMaster] getName]
  regexp {_(ASAP7_75t_[A-Z]+)$} $current -> flavour
  set best ""
  set sizes [lsort -unique [lmap master [get_lib_cells */ICGx*_$flavour] {get_name $master}]]
  foreach size $sizes {
    if {[barred $size]} {
      continue
    }
    replace_cell $gate_name $size
    estimate_parasitics -placement
    set error [expr {abs([mean [lmap pin $registers {late_arrival $pin}]] - [dict get $gate_arrival $gate_name])}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  replace_cell $gate_name [lindex $best 1]
  puts [format "Clock tree: %s from %s to %s, registers %.1f ps off their arrival before" \
          $gate_name $current [lindex $best 1] [lindex $best 0]]
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Second pass on the sized gates
# ---------------------------------------------------------------------------

# The taps are chosen again against the registers' arrival as it now
# stands, since the gate sizes moved the macro pins more than the registers.
set placed {}
set index  0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name gate_name
  set registers [dict get $registers_of $inst_name]
  set target    [expr {[mean [lmap pin $registers {late_arrival $pin}]] - $lead}]
  lassign [hang_macro_pin $inst_name $pin_name $gate_name clock_macro_$index $target] size tap feeds
  lappend placed [list $inst_name $pin_name $registers clock_macro_$index $size $tap $feeds]
  incr index
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/4_macro_clocks.rpt w]
puts $report "Macro clock pins at the slow corner, late arrival and highest slew of the branch (ps)"
puts $report [format "%-60s %-5s %5s %8s %8s %7s %6s  %-20s %5s  %s" macro pin regs "regs at" "pin at" lead slew buffer feeds tap]
foreach entry $placed {
  lassign $entry inst_name pin_name registers name size tap feeds
  set register_arrival [mean [lmap pin $registers {late_arrival $pin}]]
  set pin_arrival      [late_arrival [get_pins $inst_name/$pin_name]]
  set cells            [list [$block findInst $name]]
  for {set feed 1} {$feed <= $feeds} {incr feed} {
    lappend cells [$block findInst ${name}_feed_$feed]
  }
  set macro_pin [[$block findInst $inst_name] findITerm $pin_name]
  puts $report [format "%-60s %-5s %5d %8.1f %8.1f %7.1f %6.1f  %-20s %5d  %s" $inst_name $pin_name \
                  [llength $registers] $register_arrival $pin_arrival \
                  [expr {$register_arrival - $pin_arrival}] [branch_slew $cells $macro_pin] $size \
                  $feeds $tap]
}
close $report
puts "Clock tree: [llength $placed] macro clock pins on buffers of their own"
