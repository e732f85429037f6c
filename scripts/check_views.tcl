# ===========================================================================
# check_views.tcl : timer figures of the hand-off views
# ===========================================================================

# Every result is a line that starts with "views ", for check_views.py.
set role   $::env(VIEWS_ROLE)
set corner $::env(VIEWS_CORNER)
set tasks  $::env(VIEWS_TASKS)

proc fail {message} {
  puts "views error $message"
  exit 1
}

proc picoseconds {seconds} {
  return [format "%.2f" [expr {$seconds * 1e12}]]
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach library $::env(VIEWS_LIBERTY) {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_verilog $::env(VIEWS_NETLIST)} message]} {
  fail "cannot read $::env(VIEWS_NETLIST): $message"
}
if {![link_design $::env(VIEWS_TOP)]} {
  fail "cannot link $::env(VIEWS_TOP)"
}

# port:clock pairs of the arcs and port groups
set port_clocks [dict create]
foreach pair $::env(VIEWS_PORT_CLOCKS) {
  lassign [split $pair :] pattern clock
  dict set port_clocks $pattern $clock
}

proc clock_of {port} {
  global port_clocks
  dict for {pattern clock} $port_clocks {
    if {[string match $pattern $port]} {
      return $clock
    }
  }
  fail "no clock given for the port $port"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The block reads the hand-off SDC. The model stands alone in a wrapper, so
# its clocks are ideal at the macro pins and its ports carry no driver.
if {$role eq "block"} {
  if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
    fail "cannot read $::env(VIEWS_SDC): $message"
  }
} elseif {$role eq "model"} {
  source constraints/kamacite_dnr_period.sdc
  create_clock -name clk     -period $func_clk_period [get_ports clk]
  create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
  set_propagated_clock [all_clocks]
  set_load $::env(VIEWS_LOAD) [all_outputs]
} else {
  fail "unknown role $role"
}

if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  if {[catch {read_spef $::env(VIEWS_SPEF)} message]} {
    fail "cannot read $::env(VIEWS_SPEF): $message"
  }
}

# ---------------------------------------------------------------------------
# Clocks, modes and port delays as the timer reads them
# ---------------------------------------------------------------------------

# The port delays are taken from the timer's own path reports, so that a
# delay counted from a reference pin is read the way the timer applies it.
proc external_delay {port kind min_max} {
  set direction [expr {$kind eq "input" ? "-from" : "-to"}]
  sta::with_output_to_variable text \
    [list report_checks $direction [get_ports $port] -path_delay $min_max -format full_clock_expanded]
  if {$kind eq "input"} {
    set pattern {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay}
  } else {
    set pattern {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay}
  }
  if {![regexp $pattern $text -> delay]} {
    return none
  }
  if {$kind eq "output" && $delay != 0} {
    set delay [expr {-$delay}]
  }
  return [format "%.1f" $delay]
}

if {"sdc" in $tasks} {
  foreach clock [all_clocks] {
    puts [format "views clock %s %.1f %d" [get_name $clock] [get_property $clock period] \
            [get_property $clock is_propagated]]
  }

  sta::with_output_to_variable constant [list report_constant [get_ports scan_en]]
  if {[regexp {case=([01X])} $constant -> value]} {
    puts "views case scan_en $value"
  } else {
    puts "views case scan_en none"
  }

  foreach port $::env(VIEWS_DELAY_PORTS) {
    set direction [get_property [get_ports $port] direction]
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    puts "views delay $kind $port [external_delay $port $kind max] [external_delay $port $kind min]"
  }
}

# ---------------------------------------------------------------------------
# Boundary arcs
# ---------------------------------------------------------------------------

# Each arc is figured as the model defines it, with the port's delay at
# zero from the ideal clock edge and no slew at the ports:
#   setup  data arrival at the register, less its clock arrival, plus setup
#   hold   clock arrival at the register, less the data arrival, plus hold
#   output clock insertion, clock to output and the path to the port
proc register_arc {port check edge} {
  set clock [clock_of $port]
  unset_input_delay -clock $clock [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]

  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set worst   ""
  set where   ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max \
                      -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path_end is_check]} {
      continue
    }
    set arrival [$path_end data_arrival_time]
    set latency [$path_end target_clk_delay]
    set margin  [$path_end margin]
    if {$check eq "setup"} {
      set value [expr {$arrival - $latency + $margin}]
    } else {
      set value [expr {$latency - $arrival + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set where [get_full_name [$path_end pin]]
    }
  }
  if {$worst eq ""} {
    return "none -"
  }
  return "[picoseconds $worst] $where"
}

proc output_arc {port min_max edge} {
  set clock [clock_of $port]
  unset_output_delay -clock $clock [get_ports $port]
  set_output_delay 0 -clock $clock [get_ports $port]

  set worst ""
  foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $min_max \
                      -group_path_count 1000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set value [$path_end data_arrival_time]
    if {$worst eq "" || ($min_max eq "max" && $value > $worst) || ($min_max eq "min" && $value < $worst)} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return "none -"
  }
  return "[picoseconds $worst] $port"
}

proc arcs {label} {
  global corner
  foreach port $::env(VIEWS_ARC_INPUTS) {
    foreach check {setup hold} {
      foreach edge {rise fall} {
        puts "views arc $corner $label $check $port $edge [register_arc $port $check $edge]"
      }
    }
  }
  foreach port $::env(VIEWS_ARC_OUTPUTS) {
    foreach min_max {max min} {
      foreach edge {rise fall} {
        puts "views arc $corner $label output_$min_max $port $edge [output_arc $port $min_max $edge]"
      }
    }
  }
}

# The model is timed as written, which carries the derate on every arc,
# and then with the SDC's cell derate applied once more on the instance,
# to show what a chip that derates the instance again would see.
if {"arcs" in $tasks} {
  if {$role eq "model"} {
    arcs nominal
    set_timing_derate -early $::env(VIEWS_DERATE_EARLY) -cell_delay
    set_timing_derate -late  $::env(VIEWS_DERATE_LATE)  -cell_delay
  }
  arcs $role
}

# ---------------------------------------------------------------------------
# Clock insertion at the port registers
# ---------------------------------------------------------------------------

# Measured without the SDC's derates, so that the chip balances against
# the corner's own delays and adds its own margins.
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance] != 1 || [get_property $instance is_clock_gate]} {
      continue
    }
    foreach candidate [get_pins -quiet -of_objects $instance] {
      if {[get_property $candidate is_register_clock]} {
        lappend clock_pins $candidate
      }
    }
  }
  return $clock_pins
}

if {"insertion" in $tasks} {
  unset_timing_derate
  foreach pattern $::env(VIEWS_GROUPS) {
    set clock [clock_of $pattern]
    set names [dict create]
    set bare  {}
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      set clock_pins [register_clock_pins $ends]
      if {[llength $clock_pins] == 0} {
        lappend bare [get_full_name $port]
      }
      foreach pin $clock_pins {
        dict set names [get_full_name $pin] $pin
      }
    }
    set arrivals {}
    foreach {name pin} [dict get $names] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        lappend arrivals $arrival
      } else {
        lappend bare $name
      }
    }
    if {[llength $arrivals] == 0} {
      puts "views insertion $corner $pattern $clock 0 none none none [llength $bare]"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "views insertion %s %s %s %d %.1f %.1f %.1f %d" $corner $pattern $clock [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [llength $bare]]
    if {[llength $bare] > 0} {
      puts "views unregistered $corner $pattern [lrange $bare 0 7]"
    }
  }
}

puts "views done $role $corner"
