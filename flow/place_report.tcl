# ===========================================================================
# place_report.tcl : placed timing, loop slack and cell counts
# ===========================================================================

# ---------------------------------------------------------------------------
# Design at both corners
# ---------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

read_db  $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block   [ord::get_db_block]
set partial $::env(REPORT_FILE).partial
set report  [open $partial w]

proc section {channel title} {
  puts $channel ""
  puts $channel [string repeat "=" 75]
  puts $channel $title
  puts $channel [string repeat "=" 75]
}

# ---------------------------------------------------------------------------
# Setup at the slow corner
# ---------------------------------------------------------------------------

# Every endpoint's worst path at the slow corner gives WNS and TNS.
set worst      ""
set total      0.0
set violations 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set slack [get_property $path_end slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr violations
  }
}
if {$worst eq ""} {
  utl::error FLW 970 "No constrained path at the slow corner."
}

section $report "Setup at the slow corner (ps)"
puts $report [format "%-28s %10.1f" "worst slack"                $worst]
puts $report [format "%-28s %10.1f" "WNS"                        [expr {min(0.0, $worst)}]]
puts $report [format "%-28s %10.1f" "TNS"                        $total]
puts $report [format "%-28s %10d"   "failing endpoints"          $violations]

# ---------------------------------------------------------------------------
# Aggregation loop
# ---------------------------------------------------------------------------

# Loop registers are the registers of the aggregation banks with a path
# back to themselves, the add stage's word through the adder and the bypass
# mux. Their worst path among them is the loop's slack.
set loop_registers {}
set loop_names     [dict create]
foreach register [all_registers -edge_triggered -cells] {
  set name [get_full_name $register]
  if {![string match *u_aggregate*bank* $name]} {
    continue
  }
  set paths [find_timing_paths -from $register -to $register -path_delay max -scenes slow]
  if {[llength $paths] > 0} {
    lappend loop_registers $register
    regsub {\\?[\[$].*$} [lindex [split $name ./] end] "" base
    dict incr loop_names $base
  }
}

section $report "Aggregation loop at the slow corner (ps)"
if {[llength $loop_registers] == 0} {
  puts $report "no loop register found under u_aggregate"
  close $report
  utl::error FLW 971 "No aggregation loop register found under u_aggregate."
}
set loop_paths [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max \
                  -scenes slow -group_path_count 1 -sort_by_slack]
set loop_slack [get_property [lindex $loop_paths 0] slack]
puts $report [format "%-28s %10d"   "loop registers"   [llength $loop_registers]]
dict for {base count} $loop_names {
  puts $report [format "  %-26s %10d" $base $count]
}
puts $report [format "%-28s %10.1f" "loop worst slack" $loop_slack]
close $report
report_checks -from $loop_registers -to $loop_registers -path_delay max -scenes slow \
  -group_path_count 1 -fields {slew capacitance fanout} -format full_clock_expanded \
  >> $partial
set report [open $partial a]

# ---------------------------------------------------------------------------
# Cell counts
# ---------------------------------------------------------------------------

# Cells that the synthesized netlist names are counted as synthesized, those
# it names but the layout lacks as removed, and the flow's own cells by the
# prefix of their names (repair and placement buffers, the scan enable
# tree), with tie cells and port buffers apart. The database keeps the
# netlist's escapes in its names.
set synthesized [dict create]
set netlist [open $::env(SYNTH_NETLIST_COPY) r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($} $line -> master name] && $master ne "module"} {
    dict set synthesized $name 1
  }
}
close $netlist

set kept   0
set taps   0
set macros 0
set slvt   0
set added  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[dict exists $synthesized [string map {\\ ""} $name]]} {
    incr kept
  } elseif {[string match TIE* [$master getName]]} {
    dict incr added "tie cells"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    dict incr added "port buffers"
  } elseif {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> prefix]} {
    dict incr added $prefix
  } else {
    dict incr added other
  }
}

set placed [expr {$kept + [tcl::mathop::+ 0 {*}[dict values $added]]}]
set synthesized_count [expr {[dict size $synthesized] - $macros}]

section $report "Cells after placement"
puts $report [format "%-28s %10d" "synthesized cells"          $synthesized_count]
puts $report [format "%-28s %10d" "  kept"                     $kept]
puts $report [format "%-28s %10d" "  removed by the flow"      [expr {$synthesized_count - $kept}]]
puts $report "added by the flow, by name"
foreach prefix [lsort [dict keys $added]] {
  puts $report [format "  %-26s %10d" $prefix [dict get $added $prefix]]
}
puts $report [format "%-28s %10d" "placed cells"               $placed]
puts $report [format "%-28s %10.1f %%" "SLVT share"            [expr {100.0 * $slvt / $placed}]]
puts $report [format "%-28s %10d" "tap cells"                  $taps]
puts $report [format "%-28s %10d" "macros"                     $macros]
close $report

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

set report [open $partial a]
section $report "20 worst setup paths at the slow corner"
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $partial
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $partial

file rename -force $partial $::env(REPORT_FILE)
