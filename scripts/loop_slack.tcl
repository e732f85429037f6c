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

source [file join [file dirname [info script]] check_design.tcl]
read_check_design

# The functional SDC propagates the clocks once the tree has been built.
set ::clock_tree_built [expr {$stage eq "route"}]
read_sdc $::env(CHECK_SDC)

read_check_parasitics $stage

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

# ---------------------------------------------------------------------------
# Worst slack by bank and path class
# ---------------------------------------------------------------------------

set bank_register_names [dict create]
foreach register $bank_registers {
  dict set bank_register_names [get_full_name $register] $register
}

proc bank_group {bank pattern} {
  set registers {}
  foreach cell [get_cells -quiet "u_aggregate.g_bank\[$bank\].u_bank.$pattern"] {
    if {[dict exists $::bank_register_names [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    fail "no register u_aggregate.g_bank\[$bank\].u_bank.$pattern"
  }
  return $registers
}

proc data_pins {registers} {
  set pins [get_pins -of_objects $registers -filter "name == D"]
  if {[llength $pins] != [llength $registers]} {
    fail "[llength $pins] data pins on [llength $registers] registers"
  }
  return $pins
}

# register or macro name without bank and bit
proc group_name {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    return macro
  }
  if {![regexp {\.u_bank\.([A-Za-z0-9_]+)} [get_full_name $cell] -> name]} {
    fail "[get_full_name $pin] is outside the bank"
  }
  return $name
}

# Scan inputs are left out of the end points, because a scan link between
# two loop registers is not part of the loop.
set segments [dict create]
foreach bank {0 1 2 3} {
  set macro {}
  foreach cell [get_cells -quiet "u_aggregate.g_bank\[$bank\].u_sums.*"] {
    if {[get_property $cell is_memory]} {
      lappend macro $cell
    }
  }
  if {[llength $macro] != 1} {
    fail "[llength $macro] sum macros in bank $bank"
  }
  set write_port [get_pins -quiet "[get_full_name $macro]/wdata_in*"]
  if {[llength $write_port] != 64} {
    fail "[llength $write_port] write data pins on the sum macro of bank $bank"
  }

  set read_word  [bank_group $bank stage3_read_word*]
  set write_data [bank_group $bank write_data*]
  set forwarded  [concat $write_data [bank_group $bank last_word*] [bank_group $bank older_word*]]
  set selects    {}
  foreach name {select_read select_write select_last select_older} {
    set selects [concat $selects [bank_group $bank $name*]]
  }
  set compared {}
  foreach name {stage2_address stage3_address write_address last_address
                stage2_update stage3_valid write_enable last_valid} {
    set compared [concat $compared [bank_group $bank $name*]]
  }

  # read data into its register, through the adder, and out to the macro
  dict set segments $bank read [list \
    [list $macro      [data_pins $read_word]] \
    [list $read_word  [data_pins $write_data]] \
    [list $write_data $write_port]]
  dict set segments $bank forward [list \
    [list $forwarded  [data_pins $write_data]]]
  dict set segments $bank compare [list \
    [list $compared   [data_pins $selects]] \
    [list $selects    [data_pins $write_data]]]
}

set class_report [file join $::env(CHECK_WORK) $corner.classes.rpt]
set channel [open $class_report w]
puts $channel "Aggregation loop by bank and path class at the $corner corner, $stage stage"
close $channel

set class_rows {}
foreach bank {0 1 2 3} {
  foreach class {read forward compare} {
    set worst [dict create max {} min {}]
    foreach segment [dict get $segments $bank $class] {
      lassign $segment from to
      foreach delay {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
          fail "no timed $delay path in bank $bank, class $class"
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        set route "[group_name [get_property $path startpoint]]>[group_name [get_property $path endpoint]]"
        set best  [dict get $worst $delay]
        if {$best eq {} || $slack < [lindex $best 0]} {
          dict set worst $delay [list $slack $route]
        }
        report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded \
          -fields {input_pins fanout} >> $class_report
      }
    }
    lassign [dict get $worst max] class_setup setup_route
    lassign [dict get $worst min] class_hold  hold_route
    lappend class_rows [list $bank $class $class_setup $class_hold]
    puts [format "loop_class %-5s bank %d %-8s setup_ps %8.1f hold_ps %8.1f  setup %s  hold %s" \
            $corner $bank $class $class_setup $class_hold $setup_route $hold_route]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {$setup_slack < 0 || $hold_slack < 0} {
  fail "negative loop slack at the $corner corner, see $report"
}

foreach row $class_rows {
  lassign $row bank class class_setup class_hold
  if {$class_setup < 0 || $class_hold < 0} {
    fail "negative loop slack in bank $bank, class $class, at the $corner corner, see $class_report"
  }
}
