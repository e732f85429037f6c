# ===========================================================================
# clock_tree_prepare.tcl : macro clock pins off, clock wire values
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the ten macros on a tree of their own, clocked
# well ahead of their registers. Their clock pins are taken off the gated
# nets here, and clock_tree_macros.tcl hangs each on a buffer of its own
# once the register tree stands. The pins and their gates are kept in
# ::macro_clock_pins for that step.
set ::macro_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1001 "Macro clock pin [get_full_name $pin] is not connected."
    }

    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
      }
    }
    if {$gate eq ""} {
      utl::error FLW 1002 "Macro clock pin [get_full_name $pin] is not driven by a clock gate."
    }

    $iterm disconnect
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $gate]
  }
}

if {[llength $::macro_clock_pins] != 14} {
  utl::error FLW 1003 "Expected 14 macro clock pins, found [llength $::macro_clock_pins]."
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their gated nets"

# ---------------------------------------------------------------------------
# Clock wires
# ---------------------------------------------------------------------------

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 to M7. M5's values give the tree builder a truer delay.
set_wire_rc -clock -layer M5
