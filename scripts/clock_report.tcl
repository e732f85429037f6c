# ===========================================================================
# clock_report.tcl : clock tree slew, skew and port register spread
# ===========================================================================

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set stage  $::env(CHECK_STAGE)
set work   $::env(CHECK_WORK)

proc fail {message} {
  global corner mode
  puts "clock_report: FAIL $corner $mode, $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] check_design.tcl]
read_check_design

# ---------------------------------------------------------------------------
# Constraints, clock-path slew limits and the functional period
# ---------------------------------------------------------------------------

# The timer keeps a clock-path slew limit where no query returns it, so each
# set_max_transition of the SDC is recorded on its way through. A limit on
# anything other than a clock (the design) applies to every clock.
set clock_path_limits [dict create]

rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set values {}
    foreach argument $args {
      if {![string match -* $argument]} {
        lappend values $argument
      }
    }
    set limit   [lindex $values 0]
    set targets {}
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[catch {get_name $object} name] || [llength [get_clocks -quiet $name]] == 0} {
        set targets [lmap clock [all_clocks] {get_name $clock}]
        break
      }
      lappend targets $name
    }
    foreach target $targets {
      if {![dict exists $clock_path_limits $target] || $limit < [dict get $clock_path_limits $target]} {
        dict set clock_path_limits $target $limit
      }
    }
  }
  sdc_set_max_transition {*}$args
}

# Both modes read the functional period into func_clk_period before they
# create their clocks, and shift clocks clk at 10 ns, so the period is taken
# from the SDC's own variable when the clocks are created.
set functional_period ""

rename create_clock sdc_create_clock
proc create_clock {args} {
  global functional_period
  if {[uplevel 1 {info exists func_clk_period}]} {
    set functional_period [uplevel 1 {set func_clk_period}]
  }
  uplevel 1 [list sdc_create_clock {*}$args]
}

set ::clock_tree_built [expr {$stage eq "route"}]
read_sdc $::env(CHECK_SDC)

rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
rename create_clock {}
rename sdc_create_clock create_clock

if {![string is double -strict $functional_period] || $functional_period <= 0} {
  fail "the SDC sets no functional clk period (func_clk_period)"
}

# In shift mode scan_en is held at 1, and with the test enable of a clock
# gate held at 1 the timer passes no rising edge through the gate, so every
# register behind one would read as unclocked. A clock gate's delay from
# CLK to GCLK does not depend on its enables, so the tree is measured with
# scan_en left free; the mode's clocks, periods and clock-path limits stay.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_report: $corner $mode, case analysis on scan_en lifted for the tree walk"
}

read_check_parasitics $stage

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# Walks from the clock port through buffers, inverters and clock gates.
# Every other load of a clock net is a sink, reached with the number of
# inversions on its way.
proc clock_tree {clock} {
  set port_net [get_nets -quiet $clock]
  if {[llength $port_net] != 1} {
    fail "no net of the clock port $clock"
  }
  set tree    {}
  set sinks   {}
  set pending [list [list $port_net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend tree $pin
      set cell [$pin instance]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        set next [expr {$inversions + [get_property $cell is_inverter]}]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend tree $output
          set output_net [get_nets -quiet -of_objects $output]
          if {[llength $output_net] == 1} {
            lappend pending [list $output_net $next]
          }
        }
      } else {
        lappend sinks [list $pin $inversions]
      }
    }
  }
  return [list $tree $sinks]
}

set propagated 1
set summary    {}
set slew_lines {}
set problems   {}
set arrival_of [dict create]
set report     [open [file join $work ${corner}_$mode.rpt] w]

puts $report "Clock tree pins at the $corner corner in $mode mode, $stage stage (ps)"

foreach clock {clk cfg_clk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    set propagated 0
  }
  lassign [clock_tree $clock] tree sinks

  # insertion delay and skew at the registers
  set register_arrivals {}
  set macro_arrivals    {}
  set unclocked         {}
  foreach entry $sinks {
    lassign $entry pin inversions
    if {$inversions % 2 != 0} {
      lappend problems "[get_full_name $pin] is reached through an odd number of inverters"
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e9
        || ![string is double -strict $early] || abs($early) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[get_property [$pin instance] is_memory]} {
      lappend macro_arrivals $late
    } elseif {[get_property $pin is_register_clock]} {
      lappend register_arrivals $late
      if {$clock eq "clk"} {
        dict set arrival_of [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
  }
  if {[llength $unclocked] > 0} {
    lappend problems "no rising edge of $clock reaches [llength $unclocked] clock pins, such as [lindex $unclocked 0]"
  }
  if {[llength $register_arrivals] == 0} {
    lappend problems "no register clock pin is reached from $clock"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$register_arrivals]
  set latest   [tcl::mathfunc::max {*}$register_arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  if {[llength $macro_arrivals] > 0} {
    set macro_range [format "%8.1f %8.1f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
  } else {
    set macro_range [format "%8s %8s" - -]
  }
  lappend summary [format "%-8s %7d %6d %8.1f %8.1f %8.1f %8.1f %s" $clock [llength $register_arrivals] \
                     [llength $macro_arrivals] $earliest $latest $mean [expr {$latest - $earliest}] $macro_range]

  # slew at every pin of the tree
  if {![dict exists $clock_path_limits $clock]} {
    lappend problems "the SDC sets no clock-path slew limit on $clock"
    continue
  }
  set limit     [dict get $clock_path_limits $clock]
  set worst     ""
  set worst_pin ""
  set over      0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend problems "no slew at [get_full_name $pin]"
      continue
    }
    set flag ""
    if {$slew > $limit} {
      incr over
      set flag " over"
    }
    puts $report [format "%-8s %9.1f%s  %s" $clock $slew $flag [get_full_name $pin]]
    if {$worst eq "" || $slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend slew_lines [format "%-8s %7d %8.1f %8s %6d  %s" $clock [llength $tree] $worst $limit $over $worst_pin]
  if {$over > 0} {
    lappend problems [format "%d pins of the %s tree are over the clock-path slew limit of %s ps, the worst %.1f ps at %s" \
                        $over $clock $limit $worst $worst_pin]
  }
}
close $report

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Registers that capture from an in_* or out_* input or launch to such an
# output, found through whatever logic and buffers lie between.
set stream_inputs  [get_ports -quiet -filter "direction == input"  {in_* out_*}]
set stream_outputs [get_ports -quiet -filter "direction == output" {in_* out_*}]
if {[llength $stream_inputs] == 0 || [llength $stream_outputs] == 0} {
  fail "no in_* or out_* ports"
}

set port_pins [dict create]
foreach end [get_fanout -from $stream_inputs -endpoints_only -flat] {
  set cell [$end instance]
  if {$cell eq "NULL" || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] 1
    }
  }
}
foreach start [get_fanin -to $stream_outputs -startpoints_only -flat] {
  if {[get_property $start is_register_clock] && ![get_property [$start instance] is_memory]} {
    dict set port_pins [get_full_name $start] 1
  }
}

# Each register's arrival is taken midway between its early and late
# rising arrival, and the mean over every register of clk.
set spread_share 0.05
set spread_limit [expr {$spread_share * $functional_period}]
set spread_lines {}
set spread_line  ""
if {[dict size $port_pins] == 0} {
  lappend problems "no register captures from or launches to an in_* or out_* port"
} elseif {[dict size $arrival_of] > 0} {
  set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrival_of]] / [dict size $arrival_of]}]
  set widest     ""
  set widest_pin ""
  set outside    0
  foreach pin [dict keys $port_pins] {
    if {![dict exists $arrival_of $pin]} {
      lappend problems "port register $pin is no clocked sink of clk"
      continue
    }
    set offset [expr {[dict get $arrival_of $pin] - $mean_arrival}]
    lappend spread_lines [list $offset $pin]
    if {abs($offset) > $spread_limit} {
      incr outside
    }
    if {$widest eq "" || abs($offset) > abs($widest)} {
      set widest     $offset
      set widest_pin $pin
    }
  }
  if {$widest ne ""} {
    set offsets [lmap line $spread_lines {lindex $line 0}]
    set spread_line [format "%-8s %7d %8.1f %8.1f %8.1f %8.1f %6d  %s" clk [llength $spread_lines] $mean_arrival \
                       [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $spread_limit $outside $widest_pin]
  }
  if {$outside > 0} {
    lappend problems [format "%d port registers are more than %.1f ps (%.0f%% of the %s ps period) from the mean arrival of clk's registers, the widest %+.1f ps at %s" \
                        $outside $spread_limit [expr {100 * $spread_share}] $functional_period $widest $widest_pin]
  }

  set table [open [file join $work ${corner}_${mode}_ports.rpt] w]
  puts $table "Port registers at the $corner corner in $mode mode, arrival less the mean of clk's registers (ps)"
  puts $table [format "mean arrival %.1f ps, limit %.1f ps" $mean_arrival $spread_limit]
  foreach line [lsort -real -index 0 $spread_lines] {
    lassign $line offset pin
    puts $table [format "%+9.1f  %s" $offset $pin]
  }
  close $table
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

puts "clock_report: $corner $mode, [expr {$propagated ? "propagated" : "ideal"}] clocks, $stage stage (ps)"
puts [format "%-8s %7s %6s %8s %8s %8s %8s %8s %8s" clock sinks macros ins_min ins_max ins_mean skew mac_min mac_max]
foreach line $summary {
  puts $line
}
puts [format "%-8s %7s %8s %8s %6s  %s" clock pins slew_max limit over worst_pin]
foreach line $slew_lines {
  puts $line
}
puts [format "%-8s %7s %8s %8s %8s %8s %6s  %s" port regs mean off_min off_max limit over widest_pin]
puts $spread_line

# Arrivals and slews on an ideal clock come from unbuffered nets, so none
# of them describes the tree that will be built.
if {!$propagated} {
  lappend problems "ideal clocks: skew, insertion delay, tree slew and port spread are not judged before the tree is built"
}
if {[llength $problems] > 0} {
  fail [join $problems "; "]
}
puts "clock_report: PASS $corner $mode"
