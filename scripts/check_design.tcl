# ===========================================================================
# check_design.tcl : design and parasitics of a check session
# ===========================================================================

proc read_check_design {} {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  read_def $::env(CHECK_DEF)
}

# A routed design reads its SPEF, a placed one estimates its wires.
proc read_check_parasitics {stage} {
  if {$stage eq "route"} {
    if {$::env(CHECK_SPEF) eq ""} {
      fail "a routed design needs its SPEF"
    }
    read_spef $::env(CHECK_SPEF)
  } elseif {$stage eq "place"} {
    source $::env(CHECK_RC_TCL)
    estimate_parasitics -placement
  } else {
    fail "unknown stage $stage"
  }
}
