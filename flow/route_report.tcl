# ===========================================================================
# route_report.tcl : routed timing of one corner and mode
# ===========================================================================

set corner $::env(REPORT_CORNER)
set mode   $::env(REPORT_MODE)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(REPORT_ODB)

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
read_spef $::env(REPORT_SPEF)

set partial $::env(REPORT_FILE).partial
set report  [open $partial w]

proc section {channel title} {
  puts $channel ""
  puts $channel [string repeat "=" 75]
  puts $channel $title
  puts $channel [string repeat "=" 75]
}

# ---------------------------------------------------------------------------
# Setup and hold
# ---------------------------------------------------------------------------

# Each endpoint's worst path gives the worst slack, the total of the
# negative ones and their count.
proc slack_summary {side} {
  set worst ""
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1110 "No $side path is timed."
  }
  return [list $worst $total $count]
}

section $report "Slack at the $corner corner in $mode mode (ps)"
foreach {side word} {max setup min hold} {
  lassign [slack_summary $side] worst total count
  puts $report [format "%-6s worst %9.1f   TNS %10.1f   failing endpoints %6d" $word $worst $total $count]
  puts [format "Report: %s %s %s worst %.1f TNS %.1f failing %d" $corner $mode $word $worst $total $count]
}

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------

# Slew at every clock pin of a register, a clock gate or a macro
set worst_slew 0.0
set worst_pin  ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
section $report "Clock pins at the $corner corner"
puts $report [format "worst slew %.1f ps at %s" $worst_slew $worst_pin]
puts [format "Report: %s %s clock pin slew %.1f at %s" $corner $mode $worst_slew $worst_pin]

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

close $report
foreach side {max min} {
  set report [open $partial a]
  section $report "10 worst [expr {$side eq "max" ? "setup" : "hold"}] paths"
  close $report
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end >> $partial
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded >> $partial
}

file rename -force $partial $::env(REPORT_FILE)
