# ===========================================================================
# power_hold.tcl : instance power at TT, hold-buffer paths at FF
# ===========================================================================

set stage $::env(ANALYSIS_STAGE)
set work  $::env(ANALYSIS_WORK)

proc fail {message} {
  puts "power_hold: FAIL, $message"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# ---------------------------------------------------------------------------
# Routed block and parasitics
# ---------------------------------------------------------------------------

foreach lef $::env(ANALYSIS_LEF) {
  read_lef $lef
}
foreach library $::env(ANALYSIS_LIBERTY) {
  read_liberty $library
}
read_def $::env(ANALYSIS_DEF)

if {$stage eq "hold"} {
  # The hold repair of the clock-tree step ran with scan_en free, so that
  # shift and functional paths were repaired in one pass. The same view
  # is taken here, and with it every scan-in pin is a timed endpoint.
  set ::env(SCAN_ENABLE_FREE) 1
  set ::clock_tree_built 1
  read_sdc $::env(ANALYSIS_SDC)
}

read_spef $::env(ANALYSIS_SPEF)

# ---------------------------------------------------------------------------
# Power at TT
# ---------------------------------------------------------------------------

proc write_instance_power {file_name instances} {
  set table [open $file_name w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $instances {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}$power] \t]
  }
  close $table
}

if {$stage eq "power"} {
  # port drivers and loads
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_inputs]
  set_load 4 [all_outputs]

  # The activity file of the sustained workload sets ::so::activity for
  # every pin and port that the simulation saw, then annotates them.
  namespace eval ::so {}
  source $::env(ANALYSIS_ACTIVITY)

  # Annotation coverage. Fillers, decaps and tap cells have no Liberty
  # view and no signal pin, and are left out.
  set annotated 0
  set missing   {}
  set logical   {}
  foreach inst [sta::network_leaf_instances] {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        lappend pins $pin
      }
    }
    if {[$inst liberty_cell] eq "NULL"} {
      if {[llength $pins] > 0} {
        fail "no Liberty cell for [plain $inst]"
      }
      continue
    }
    lappend logical $inst
    foreach pin $pins {
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
      } else {
        lappend missing [plain $pin]
      }
    }
  }
  puts "power_hold: $annotated pins annotated, [llength $missing] not annotated"
  if {[llength $missing] > 0} {
    fail "pins without workload activity, such as [lindex $missing 0]"
  }

  write_instance_power [file join $work power_tt.tsv] $logical

  # Register clock-pin share. Every register pin but the clock keeps its
  # duty and gets a transition density of zero, so the clock pin's
  # internal power keeps the state weights of its when conditions and
  # is all that remains of the register's internal power.
  set flops {}
  foreach register [all_registers -edge_triggered -cells] {
    if {![get_property $register is_memory] && ![get_property $register is_clock_gate]} {
      lappend flops $register
    }
  }
  if {[llength $flops] == 0} {
    fail "no registers"
  }

  # Every duty is read before the first change, because a change makes
  # the next read propagate the activities of the whole block again.
  set duties {}
  foreach register $flops {
    foreach pin [get_pins -of_objects $register] {
      if {![$pin is_pwr_gnd] && ![get_property $pin is_register_clock]} {
        lappend duties $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0 $duty
  }
  write_instance_power [file join $work power_tt_clock_pins.tsv] $flops
}

# ---------------------------------------------------------------------------
# Hold paths at FF
# ---------------------------------------------------------------------------

if {$stage eq "hold"} {
  set hold_buffers [get_cells -quiet hold*]
  if {[llength $hold_buffers] == 0} {
    fail "no cells named hold*"
  }

  # Hold from the scan_in ports is timed as well, because the clock-tree
  # step lifted the functional exception to repair it.
  unset_path_exceptions -hold -from [get_ports scan_in*]

  report_worst_slack -min -digits 1
  report_checks -path_delay min -digits 1

  # The worst hold path of every endpoint is found in one search. A hold
  # buffer that none of these paths passes is then searched on its own,
  # since a search through one pin costs about half a second.
  proc write_path {table buffer end} {
    set points  {}
    set delay   0.0
    set arrival ""
    foreach point [get_property $end points] {
      set name [plain [get_property $point pin]]
      if {[regexp {^hold\d+/Y$} $name] && $arrival ne ""} {
        set delay [expr {$delay + [get_property $point arrival] - $arrival}]
      }
      set arrival [get_property $point arrival]
      lappend points $name
    }
    puts $table [join [list $buffer [format %.2f [get_property $end slack]] [format %.2f $delay] \
                         [plain [get_property $end startpoint]] [plain [get_property $end endpoint]] \
                         [join $points " "]] \t]
  }

  set table [open [file join $work hold_paths.tsv] w]
  puts $table "buffer\tslack_ps\tbuffer_delay_ps\tstartpoint\tendpoint\tpath"
  set covered [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set on_path {}
    foreach point [get_property $end points] {
      set name [plain [get_property $point pin]]
      if {[regexp {^(hold\d+)/Y$} $name -> buffer]} {
        lappend on_path $buffer
      }
    }
    if {[llength $on_path] > 0} {
      write_path $table [join $on_path ,] $end
      foreach buffer $on_path {
        dict set covered $buffer 1
      }
    }
  }

  set searched 0
  foreach buffer $hold_buffers {
    set name [plain $buffer]
    if {[dict exists $covered $name]} {
      continue
    }
    incr searched
    set through [get_pins -of_objects $buffer -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $through \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts $table [join [list $name - - - - -] \t]
    } else {
      write_path $table $name [lindex $ends 0]
    }
  }
  close $table
  puts "power_hold: [dict size $covered] hold buffers on the worst path of an endpoint, $searched searched alone"

  # Clock latency at every register and macro clock pin, without OCV, so
  # that the skew of a pair is the difference of two plain arrivals.
  unset_timing_derate
  set table [open [file join $work clock_latency_ff.tsv] w]
  puts $table "pin\tlatency_ps"
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      set arrival -
    }
    puts $table "[plain $pin]\t$arrival"
  }
  close $table
}

puts "power_hold: $stage done"
