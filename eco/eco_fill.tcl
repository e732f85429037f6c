# ===========================================================================
# eco_fill.tcl : fill of the gaps left by the ECO
# ===========================================================================

read_db $::env(ECO_INPUT)

# New fill cells take a prefix of their own, so that no name of a release
# cell comes back at another place.
filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed]} {
  utl::error FLW 976 "The ECO layout has unrouted nets."
}
write_db $::env(ECO_OUTPUT)
