# ===========================================================================
# scan_enable_tree.tcl : buffer tree of its own for scan_en
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Enable net and its loads
# ---------------------------------------------------------------------------

# The port keeps its own buffer if it has one. Any buffers that placement
# has put below it are taken out, and the loads (the scan flip-flops' SE
# pins and the clock gates' test enables) are collected for a tree of
# their own.
set port [$block findBTerm scan_en]
set root [$port getNet]
set first_loads [$root getITerms]
if {[llength $first_loads] == 1} {
  set port_buffer [[lindex $first_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm Y] getNet]
  }
}

# Placement may also have used inverter pairs, so the polarity is followed
# and every load must see scan_en uninverted.
set loads    {}
set frontier [list [list $root 0]]
set removed  0
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net inverted
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      lappend frontier [list $output [expr {[regexp {^(INV|CKINV)} $name] ? !$inverted : $inverted}]]
      incr removed
    } elseif {$inverted} {
      utl::error FLW 960 "[$inst getName] ($name) reads scan_en inverted."
    } else {
      lappend loads $iterm
    }
  }
  if {$net ne $root} {
    odb::dbNet_destroy $net
  }
}

foreach iterm $loads {
  set pin [[$iterm getMTerm] getName]
  if {$pin ne "SE"} {
    utl::error FLW 961 "scan_en reaches [[$iterm getInst] getName]/$pin, which is no scan enable."
  }
}
set enable_net $root

# ---------------------------------------------------------------------------
# Leaves, trunks and roots
# ---------------------------------------------------------------------------

proc build_level {loads tile fanout master prefix} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set tiles [dict create]
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [list $iterm $x $y]
  }

  set inputs {}
  set count 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set start 0} {$start < [llength $members]} {incr start $fanout} {
      set group [lrange $members $start [expr {$start + $fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set name   "${prefix}_$count"
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $net
      foreach member $group {
        [lindex $member 0] connect $net
      }
      lappend inputs [$buffer findITerm A]
      incr count
    }
  }
  return $inputs
}

# Each level groups the loads of one tile into buffers of a given fanout,
# and the port net drives the last level.
set inputs $loads
set counts {}
foreach {tile fanout master prefix} {
  20  24 BUFx4_ASAP7_75t_L   scan_enable_leaf
  60  16 BUFx12f_ASAP7_75t_L scan_enable_trunk
  180 16 BUFx12f_ASAP7_75t_L scan_enable_root
} {
  set inputs [build_level $inputs [expr {$tile * $dbu}] $fanout $master $prefix]
  lappend counts [llength $inputs]
}
foreach iterm $inputs {
  $iterm connect $enable_net
}

global_connect

puts "Scan enable: $removed placement buffers removed, [llength $loads] loads,\
  buffers by level [join $counts { / }]"
