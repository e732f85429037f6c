# ===========================================================================
# endpoint_slack.tcl : slack of every endpoint at one corner and mode
# ===========================================================================

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set check  [expr {$corner eq "slow" ? "max" : "min"}]

proc fail {message} {
  puts "endpoint_slack: FAIL, $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Routed design, constraints and parasitics
# ---------------------------------------------------------------------------

foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_SPEF) eq ""} {
  fail "a routed design needs its SPEF"
}
read_spef $::env(CHECK_SPEF)

# ---------------------------------------------------------------------------
# Endpoints by class
# ---------------------------------------------------------------------------

# Setup is read at the slow corner and hold at the fast one. The class
# follows the endpoint pin and, for register data pins, the startpoint.
proc plain {name} {
  string map {\\ {}} $name
}

proc path_class {pin_name} {
  if {[regexp {/SI$} $pin_name]} {
    return "scan input"
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return "output port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fake* $master]} {
    return "macro input"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay $::check -group_path_count 1] 0]
  if {$path eq ""} {
    return "unconstrained"
  }
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return "from input port"
  }
  set start_cell [get_cells -quiet -of_objects $start]
  if {$start_cell ne "" && [string match fake* [get_property $start_cell ref_name]]} {
    return "from macro"
  }
  return "register to register"
}

set table [open $::env(CHECK_WORK)/endpoints_${corner}_${mode}.tsv w]
puts $table "endpoint\tclass\tslack_ps"
set count 0
foreach pin [sta::endpoints] {
  set name [plain [get_full_name $pin]]
  set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || abs($slack) >= 1e29} {
    continue
  }
  puts $table "$name\t[path_class [get_full_name $pin]]\t[format %.1f $slack]"
  incr count
}
close $table
if {$count == 0} {
  fail "no timed endpoint"
}
puts "endpoint_slack: $count endpoints at the $corner corner in $mode mode"
