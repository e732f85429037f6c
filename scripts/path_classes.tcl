# ===========================================================================
# path_classes.tcl : setup slack by path class at one corner
# ===========================================================================

set corner $::env(CHECK_CORNER)
set stage  $::env(CHECK_STAGE)
set work   $::env(CHECK_WORK)

proc fail {message} {
  puts "path_classes: FAIL, $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] check_design.tcl]
read_check_design

set ::clock_tree_built [expr {$stage eq "route"}]
read_sdc $::env(CHECK_SDC)

read_check_parasitics $stage

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# A path is classed by what launches it and what captures it. Ports go by
# their stream, and the loop is the aggregation banks' own registers.
proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    if {$name eq "out_ready"} {
      return out_ready
    }
    if {![regexp {^(in|out|ring)_} $name -> prefix]} {
      return bounded_port
    }
    return "${prefix}_port"
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
    return macro
  }
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[regexp {^u_aggregate\.g_bank\[[0-9]+\]\.u_bank\.} [get_full_name $cell]]} {
    return bank
  }
  return register
}

# Crossings, resets and scan ports carry a maximum delay instead of a
# clock's budget and form classes of their own.
proc path_class {path_end} {
  set launch  [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  set from [pin_kind [get_property $path_end startpoint]]
  set to   [pin_kind [get_property $path_end endpoint]]
  if {$from eq "bounded_port" || $to eq "bounded_port"} {
    return "bounded port"
  }
  if {$launch ne $capture} {
    return "crossing $launch to $capture"
  }
  if {$launch ne "clk"} {
    return "$launch to $launch"
  }
  if {[string match *_port $from] || $from eq "out_ready"} {
    return "input $from"
  }
  if {[string match *_port $to]} {
    return "output $to"
  }
  if {$from eq "macro"} {
    return "macro read"
  }
  if {$to eq "macro"} {
    return "macro write"
  }
  if {$to eq "clock_gate"} {
    return "clock-gate enable"
  }
  if {$from eq "bank" && $to eq "bank"} {
    return "aggregation bank"
  }
  return "register to register"
}

# ---------------------------------------------------------------------------
# Worst path of every endpoint
# ---------------------------------------------------------------------------

# Path ends are read into names at once, because a later report frees
# them. Ports also get a query of their own, because the worst path into a
# register they reach may start elsewhere.
set queries [list [list -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
foreach prefix {in out ring} {
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}_*]
  if {[llength $inputs]} {
    lappend queries [list -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
}

set classes [dict create]
set seen    [dict create]
foreach query $queries {
  foreach path_end [find_timing_paths -path_delay max -sort_by_slack {*}$query] {
    set class [path_class $path_end]
    set end   [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen "$class $end"]} {
      continue
    }
    dict set seen "$class $end" 1
    set slack [get_property $path_end slack]
    set start [get_full_name [get_property $path_end startpoint]]
    dict lappend classes $class [list $slack $start $end]
  }
}
if {![dict size $classes]} {
  fail "no timed path at the $corner corner"
}

# ---------------------------------------------------------------------------
# Table and worst paths
# ---------------------------------------------------------------------------

set report [file join $work $corner.paths.rpt]
set channel [open $report w]
puts $channel "Worst setup path of each class at the $corner corner, $stage stage"
close $channel

foreach class [lsort [dict keys $classes]] {
  set rows [lsort -real -index 0 [dict get $classes $class]]
  set failing 0
  foreach row $rows {
    if {[lindex $row 0] < 0} {
      incr failing
    }
  }
  lassign [lindex $rows 0] slack start end
  puts [format "path_class %-5s %-24s endpoints %6d failing %5d worst_ps %8.1f  %s -> %s" \
          $corner $class [llength $rows] $failing $slack $start $end]
  set channel [open $report a]
  puts $channel "\n=== $class\n"
  close $channel
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to   [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  report_checks -path_delay max -from $from -to $to -fields {fanout cap slew} -digits 1 >> $report
}

# every failing endpoint, worst first
set failing_list [file join $work $corner.failing.txt]
set channel [open $failing_list w]
foreach class [lsort [dict keys $classes]] {
  foreach row [dict get $classes $class] {
    if {[lindex $row 0] < 0} {
      lappend failing_rows [linsert $row end $class]
    }
  }
}
if {[info exists failing_rows]} {
  foreach row [lsort -real -index 0 $failing_rows] {
    lassign $row slack start end class
    puts $channel [format "%8.1f  %-24s %s -> %s" $slack $class $start $end]
  }
}
close $channel

puts "path_classes: written $corner, $stage stage, report $report"
