# ===========================================================================
# write_views.tcl : DEF and netlist of a saved stage
# ===========================================================================

read_db $::env(VIEW_ODB)

write_def $::env(VIEW_DEF)

# Taps carry no logic and are left out of the netlist for the equivalence
# checker.
if {$::env(VIEW_NETLIST) ne ""} {
  write_verilog -remove_cells {TAPCELL*} $::env(VIEW_NETLIST)
}
