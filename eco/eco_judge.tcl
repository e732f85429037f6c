# ===========================================================================
# eco_judge.tcl : ECO layout slack at one corner in one mode
# ===========================================================================

# One corner and one mode a session, as the routed reports and sign-off
# time them, so that no constraint or delay of another view is left over.
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)
set check  [expr {$corner eq "slow" ? "max" : "min"}]

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT)

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source [file join [file dirname $::env(CONSTRAINTS_SDC)] kamacite_dnr_$mode.sdc]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# An endpoint fails below the threshold in ps: zero for setup, and for hold
# the release's worst slack in the same view or the repair margin, the lower.
set threshold $::env(ECO_THRESHOLD)
set worst     [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set kind      [expr {$check eq "max" ? "setup" : "hold"}]

set failing_pins [open $::env(ECO_FAILING) w]
set failing 0
foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $threshold] {
  puts $failing_pins [get_full_name [get_property $path endpoint]]
  incr failing
}
close $failing_pins

# Slew and load limits of the libraries and the SDC, clock pins included
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

set report [open $::env(ECO_VERDICT) w]
puts $report [format "%s %s %s worst %.1f failing %d below %.1f electrical %d" \
                $corner $mode $kind $worst $failing $threshold $electrical]
close $report
puts [format "ECO judge: %s corner, %s mode, %s worst %.1f ps, %d below %.1f ps, %d slew or load violations" \
        $corner $mode $kind $worst $failing $threshold $electrical]

report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay $check -digits 1 -fields {fanout cap slew}
