# ===========================================================================
# layout_image.tcl : picture of a placed layout
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The grid's wires and pins would cover the cells, and display controls
# cannot be set without a window, so they are dropped from this session's
# copy. The M7 reservation stays in view.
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

save_image -width 1200 $::env(IMAGE_FILE)
