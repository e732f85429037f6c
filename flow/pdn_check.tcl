# ===========================================================================
# pdn_check.tcl : every supply shape and macro on the grid
# ===========================================================================

# Fails the step on a part of either net that the grid does not reach,
# a macro's supply pins included.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
