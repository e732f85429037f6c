# ===========================================================================
# handoff_corner.tcl : SPEF and Liberty model of one corner
# ===========================================================================

# One corner a session, so that the model takes no delay of the other.
set corner $::env(HANDOFF_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners extract alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Constraints and model
# ---------------------------------------------------------------------------

# The functional mode, with the tree built and without port drivers, since
# a driver on the clock port would be counted into every arc of the model.
# The SDC is read before the SPEF, so that its port loads are timed with it.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built  1
set ::timing_model_view 1
source $::env(CONSTRAINTS_SDC)
read_spef $::env(HANDOFF_SPEF)

# The setup and hold arcs come out with the SDC's derate, the clock-to-output
# arcs with the corner's plain delays. The views rules add the derate to
# those afterwards (liberty_derate.py).
write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)

if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  write_sdc $::env(HANDOFF_SDC)
}
