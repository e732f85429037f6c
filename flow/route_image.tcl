# ===========================================================================
# route_image.tcl : small picture of the routed block
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The grid's straps and its M9 pins would hide the signal routes, so this
# session's copy drops them before the picture is taken.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
