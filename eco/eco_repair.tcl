# ===========================================================================
# eco_repair.tcl : hold repair of failing endpoints, then routing
# ===========================================================================

# One corner and one mode, as eco_judge.tcl judged them. The repair keeps
# the release's hold margin and may buffer only the nets that reach a
# failing endpoint, so the rest of the block stays as released.
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source [file join [file dirname $::env(CONSTRAINTS_SDC)] kamacite_dnr_$mode.sdc]
read_spef $::env(ECO_SPEF)
source $::env(FASTROUTE_TCL)
source [file join $::flow_dir global_route_prepare.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# What repair may change
# ---------------------------------------------------------------------------

set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] 1
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

set failing [open $::env(ECO_FAILING)]
set endpoints [split [string trim [read $failing]] \n]
close $failing
set opened 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 977 "Failing endpoint $name is not a pin of the layout."
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  $net setDoNotTouch 0
  incr opened
}
puts "ECO repair: $opened failing endpoints at the $corner corner in $mode mode"

# ---------------------------------------------------------------------------
# Hold buffers, placement and routing
# ---------------------------------------------------------------------------

set before [dict create]
foreach net [$block getNets] {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set before [$net getName] [lsort $members]
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} {
    lappend inserted $inst
  }
}
puts "ECO repair: [llength $inserted] cells inserted, [clear_fill_near $block $inserted] fill cells taken out"
set statuses [lock_release_cells $block $release]
detailed_placement
unlock_release_cells $block $statuses
check_placement -verbose

set changed {}
foreach net [$block getNets] {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [lsort $members]} {
    lappend changed $net
  }
}
puts "ECO repair: [llength $changed] nets changed"
destroy_wires $changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$mode.rpt
detailed_route_round repair_$mode

# Rerouted long nets can break antenna rules again.
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route_round antenna_${mode}_$pass
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $::env(ECO_OUTPUT)
