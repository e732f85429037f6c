# ===========================================================================
# loop_slack.tcl : aggregation loop slack at one corner
# ===========================================================================

set corner $::env(CHECK_CORNER)
set stage  $::env(CHECK_STAGE)

proc fail {message} {
  puts "loop_slack: FAIL, $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)

# The functional SDC propagates the clocks once the tree has been built.
set ::clock_tree_built [expr {$stage eq "route"}]
read_sdc $::env(CHECK_SDC)

if {$stage eq "route"} {
  if {$::env(CHECK_SPEF) eq ""} {
    fail "a routed design needs its SPEF"
  }
  read_spef $::env(CHECK_SPEF)
} elseif {$stage eq "place"} {
  source $::env(CHECK_RC_TCL)
  estimate_parasitics -placement
} else {
  fail "unknown stage $stage"
}

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

set bank_registers {}
foreach register [all_registers -edge_triggered -cells] {
  if {[regexp {^u_aggregate\.g_bank\[[0-9]+\]\.u_bank\.} [get_full_name $register]]} {
    lappend bank_registers $register
  }
}
if {[llength $bank_registers] == 0} {
  fail "no register inside the aggregation bank instances"
}

set fanin        [dict create]
set macro_reader [dict create]
foreach register $bank_registers {
  set data_pin [get_pins -of_objects $register -filter "direction == input && name == D"]
  set sources  {}
  set reads    0
  foreach cell [get_fanin -to $data_pin -flat -only_cells -startpoints_only] {
    lappend sources [get_full_name $cell]
    if {[get_property $cell is_memory]} {
      set reads 1
    }
  }
  dict set fanin        [get_full_name $register] $sources
  dict set macro_reader [get_full_name $register] $reads
}

# A loop register adds the macro word, so a register loaded straight from a
# sum macro is in its fan-in, and its own output returns to its input
# through the bypass mux.
set loop_registers {}
foreach register $bank_registers {
  set name    [get_full_name $register]
  set sources [dict get $fanin $name]
  if {$name ni $sources} {
    continue
  }
  foreach source $sources {
    if {[dict exists $macro_reader $source] && [dict get $macro_reader $source]} {
      lappend loop_registers $register
      break
    }
  }
}
if {[llength $loop_registers] == 0} {
  fail "no aggregation register both adds the macro word and feeds itself"
}

# ---------------------------------------------------------------------------
# Worst setup and hold
# ---------------------------------------------------------------------------

# A path search frees the paths of the one before, so each slack is read
# before the next search.
set setup_path [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max -group_path_count 1]
if {[llength $setup_path] == 0} {
  fail "no timed setup path between the loop registers"
}
set setup_slack [get_property [lindex $setup_path 0] slack]

set hold_path [find_timing_paths -from $loop_registers -to $loop_registers -path_delay min -group_path_count 1]
if {[llength $hold_path] == 0} {
  fail "no timed hold path between the loop registers"
}
set hold_slack [get_property [lindex $hold_path 0] slack]

set report [file join $::env(CHECK_WORK) $corner.rpt]
set channel [open $report w]
puts $channel "Aggregation loop at the $corner corner, $stage stage, [llength $loop_registers] registers"
puts $channel ""
foreach register $loop_registers {
  puts $channel "  [get_full_name $register]"
}
close $channel
report_checks -from $loop_registers -to $loop_registers -path_delay max -format full_clock_expanded >> $report
report_checks -from $loop_registers -to $loop_registers -path_delay min -format full_clock_expanded >> $report

puts [format "loop %-5s setup_ps %8.1f hold_ps %8.1f" $corner $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
  fail "negative loop slack at the $corner corner, see $report"
}
