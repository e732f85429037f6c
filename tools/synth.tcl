# ===========================================================================
# synth.tcl : gatesyn synthesis of kamacite_dnr at the slow corner
# ===========================================================================

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The list holds the standard cells first, because the first file sets the
# units (ps, fF), and the three macros last.
read_liberty $::env(SYNTH_LIBERTY)

# DFFHQx4 has no scan twin. The rest are the platform's barred cells (the
# instantiated clock gates stay, as cells that the source places).
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence checker
# and the sign-off rtl check pair them with the source. The keep policy and
# set_keep_registers each hold polarity on their own, so -same_polarity
# changes nothing here and only states the rule.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are optimised across their borders but keep their names as prefixes.
set_keep_hierarchy -all -across

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_rtl -top kamacite_dnr $sources
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/kamacite_dnr.synth.v
write_register_record -flat $out_dir/kamacite_dnr.registers.tsv

report_results                 > $out_dir/kamacite_dnr.results.txt
report_design_area            >> $out_dir/kamacite_dnr.results.txt
report_self_check             >> $out_dir/kamacite_dnr.results.txt
report_cell_usage -flat        > $out_dir/kamacite_dnr.cells.txt
report_estimate -path_count 4  > $out_dir/kamacite_dnr.estimate.txt
report_check_types             > $out_dir/kamacite_dnr.limits.txt
report_checks -path_count 20   > $out_dir/kamacite_dnr.paths.txt
report_checks -path_count 100000 -format end > $out_dir/kamacite_dnr.endpoints.txt

# ---------------------------------------------------------------------------
# Setup slack by unit
# ---------------------------------------------------------------------------

# Endpoints are grouped by the first level of their names, and ports form a
# group of their own.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
set groups {}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack >= 1e29} continue
  set name [get_full_name $pin]
  set unit [expr {[string first / $name] < 0 ? "(ports)" : [lindex [split $name /] 0]}]
  dict lappend groups $unit [list $slack $pin]
}

set summary [open $out_dir/kamacite_dnr.units.txt w]
puts $summary [format "%-16s %10s %10s %12s  %s" unit endpoints failing "worst ps" "worst endpoint"]
foreach unit [lsort [dict keys $groups]] {
  set ranked [lsort -real -index 0 [dict get $groups $unit]]
  set failing 0
  foreach entry $ranked {
    if {[lindex $entry 0] < 0} { incr failing }
  }
  lassign [lindex $ranked 0] worst pin
  puts $summary [format "%-16s %10d %10d %12.1f  %s" $unit [llength $ranked] $failing $worst [get_full_name $pin]]
}
close $summary

close [open $out_dir/kamacite_dnr.unit_paths.txt w]
foreach unit [lsort [dict keys $groups]] {
  set pin [lindex [lsort -real -index 0 [dict get $groups $unit]] 0 1]
  report_checks -to $pin >> $out_dir/kamacite_dnr.unit_paths.txt
}

# ---------------------------------------------------------------------------
# Aggregation loop
# ---------------------------------------------------------------------------

# The read-modify-write loop of each bank ends in its write word register,
# and carries no exception, so its slack is reported on its own.
set loop_pins {}
foreach entry [dict get $groups u_aggregate] {
  if {[string match "u_aggregate/g_bank*u_bank/write_data*" [get_full_name [lindex $entry 1]]]} {
    lappend loop_pins $entry
  }
}
if {![llength $loop_pins]} {
  error "no aggregation loop endpoints found"
}
set worst_loop [lindex [lsort -real -index 0 $loop_pins] 0 1]
report_checks -to $worst_loop > $out_dir/kamacite_dnr.loop.txt
