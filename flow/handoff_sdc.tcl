# ===========================================================================
# handoff_sdc.tcl : constraints of the scan shift mode for the hand-off
# ===========================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# As in the functional hand-off SDC: the tree is built, and the ports have
# no driving cell.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built  1
set ::timing_model_view 1
source $::env(HANDOFF_MODE_SDC)

write_sdc $::env(HANDOFF_SDC)
